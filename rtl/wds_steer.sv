// =============================================================================
// wds_steer.sv  Column write registers and half handshakes
// =============================================================================

module wds_steer
  import wds_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     test_mode,

  input  logic [LANES-1:0]                         lane_valid,
  input  logic [LANES-1:0][BLOCK_BITS-1:0]         lane_data,
  input  logic [LANES-1:0][BLOCK_INDEX-1:0]        lane_block,
  input  logic [LANES-1:0][SLOT_BITS-1:0]          lane_slot,
  input  logic [LANES-1:0]                         lane_half,
  input  logic [LANES-1:0]                         lane_bad,
  input  logic [LANES-1:0]                         lane_zero,
  input  logic [LANES-1:0]                         lane_half_end,
  input  logic [LANES-1:0]                         lane_tile_end,

  output logic [COLUMNS-1:0]                       write_valid,
  output logic [COLUMNS-1:0]                       write_half,
  output logic [COLUMNS-1:0][BANK_ADDR_BITS-1:0]   write_address,
  output logic [COLUMNS-1:0][BLOCK_BITS-1:0]       write_data,

  output logic [HALVES-1:0]                        seq_fill_valid,
  input  logic [HALVES-1:0]                        seq_fill_ready,
  input  logic [HALVES-1:0]                        seq_release_valid,
  output logic [HALVES-1:0]                        sequencer_owns,
  output logic [HALVES-1:0]                        half_released,

  output logic [TILE_COUNT_BITS-1:0]               tile_count,
  output logic                                     idle
);

  // Block b of a tile comes from lane b mod LANES and is written to column
  // b mod 4. A column's sources are the lanes that can hold one of its
  // blocks, so at two lanes each column has a single source and needs no
  // data multiplexer.
  function automatic logic [LANES-1:0] column_sources(input int column);
    column_sources = '0;
    for (int b = 0; b < 64; b++) begin
      if (b % COLUMNS == column) begin
        column_sources[b % LANES] = 1'b1;
      end
    end
  endfunction

  // ===========================================================================
  // Zeroing after a malformed block
  // ===========================================================================

  logic tile_bad;
  logic group_bad;
  logic group_end;

  assign group_bad = |(lane_valid & lane_bad);
  assign group_end = |(lane_valid & lane_tile_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_bad <= 1'b0;
    end else if (group_end) begin
      tile_bad <= 1'b0;
    end else if (group_bad) begin
      tile_bad <= 1'b1;
    end
  end

  // ===========================================================================
  // Column write registers
  // ===========================================================================

  logic [COLUMNS-1:0] write_half_end;
  logic [COLUMNS-1:0] write_tile_end;

  for (genvar c = 0; c < COLUMNS; c++) begin : column

    localparam logic [LANES-1:0] SOURCES = column_sources(c);
    localparam int               SINGLE  = $countones(SOURCES) == 1;

    logic [LANES-1:0]          hit;
    logic                      pick_valid;
    logic [BLOCK_BITS-1:0]     pick_data;
    logic [BLOCK_INDEX-1:0]    pick_block;
    logic [SLOT_BITS-1:0]      pick_slot;
    logic                      pick_half;
    logic                      pick_zero;
    logic                      pick_half_end;
    logic                      pick_tile_end;
    logic [LANES-1:0]          bad_at_or_before;
    logic                      zero;

    for (genvar j = 0; j < LANES; j++) begin : lane
      if (SOURCES[j]) begin : g_source
        assign hit[j] = lane_valid[j] && lane_block[j][1:0] == 2'(c);
      end else begin : g_none
        assign hit[j] = 1'b0;
      end
      assign bad_at_or_before[j] = lane_valid[j] && lane_bad[j] && lane_block[j] <= pick_block;
    end

    // Lanes in one cycle carry consecutive blocks of one tile, so at most one
    // lane hits a column.
    always_comb begin
      pick_data     = '0;
      pick_block    = '0;
      pick_slot     = '0;
      pick_half     = 1'b0;
      pick_zero     = 1'b0;
      pick_half_end = 1'b0;
      pick_tile_end = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (SOURCES[j] && (SINGLE != 0 || hit[j])) begin
          pick_data     = pick_data | lane_data[j];
          pick_block    = pick_block | lane_block[j];
          pick_slot     = pick_slot | lane_slot[j];
          pick_half     = pick_half | lane_half[j];
          pick_zero     = pick_zero | lane_zero[j];
          pick_half_end = pick_half_end | lane_half_end[j];
          pick_tile_end = pick_tile_end | lane_tile_end[j];
        end
      end
    end

    assign pick_valid = |hit;
    assign zero       = pick_zero || tile_bad || |bad_at_or_before;

    logic                      column_clk;
    logic [BLOCK_BITS-1:0]     data_q;
    logic [BANK_ADDR_BITS-1:0] address_q;
    logic                      half_q;
    logic                      half_end_q;
    logic                      tile_end_q;

    wds_clock_gate gate (
      .clk         (clk),
      .enable      (pick_valid || reset),
      .test_enable (test_mode),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      data_q     <= zero ? '0 : pick_data;
      address_q  <= {pick_slot, pick_block[BLOCK_INDEX-1:2]};
      half_q     <= pick_half;
      half_end_q <= pick_half_end;
      tile_end_q <= pick_tile_end;
    end

    assign write_data[c]     = data_q;
    assign write_address[c]  = address_q;
    assign write_half[c]     = half_q;
    assign write_half_end[c] = half_end_q;
    assign write_tile_end[c] = tile_end_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        write_valid[c] <= 1'b0;
      end else begin
        write_valid[c] <= pick_valid;
      end
    end

  end

  // ===========================================================================
  // Tile count
  // ===========================================================================

  localparam int COUNT_HALF = TILE_COUNT_BITS / 2;

  logic                  written_tile;
  logic [COUNT_HALF-1:0] upper_next;

  // The upper half takes a registered increment, so that the carry chain
  // stops at the lower half. The increment is stale only in the cycle after
  // the upper half changes, which is 65,536 tiles before it is used again.
  always_ff @(posedge clk) begin
    upper_next <= tile_count[TILE_COUNT_BITS-1:COUNT_HALF] + COUNT_HALF'(1);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      written_tile <= 1'b0;
      tile_count   <= '0;
    end else begin
      written_tile <= |(write_valid & write_tile_end);
      if (written_tile) begin
        tile_count[COUNT_HALF-1:0] <= tile_count[COUNT_HALF-1:0] + COUNT_HALF'(1);
        if (&tile_count[COUNT_HALF-1:0]) begin
          tile_count[TILE_COUNT_BITS-1:COUNT_HALF] <= upper_next;
        end
      end
    end
  end

  // ===========================================================================
  // Fill and release handshakes
  // ===========================================================================

  logic [HALVES-1:0] written_half;

  for (genvar h = 0; h < HALVES; h++) begin : half

    logic [COLUMNS-1:0] in_half;

    assign in_half = h == 1 ? write_half : ~write_half;

    always_ff @(posedge clk) begin
      if (reset) begin
        written_half[h]   <= 1'b0;
        seq_fill_valid[h] <= 1'b0;
        sequencer_owns[h] <= 1'b0;
        half_released[h]  <= 1'b0;
      end else begin
        written_half[h] <= |(write_valid & write_half_end & in_half);

        if (written_half[h]) begin
          seq_fill_valid[h] <= 1'b1;
        end else if (seq_fill_ready[h]) begin
          seq_fill_valid[h] <= 1'b0;
        end

        if (seq_fill_valid[h] && seq_fill_ready[h]) begin
          sequencer_owns[h] <= 1'b1;
        end else if (seq_release_valid[h]) begin
          sequencer_owns[h] <= 1'b0;
        end

        half_released[h] <= sequencer_owns[h] && seq_release_valid[h];
      end
    end

  end

  // ===========================================================================
  // Idle
  // ===========================================================================

  assign idle = !(|write_valid) && !written_tile && !(|written_half);

endmodule
