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

  // Value fields start on nibble boundaries. Weight w can only take the dense
  // byte w, a zero-run value of pair p <= w or a bitmap value of rank <= w.
  function automatic logic source_allowed(input int weight, input int nibble);
    source_allowed = nibble == 2 * weight;
    for (int p = 0; p < MAX_PAIRS; p++) begin
      if ((p <= weight) && (nibble == 3 * p + 2)) begin
        source_allowed = 1'b1;
      end
    end
    for (int i = 0; i < MAX_VALUES; i++) begin
      if ((i <= weight) && (nibble == 2 * i + 4)) begin
        source_allowed = 1'b1;
      end
    end
  endfunction

  // ===========================================================================
  // Zero-run positions
  // ===========================================================================

  // reach[p] is the position after pair p, saturated at 31 so that anything
  // past weight 15 stays past it.
  logic [3:0] pair_count;
  logic [4:0] reach [MAX_PAIRS];
  logic [4:0] stride [5][MAX_PAIRS];

  assign pair_count = extract_bits[3:0];

  always_comb begin
    for (int p = 0; p < MAX_PAIRS; p++) begin
      stride[0][p] = 5'(extract_bits[4+12*p +: 4]) + 5'd1;
    end
    for (int level = 0; level < 4; level++) begin
      for (int p = 0; p < MAX_PAIRS; p++) begin
        logic [5:0] total;
        total = 6'(stride[level][p]);
        if (p >= (1 << level)) begin
          total = total + 6'(stride[level][p - (1 << level)]);
        end
        stride[level+1][p] = total[5] ? 5'd31 : total[4:0];
      end
    end
    for (int p = 0; p < MAX_PAIRS; p++) begin
      reach[p] = stride[4][p];
    end
  end

  logic [MAX_PAIRS-1:0] pair_active;
  logic                 run_overflow;

  always_comb begin
    run_overflow = 1'b0;
    for (int p = 0; p < MAX_PAIRS; p++) begin
      pair_active[p] = 4'(p) < pair_count;
      if (pair_active[p] && (reach[p] > 5'd16)) begin
        run_overflow = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Bitmap ranks
  // ===========================================================================

  logic [15:0] bitmap;
  logic [3:0]  rank [16];
  logic [4:0]  value_count;

  assign bitmap = extract_bits[15:0];

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      rank[w] = '0;
      for (int i = 0; i < w; i++) begin
        rank[w] = rank[w] + 4'(bitmap[i]);
      end
    end
    value_count = 5'(rank[15]) + 5'(bitmap[15]);
  end

  // ===========================================================================
  // Source selection
  // ===========================================================================

  logic [4:0] source [16];

  for (genvar w = 0; w < 16; w++) begin : g_select
    logic [4:0] run_source;
    logic       run_hit;

    always_comb begin
      run_source = '0;
      run_hit    = 1'b0;
      for (int p = 0; p <= w && p < MAX_PAIRS; p++) begin
        if (pair_active[p] && (reach[p] == 5'(w + 1))) begin
          run_source = run_source | 5'(3 * p + 2);
          run_hit    = 1'b1;
        end
      end
    end

    // Source 31 matches no candidate and reads as a zero weight
    always_comb begin
      case (extract_mode)
        3'd1:    source[w] = run_hit ? run_source : 5'd31;
        3'd2:    source[w] = bitmap[w] ? 5'(2 * rank[w] + 4) : 5'd31;
        default: source[w] = 5'(2 * w);
      endcase
    end
  end

  // ===========================================================================
  // Length checks
  // ===========================================================================

  logic run_length_ok;
  logic bitmap_length_ok;
  logic length_error;
  logic overflow_error;
  logic block_bad;

  assign run_length_ok    = (pair_count <= 4'd10) & (extract_length == 7'(3 + 12 * pair_count));
  assign bitmap_length_ok = (value_count <= 5'd14) & (extract_length == 7'(15 + 8 * value_count));
  assign length_error     = ((extract_mode == 3'd1) & ~run_length_ok) | ((extract_mode == 3'd2) & ~bitmap_length_ok);
  assign overflow_error   = (extract_mode == 3'd1) & run_overflow;
  assign block_bad        = ~extract_zero & (extract_bad | length_error | overflow_error);

  // ===========================================================================
  // Select register
  // ===========================================================================

  logic         select_valid;
  logic         select_clk;
  logic         palette_clk;
  logic [127:0] select_bits;
  logic [4:0]   select_source [16];
  logic         select_palette;
  logic [5:0]   select_block;
  logic [3:0]   select_slot;
  logic         select_half;
  logic         select_bad;
  logic         select_zero;
  logic         select_half_end;
  logic         select_tile_end;
  logic [127:0] palette_copy;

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
      err_event    <= {4'b0000, extract_valid & ~extract_zero & overflow_error, extract_valid & ~extract_zero & length_error, 1'b0};
    end
  end

  always_ff @(posedge select_clk) begin
    select_bits     <= extract_bits;
    select_source   <= source;
    select_palette  <= extract_mode == 3'd3;
    select_block    <= extract_block;
    select_slot     <= extract_slot;
    select_half     <= extract_half;
    select_bad      <= block_bad;
    select_zero     <= extract_zero;
    select_half_end <= extract_half_end;
    select_tile_end <= extract_tile_end;
  end

  always_ff @(posedge palette_clk) begin
    palette_copy <= issue_palette;
  end

  // ===========================================================================
  // Expansion crossbar and palette lookup
  // ===========================================================================

  logic [127:0] expanded;

  for (genvar w = 0; w < 16; w++) begin : g_weight
    logic [7:0] field;
    logic [7:0] lookup;

    always_comb begin
      field = '0;
      for (int n = 0; n < 31; n++) begin
        if (source_allowed(w, n) && (select_source[w] == 5'(n))) begin
          field = field | select_bits[4*n +: 8];
        end
      end
    end

    assign lookup               = palette_copy[8*select_bits[4*w +: 4] +: 8];
    assign expanded[8*w +: 8] = select_palette ? lookup : field;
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
    lane_bad      <= select_bad;
    lane_zero     <= select_zero;
    lane_half_end <= select_half_end;
    lane_tile_end <= select_tile_end;
  end

  assign idle = ~select_valid & ~lane_valid;

endmodule
