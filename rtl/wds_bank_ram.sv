// =============================================================================
// wds_bank_ram.sv  Weight buffer bank, one single-port macro
// =============================================================================

module wds_bank_ram
  import wds_pkg::*;
(
  input  logic                      clk,
  input  logic                      enable,
  input  logic                      write,
  input  logic [BANK_ADDR_BITS-1:0] address,
  input  logic [BLOCK_BITS-1:0]     write_data,
  output logic [BLOCK_BITS-1:0]     read_data
);

  fakeram_256x128 ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
