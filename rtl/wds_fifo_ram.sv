// =============================================================================
// wds_fifo_ram.sv  Ingress FIFO storage, four register files
// =============================================================================

module wds_fifo_ram
  import wds_pkg::*;
(
  input  logic                      clk,
  input  logic                      write_enable,
  input  logic [FIFO_ADDR_BITS-1:0] write_address,
  input  logic [BEAT_BITS-1:0]      write_data,
  input  logic                      read_enable,
  input  logic [FIFO_ADDR_BITS-1:0] read_address,
  output logic [BEAT_BITS-1:0]      read_data
);

  localparam int MACROS     = 4;
  localparam int MACRO_BITS = BEAT_BITS / MACROS;

  for (genvar m = 0; m < MACROS; m++) begin : macro

    fakeregfile_128x64 ram (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (read_enable),
      .wen_in    (write_enable),
      .raddr_in  (read_address),
      .waddr_in  (write_address),
      .wdata_in  (write_data[m*MACRO_BITS +: MACRO_BITS]),
      .wmask_in  ({MACRO_BITS{1'b1}}),
      .rdata_out (read_data[m*MACRO_BITS +: MACRO_BITS])
    );

  end

endmodule
