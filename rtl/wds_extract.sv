// =============================================================================
// wds_extract.sv  Two-stage funnel shifter for one lane
// =============================================================================

module wds_extract (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_mode,

  input  logic [1279:0] ring_data,
  input  logic          issue_valid,
  input  logic [10:0]   issue_position,
  input  logic [2:0]    issue_mode,
  input  logic [6:0]    issue_length,
  input  logic [5:0]    issue_block,
  input  logic [3:0]    issue_slot,
  input  logic          issue_half,
  input  logic          issue_bad,
  input  logic          issue_zero,
  input  logic          issue_half_end,
  input  logic          issue_tile_end,

  output logic          extract_valid,
  output logic [127:0]  extract_bits,
  output logic [2:0]    extract_mode,
  output logic [6:0]    extract_length,
  output logic [5:0]    extract_block,
  output logic [3:0]    extract_slot,
  output logic          extract_half,
  output logic          extract_bad,
  output logic          extract_zero,
  output logic          extract_half_end,
  output logic          extract_tile_end,

  output logic          idle
);

  // ===========================================================================
  // Coarse shift, 16-bit steps
  // ===========================================================================

  logic [2:0]   first_entry;
  logic [2:0]   next_entry;
  logic [382:0] beat_shift;
  logic [190:0] quarter_shift;
  logic [142:0] coarse;

  // A block starts at bit issue_position[7:0] of ring entry
  // issue_position[10:8] and reaches at most into the next entry.
  assign first_entry = issue_position[10:8];
  assign next_entry  = (first_entry == 3'd4) ? 3'd0 : first_entry + 3'd1;

  always_comb begin
    beat_shift = '0;
    for (int e = 0; e < 5; e++) begin
      if (first_entry == 3'(e)) begin
        beat_shift[255:0] = ring_data[256*e +: 256];
      end
      if (next_entry == 3'(e)) begin
        beat_shift[382:256] = ring_data[256*e +: 127];
      end
    end
  end

  always_comb begin
    case (issue_position[7:6])
      2'd0:    quarter_shift = beat_shift[190:0];
      2'd1:    quarter_shift = beat_shift[254:64];
      2'd2:    quarter_shift = beat_shift[318:128];
      default: quarter_shift = beat_shift[382:192];
    endcase
  end

  always_comb begin
    case (issue_position[5:4])
      2'd0:    coarse = quarter_shift[142:0];
      2'd1:    coarse = quarter_shift[158:16];
      2'd2:    coarse = quarter_shift[174:32];
      default: coarse = quarter_shift[190:48];
    endcase
  end

  // ===========================================================================
  // Coarse register
  // ===========================================================================

  logic         coarse_valid;
  logic         coarse_clk;
  logic [142:0] coarse_bits;
  logic [3:0]   coarse_position;
  logic [2:0]   coarse_mode;
  logic [6:0]   coarse_length;
  logic [5:0]   coarse_block;
  logic [3:0]   coarse_slot;
  logic         coarse_half;
  logic         coarse_bad;
  logic         coarse_zero;
  logic         coarse_half_end;
  logic         coarse_tile_end;

  wds_clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (issue_valid | reset),
    .test_enable (test_mode),
    .gated_clk   (coarse_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= issue_valid;
    end
  end

  always_ff @(posedge coarse_clk) begin
    coarse_bits     <= coarse;
    coarse_position <= issue_position[3:0];
    coarse_mode     <= issue_mode;
    coarse_length   <= issue_length;
    coarse_block    <= issue_block;
    coarse_slot     <= issue_slot;
    coarse_half     <= issue_half;
    coarse_bad      <= issue_bad;
    coarse_zero     <= issue_zero;
    coarse_half_end <= issue_half_end;
    coarse_tile_end <= issue_tile_end;
  end

  // ===========================================================================
  // Fine shift, 1-bit steps
  // ===========================================================================

  logic [130:0] nibble_shift;
  logic [127:0] fine;

  always_comb begin
    case (coarse_position[3:2])
      2'd0:    nibble_shift = coarse_bits[130:0];
      2'd1:    nibble_shift = coarse_bits[134:4];
      2'd2:    nibble_shift = coarse_bits[138:8];
      default: nibble_shift = coarse_bits[142:12];
    endcase
  end

  always_comb begin
    case (coarse_position[1:0])
      2'd0:    fine = nibble_shift[127:0];
      2'd1:    fine = nibble_shift[128:1];
      2'd2:    fine = nibble_shift[129:2];
      default: fine = nibble_shift[130:3];
    endcase
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  logic fine_clk;

  wds_clock_gate u_fine_gate (
    .clk         (clk),
    .enable      (coarse_valid | reset),
    .test_enable (test_mode),
    .gated_clk   (fine_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      extract_valid <= 1'b0;
    end else begin
      extract_valid <= coarse_valid;
    end
  end

  always_ff @(posedge fine_clk) begin
    extract_bits     <= fine;
    extract_mode     <= coarse_mode;
    extract_length   <= coarse_length;
    extract_block    <= coarse_block;
    extract_slot     <= coarse_slot;
    extract_half     <= coarse_half;
    extract_bad      <= coarse_bad;
    extract_zero     <= coarse_zero;
    extract_half_end <= coarse_half_end;
    extract_tile_end <= coarse_tile_end;
  end

  assign idle = ~coarse_valid & ~extract_valid;

endmodule
