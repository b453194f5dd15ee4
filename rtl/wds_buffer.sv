// =============================================================================
// wds_buffer.sv  Weight banks and array read port
// =============================================================================

module wds_buffer
  import wds_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   test_mode,

  input  logic [COLUMNS-1:0]                     write_valid,
  input  logic [COLUMNS-1:0]                     write_half,
  input  logic [COLUMNS-1:0][BANK_ADDR_BITS-1:0] write_address,
  input  logic [COLUMNS-1:0][BLOCK_BITS-1:0]     write_data,

  input  logic [HALVES-1:0]                      sequencer_owns,

  input  logic                                   rd_en,
  input  logic [READ_ADDR_BITS-1:0]              rd_addr,
  output logic [READ_BITS-1:0]                   rd_data
);

  // ===========================================================================
  // Address register
  // ===========================================================================

  logic                      read_valid;
  logic                      read_zero;
  logic                      read_half;
  logic [BANK_ADDR_BITS-1:0] read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_zero  <= 1'b0;
    end else begin
      read_valid <= rd_en && sequencer_owns[rd_addr[BANK_ADDR_BITS]];
      read_zero  <= rd_en && !sequencer_owns[rd_addr[BANK_ADDR_BITS]];
    end
  end

  always_ff @(posedge clk) begin
    read_half    <= rd_addr[BANK_ADDR_BITS];
    read_address <= rd_addr[BANK_ADDR_BITS-1:0];
  end

  // ===========================================================================
  // Bank stage
  // ===========================================================================

  logic bank_valid;
  logic bank_zero;
  logic bank_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_valid <= 1'b0;
      bank_zero  <= 1'b0;
    end else begin
      bank_valid <= read_valid;
      bank_zero  <= read_zero;
    end
  end

  always_ff @(posedge clk) begin
    bank_half <= read_half;
  end

  // ===========================================================================
  // Banks
  // ===========================================================================

  // A half is written only while the streamer owns it and read only while the
  // sequencer owns it, so a bank never sees both on one edge. The write still
  // takes the address if that were broken, to keep stored weights intact.

  for (genvar c = 0; c < COLUMNS; c++) begin : column

    logic [HALVES-1:0][BLOCK_BITS-1:0] bank_data;

    for (genvar h = 0; h < HALVES; h++) begin : half

      logic write_select;
      logic read_select;

      assign write_select = write_valid[c] && write_half[c] == 1'(h);
      assign read_select  = read_valid && read_half == 1'(h);

      wds_bank_ram bank (
        .clk        (clk),
        .enable     (write_select || read_select),
        .write      (write_select),
        .address    (write_select ? write_address[c] : read_address),
        .write_data (write_data[c]),
        .read_data  (bank_data[h])
      );

    end

    // Output register, loaded only on a read
    logic                  read_clk;
    logic [BLOCK_BITS-1:0] data_q;

    wds_clock_gate gate (
      .clk         (clk),
      .enable      (bank_valid || bank_zero || reset),
      .test_enable (test_mode),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (reset || bank_zero) begin
        data_q <= '0;
      end else begin
        data_q <= bank_data[bank_half];
      end
    end

    assign rd_data[c*BLOCK_BITS +: BLOCK_BITS] = data_q;

  end

endmodule
