// =============================================================================
// wds_header.sv  Tile header parser and two-tile header store
// =============================================================================

module wds_header (
  input  logic            clk,
  input  logic            reset,
  input  logic            test_mode,

  input  logic            beat_valid,
  input  logic [255:0]    beat_data,
  input  logic            beat_sot,
  input  logic            beat_eot,
  input  logic            beat_last,
  output logic            beat_ready,

  input  logic            payload_ready,
  output logic            payload_push,

  input  logic            read_slot,
  input  logic [3:0]      read_group,
  input  logic            read_advance,
  output logic [39:0]     read_descriptors,
  input  logic            palette_slot,
  output logic [127:0]    palette,
  output logic [1:0]      slot_complete,
  output logic [1:0]      slot_ended,
  output logic [1:0]      slot_last,
  output logic [1:0][5:0] slot_beats,
  input  logic            tile_done,

  output logic [6:0]      err_event,
  output logic            idle
);

  // ===========================================================================
  // Beat classification
  // ===========================================================================

  typedef enum logic [2:0] {
    EXPECT_HEADER0,
    EXPECT_HEADER1,
    EXPECT_HEADER2,
    EXPECT_PAYLOAD,
    EXPECT_EOT
  } phase_t;

  phase_t      phase;
  logic        next_slot;
  logic        release_slot;
  logic [1:0]  slot_full;
  logic        count_pending;
  logic [5:0]  needed;
  logic [5:0]  received;

  logic [255:0] store_beat [2][3];

  logic        receive_slot;
  logic        tile_start;
  logic        in_tile;
  logic        slot_free;
  logic        take;
  logic        take_header1;
  logic        take_header2;
  logic        take_payload;
  logic        take_drop;
  logic [5:0]  received_next;
  logic        payload_short;
  logic        payload_complete;

  assign receive_slot = ~next_slot;
  assign in_tile      = phase != EXPECT_HEADER0;
  assign tile_start   = ~in_tile | beat_sot;
  assign slot_free    = ~slot_full[next_slot] | (tile_done & (release_slot == next_slot));

  always_comb begin
    beat_ready = 1'b1;
    if (tile_start) begin
      beat_ready = slot_free;
    end else if (phase == EXPECT_PAYLOAD) begin
      beat_ready = payload_ready;
    end
  end

  assign take         = beat_valid & beat_ready;
  assign take_header1 = take & ~tile_start & (phase == EXPECT_HEADER1);
  assign take_header2 = take & ~tile_start & (phase == EXPECT_HEADER2);
  assign take_payload = take & ~tile_start & (phase == EXPECT_PAYLOAD);
  assign take_drop    = take & ~tile_start & (phase == EXPECT_EOT);
  assign payload_push = take_payload;

  assign received_next    = received + 6'd1;
  assign payload_short    = received_next < needed;
  assign payload_complete = received_next == needed;

  // ===========================================================================
  // Payload size from the length fields
  // ===========================================================================

  // The length fields are summed in five registered parts of at most 14
  // fields each, two for each of the first two header beats and one for the
  // third, so that no adder tree behind the port is wider than that. Descriptor 25 straddles beats 0
  // and 1 and is added as its low three and high four bits.
  logic [10:0] part_sum [5];
  logic [10:0] part [5];

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      part_sum[p] = '0;
    end
    for (int i = 0; i <= 12; i++) begin
      part_sum[0] = part_sum[0] + 11'(beat_data[10*i+3 +: 7]);
    end
    part_sum[1] = 11'(beat_data[255:253]);
    for (int i = 13; i <= 24; i++) begin
      part_sum[1] = part_sum[1] + 11'(beat_data[10*i+3 +: 7]);
    end
    part_sum[2] = 11'({beat_data[3:0], 3'b000});
    for (int i = 26; i <= 38; i++) begin
      part_sum[2] = part_sum[2] + 11'(beat_data[10*i-253 +: 7]);
    end
    for (int i = 39; i <= 50; i++) begin
      part_sum[3] = part_sum[3] + 11'(beat_data[10*i-253 +: 7]);
    end
    for (int i = 51; i <= 63; i++) begin
      part_sum[4] = part_sum[4] + 11'(beat_data[10*i-509 +: 7]);
    end
  end

  // The beat count is formed from the parts on the cycle after the third
  // header beat, when the slot is marked complete. Each stated length is the
  // field plus one, so 64 is added before rounding up.
  logic [13:0] payload_bits;

  assign payload_bits = 14'(part[0]) + 14'(part[1]) + 14'(part[2]) + 14'(part[3]) + 14'(part[4]) + 14'd319;
  assign needed       = 6'(payload_bits >> 8);

  // ===========================================================================
  // Parser state
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      phase         <= EXPECT_HEADER0;
      next_slot     <= 1'b0;
      release_slot  <= 1'b0;
      count_pending <= 1'b0;
      received      <= '0;
    end else begin
      if (tile_done) begin
        release_slot <= ~release_slot;
      end

      count_pending <= take_header2 & ~beat_eot;

      if (take & tile_start) begin
        next_slot <= ~next_slot;
        phase     <= EXPECT_HEADER1;
      end

      if (take_header1) begin
        phase <= EXPECT_HEADER2;
      end

      if (take_header2) begin
        received <= '0;
        phase    <= EXPECT_PAYLOAD;
      end

      if (take_payload) begin
        received <= received_next;
        if (payload_complete) begin
          phase <= EXPECT_EOT;
        end
      end

      // dma_eot ends the tile on any beat
      if (take & beat_eot) begin
        phase <= EXPECT_HEADER0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take & tile_start) begin
      part[0] <= part_sum[0];
      part[1] <= part_sum[1];
    end
    if (take_header1) begin
      part[2] <= part_sum[2];
      part[3] <= part_sum[3];
    end
    if (take_header2) begin
      part[4] <= part_sum[4];
    end
  end

  // ===========================================================================
  // Slot state
  // ===========================================================================

  // A tile cut by dma_sot ends at the beat before; a tile cut inside its header
  // keeps no payload and is issued as zero blocks.
  logic cut_in_header;
  logic cut_in_payload;
  logic cut_in_drop;
  logic end_in_header;
  logic end_in_payload;
  logic end_in_drop;

  assign cut_in_header  = take & tile_start & ((phase == EXPECT_HEADER1) | (phase == EXPECT_HEADER2));
  assign cut_in_payload = take & tile_start & (phase == EXPECT_PAYLOAD);
  assign cut_in_drop    = take & tile_start & (phase == EXPECT_EOT);
  assign end_in_header  = (take_header1 | take_header2) & beat_eot;
  assign end_in_payload = take_payload & beat_eot;
  assign end_in_drop    = take_drop & beat_eot;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_full     <= '0;
      slot_complete <= '0;
      slot_ended    <= '0;
      slot_last     <= '0;
      slot_beats    <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (tile_done & (release_slot == 1'(s))) begin
          slot_full[s]     <= 1'b0;
          slot_complete[s] <= 1'b0;
          slot_ended[s]    <= 1'b0;
        end

        if (take & tile_start & (next_slot == 1'(s))) begin
          slot_full[s]     <= 1'b1;
          slot_complete[s] <= beat_eot;
          slot_ended[s]    <= beat_eot;
          slot_last[s]     <= beat_eot & beat_last;
          slot_beats[s]    <= '0;
        end

        // A cut or early end in the cycle after the header overrides the count
        if (receive_slot == 1'(s)) begin
          if (count_pending) begin
            slot_complete[s] <= 1'b1;
            slot_beats[s]    <= needed;
          end

          if (cut_in_header) begin
            slot_complete[s] <= 1'b1;
            slot_beats[s]    <= '0;
            slot_ended[s]    <= 1'b1;
            slot_last[s]     <= 1'b0;
          end

          if (cut_in_payload) begin
            slot_beats[s] <= received;
            slot_ended[s] <= 1'b1;
            slot_last[s]  <= 1'b0;
          end

          if (cut_in_drop) begin
            slot_ended[s] <= 1'b1;
            slot_last[s]  <= 1'b0;
          end

          if (end_in_header) begin
            slot_complete[s] <= 1'b1;
            slot_beats[s]    <= '0;
          end

          if (end_in_header | end_in_payload | end_in_drop) begin
            slot_ended[s] <= 1'b1;
            slot_last[s]  <= beat_last;
          end

          if (end_in_payload & payload_short) begin
            slot_beats[s] <= received_next;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Header store
  // ===========================================================================

  logic [767:0] store_slot [2];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar h = 0; h < 3; h++) begin : g_beat
      logic         write;
      logic         gated_clk;
      logic [255:0] data;

      if (h == 0) begin : g_first
        assign write = take & tile_start & (next_slot == 1'(s));
      end else if (h == 1) begin : g_second
        assign write = take_header1 & (receive_slot == 1'(s));
      end else begin : g_third
        assign write = take_header2 & (receive_slot == 1'(s));
      end

      wds_clock_gate u_gate (
        .clk         (clk),
        .enable      (write | reset),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data <= beat_data;
      end

      assign store_beat[s][h] = data;
    end

    assign store_slot[s] = {store_beat[s][2], store_beat[s][1], store_beat[s][0]};
  end

  // Both the current and the following descriptor group are registered, so
  // that the group load picks one after the store's 32:1 multiplexer.
  logic        ahead_slot;
  logic [3:0]  ahead_group;
  logic [39:0] stay_descriptors;
  logic [39:0] ahead_descriptors;
  logic        advanced;

  assign ahead_group = read_group + 4'd1;
  assign ahead_slot  = (read_group == 4'd15) ? ~read_slot : read_slot;

  always_ff @(posedge clk) begin
    stay_descriptors  <= store_slot[read_slot][40*read_group +: 40];
    ahead_descriptors <= store_slot[ahead_slot][40*ahead_group +: 40];
    advanced          <= read_advance;
  end

  assign read_descriptors = advanced ? ahead_descriptors : stay_descriptors;
  assign palette          = store_slot[palette_slot][767:640];

  // ===========================================================================
  // Error events
  // ===========================================================================

  logic early_eot;
  logic sot_in_tile;
  logic missing_sot;
  logic overrun;

  assign early_eot   = take & beat_eot & (tile_start | take_header1 | take_header2 | (take_payload & payload_short));
  assign sot_in_tile = take & beat_sot & in_tile;
  assign missing_sot = take & ~beat_sot & ~in_tile;
  assign overrun     = take_drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      err_event <= '0;
    end else begin
      err_event <= {overrun, missing_sot, sot_in_tile, early_eot, 3'b000};
    end
  end

  assign idle = ~in_tile & ~|slot_full;

endmodule
