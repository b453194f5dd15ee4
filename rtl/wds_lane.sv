// =============================================================================
// wds_lane.sv  Block expansion and palette lookup for one lane
// =============================================================================

module wds_lane #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  input  logic [127:0] issue_palette,
  input  logic         extract_valid,
  input  logic [127:0] extract_bits,
  input  logic [2:0]   extract_mode,
  input  logic [6:0]   extract_length,
  input  logic [5:0]   extract_block,
  input  logic [3:0]   extract_slot,
  input  logic         extract_half,
  input  logic         extract_bad,
  input  logic         extract_zero,
  input  logic         extract_half_end,
  input  logic         extract_tile_end,

  output logic         lane_valid,
  output logic [127:0] lane_data,
  output logic [5:0]   lane_block,
  output logic [3:0]   lane_slot,
  output logic         lane_half,
  output logic         lane_bad,
  output logic         lane_zero,
  output logic         lane_half_end,
  output logic         lane_tile_end,

  output logic [6:0]   err_event,
  output logic         idle
);

  localparam int MAX_PAIRS = 10;
  localparam int MAX_VALUES = 14;

  // A weight other than a zero-run one reads byte w (dense) or byte rank + 2
  // (bitmap), and that rank is at most min(w, 13).
  function automatic logic byte_allowed(input int weight, input int index);
    byte_allowed = index == weight;
    for (int i = 0; i < MAX_VALUES; i++) begin
      if ((i <= weight) && (index == i + 2)) begin
        byte_allowed = 1'b1;
      end
    end
  endfunction

  // ===========================================================================
  // Zero-run positions
  // ===========================================================================

  // reach[p] is the position after pair p, saturated at 31 so that anything
  // past weight 15 stays past it. Three prefix levels run here; the fourth
  // only adds pairs 0 and 1 into pairs 8 and 9 and runs in the second stage.
  function automatic logic [4:0] saturated_sum(input logic [4:0] first, input logic [4:0] second);
    logic [5:0] total;
    total         = 6'(first) + 6'(second);
    saturated_sum = total[5] ? 5'd31 : total[4:0];
  endfunction

  logic [3:0]           pair_count;
  logic [MAX_PAIRS-1:0][4:0] reach;
  logic [4:0]           stride [4][MAX_PAIRS];
  logic [MAX_PAIRS-1:0] pair_active;

  assign pair_count = extract_bits[3:0];

  always_comb begin
    for (int p = 0; p < MAX_PAIRS; p++) begin
      stride[0][p] = 5'(extract_bits[4+12*p +: 4]) + 5'd1;
    end
    for (int level = 0; level < 3; level++) begin
      for (int p = 0; p < MAX_PAIRS; p++) begin
        stride[level+1][p] = stride[level][p];
        if (p >= (1 << level)) begin
          stride[level+1][p] = saturated_sum(stride[level][p], stride[level][p - (1 << level)]);
        end
      end
    end
    for (int p = 0; p < MAX_PAIRS; p++) begin
      reach[p]       = stride[3][p];
      pair_active[p] = 4'(p) < pair_count;
    end
  end

  // ===========================================================================
  // Bitmap ranks
  // ===========================================================================

  // Inclusive prefix counts by a four-level prefix network
  logic [15:0] bitmap;
  logic [4:0]  count_level [5][16];
  logic [3:0]  rank [16];
  logic [4:0]  value_count;

  assign bitmap = extract_bits[15:0];

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      count_level[0][w] = 5'(bitmap[w]);
    end
    for (int level = 0; level < 4; level++) begin
      for (int w = 0; w < 16; w++) begin
        count_level[level+1][w] = count_level[level][w];
        if (w >= (1 << level)) begin
          count_level[level+1][w] = count_level[level][w] + count_level[level][w - (1 << level)];
        end
      end
    end
    rank[0] = '0;
    for (int w = 1; w < 16; w++) begin
      rank[w] = count_level[4][w-1][3:0];
    end
    value_count = count_level[4][15];
  end

  // Source byte per weight; 31 matches no byte and reads as a zero weight
  logic [15:0][4:0] source;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      source[w] = 5'(w);
      if (extract_mode == 3'd2) begin
        source[w] = bitmap[w] ? 5'(rank[w]) + 5'd2 : 5'd31;
      end
    end
  end

  // ===========================================================================
  // Length checks
  // ===========================================================================

  // The stated length arrives early, so the pair and value counts it implies
  // are decoded from it and only an equality waits for the block bits.
  logic       run_length_valid;
  logic [3:0] run_length_pairs;
  logic       run_length_ok;
  logic       bitmap_length_ok;
  logic       length_error;

  always_comb begin
    run_length_valid = 1'b0;
    run_length_pairs = '0;
    for (int n = 0; n <= MAX_PAIRS; n++) begin
      if (extract_length == 7'(3 + 12 * n)) begin
        run_length_valid = 1'b1;
        run_length_pairs = 4'(n);
      end
    end
  end

  assign run_length_ok    = run_length_valid & (pair_count == run_length_pairs);
  assign bitmap_length_ok = (extract_length[2:0] == 3'b111) & (extract_length[6:3] != 4'd0) & (value_count == 5'(extract_length[6:3] - 4'd1));
  assign length_error     = ((extract_mode == 3'd1) & ~run_length_ok) | ((extract_mode == 3'd2) & ~bitmap_length_ok);

  // ===========================================================================
  // Select register
  // ===========================================================================

  logic                 select_valid;
  logic                 select_clk;
  logic                 palette_clk;
  logic [127:0]         select_bits;
  logic [15:0][4:0]     select_source;
  logic [MAX_PAIRS-1:0][4:0] select_reach;
  logic [MAX_PAIRS-1:0] select_active;
  logic                 select_run;
  logic                 select_palette;
  logic [5:0]           select_block;
  logic [3:0]           select_slot;
  logic                 select_half;
  logic                 select_bad;
  logic                 select_zero;
  logic                 select_half_end;
  logic                 select_tile_end;
  logic [127:0]         palette_copy;
  logic                 run_overflow;

  wds_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (extract_valid | reset),
    .test_enable (test_mode),
    .gated_clk   (select_clk)
  );

  wds_clock_gate u_palette_gate (
    .clk         (clk),
    .enable      ((extract_valid & (extract_block < 6'(LANES))) | reset),
    .test_enable (test_mode),
    .gated_clk   (palette_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      err_event    <= '0;
    end else begin
      select_valid <= extract_valid;
      // A block that failed its code or length check raises no run overflow,
      // because only the first failing check of a block sets its flag.
      err_event    <= {4'b0000, select_valid & ~select_zero & ~select_bad & run_overflow,
                       extract_valid & ~extract_zero & length_error, 1'b0};
    end
  end

  always_ff @(posedge select_clk) begin
    select_bits     <= extract_bits;
    select_source   <= source;
    select_reach    <= reach;
    select_active   <= pair_active;
    select_run      <= extract_mode == 3'd1;
    select_palette  <= extract_mode == 3'd3;
    select_block    <= extract_block;
    select_slot     <= extract_slot;
    select_half     <= extract_half;
    select_bad      <= ~extract_zero & (extract_bad | length_error);
    select_zero     <= extract_zero;
    select_half_end <= extract_half_end;
    select_tile_end <= extract_tile_end;
  end

  always_ff @(posedge palette_clk) begin
    palette_copy <= issue_palette;
  end

  // ===========================================================================
  // Expansion crossbars and palette lookup
  // ===========================================================================

  logic [4:0] position_end [MAX_PAIRS];

  always_comb begin
    for (int p = 0; p < MAX_PAIRS; p++) begin
      position_end[p] = select_reach[p];
      if (p >= 8) begin
        position_end[p] = saturated_sum(select_reach[p], select_reach[p-8]);
      end
    end
  end

  always_comb begin
    run_overflow = 1'b0;
    for (int p = 0; p < MAX_PAIRS; p++) begin
      if (select_run && select_active[p] && (position_end[p] > 5'd16)) begin
        run_overflow = 1'b1;
      end
    end
  end

  // Pair p lands on weight reach[p] - 1, and never below weight p
  logic [127:0] expanded;

  for (genvar w = 0; w < 16; w++) begin : g_weight
    logic [7:0] run_field;
    logic [7:0] byte_field;
    logic [7:0] lookup;

    always_comb begin
      run_field = '0;
      for (int p = 0; p < MAX_PAIRS; p++) begin
        if ((p <= w) && select_active[p] && (position_end[p] == 5'(w + 1))) begin
          run_field = run_field | select_bits[12*p+8 +: 8];
        end
      end
    end

    always_comb begin
      byte_field = '0;
      for (int b = 0; b < 16; b++) begin
        if (byte_allowed(w, b) && (select_source[w] == 5'(b))) begin
          byte_field = byte_field | select_bits[8*b +: 8];
        end
      end
    end

    assign lookup = palette_copy[8*select_bits[4*w +: 4] +: 8];

    always_comb begin
      expanded[8*w +: 8] = byte_field;
      if (select_palette) begin
        expanded[8*w +: 8] = lookup;
      end else if (select_run) begin
        expanded[8*w +: 8] = run_field;
      end
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  logic output_clk;

  wds_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (select_valid | reset),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= select_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    lane_data     <= expanded;
    lane_block    <= select_block;
    lane_slot     <= select_slot;
    lane_half     <= select_half;
    lane_bad      <= select_bad | (~select_zero & run_overflow);
    lane_zero     <= select_zero;
    lane_half_end <= select_half_end;
    lane_tile_end <= select_tile_end;
  end

  assign idle = ~select_valid & ~lane_valid;

endmodule
