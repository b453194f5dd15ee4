// =============================================================================
// wds_aligner.sv  Payload window, block offset loop and lane issue
// =============================================================================

module wds_aligner #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_mode,
  input  logic                   enable,
  input  logic [1:0]             half_released,

  input  logic                   payload_push,
  input  logic [255:0]           payload_data,
  output logic                   payload_ready,

  output logic                   read_slot,
  output logic [3:0]             read_group,
  output logic                   read_advance,
  input  logic [39:0]            read_descriptors,
  output logic                   palette_slot,
  input  logic [127:0]           palette,
  input  logic [1:0]             slot_complete,
  input  logic [1:0]             slot_ended,
  input  logic [1:0]             slot_last,
  input  logic [1:0][5:0]        slot_beats,
  output logic                   tile_done,

  output logic [1279:0]          ring_data,
  output logic [127:0]           issue_palette,
  output logic [LANES-1:0]       issue_valid,
  output logic [LANES-1:0][10:0] issue_position,
  output logic [LANES-1:0][2:0]  issue_mode,
  output logic [LANES-1:0][6:0]  issue_length,
  output logic [LANES-1:0][5:0]  issue_block,
  output logic [LANES-1:0][3:0]  issue_slot,
  output logic [LANES-1:0]       issue_half,
  output logic [LANES-1:0]       issue_bad,
  output logic [LANES-1:0]       issue_zero,
  output logic [LANES-1:0]       issue_half_end,
  output logic [LANES-1:0]       issue_tile_end,

  output logic [6:0]             err_event,
  output logic                   idle
);

  // A tile that follows another waits for its lead of payload beats, so
  // that its dense blocks, taking LANES / 2 beats a cycle, never run dry.
  function automatic int start_lead(input int lanes);
    start_lead = 14 - 26 / lanes;
    if (start_lead < 2) start_lead = 2;
  endfunction

  // Queue and ring hold the tile that keeps the most payload back (40 empty
  // blocks, then 24 dense ones over 13 beats) while the next tile's header
  // and lead arrive, and one spare beat for the ring.
  function automatic int queue_depth(input int lanes, input int ring);
    int capacity;
    capacity = 13 - (24 + lanes - 1) / lanes + 3 + start_lead(lanes) + 1;
    if (capacity > 17) capacity = 17;
    queue_depth = capacity - ring;
    queue_depth = queue_depth + queue_depth % 2;
    if (queue_depth < 4) queue_depth = 4;
  endfunction

  localparam int RING_DEPTH  = 5;
  localparam int START_LEAD  = start_lead(LANES);
  localparam int QUEUE_DEPTH = queue_depth(LANES, RING_DEPTH);
  localparam int BANK_DEPTH  = QUEUE_DEPTH / 2;
  localparam int BANK_BITS   = $clog2(BANK_DEPTH);
  localparam int COUNT_BITS  = $clog2(QUEUE_DEPTH + 1);
  localparam int SHIFTS      = LANES + 1;

  function automatic logic [2:0] ring_wrap(input logic [3:0] value);
    ring_wrap = (value >= 4'd5) ? 3'(value - 4'd5) : value[2:0];
  endfunction

  function automatic logic [BANK_BITS-1:0] bank_step(input logic [BANK_BITS-1:0] value);
    bank_step = (value == BANK_BITS'(BANK_DEPTH - 1)) ? '0 : value + 1'b1;
  endfunction

  function automatic logic [2:0] beat_levels(input logic [3:0] value);
    beat_levels = {value >= 4'd3, value >= 4'd2, value >= 4'd1};
  endfunction

  // ===========================================================================
  // Payload queue
  // ===========================================================================

  // Beats alternate between two banks so that the two oldest beats are read
  // through one bank mux each.
  logic [COUNT_BITS-1:0] queue_count;
  logic                  queue_any;
  logic                  queue_pair;
  logic                  queue_full;
  logic                  head_bank;
  logic                  tail_bank;
  logic [BANK_BITS-1:0]  bank_head [2];
  logic [BANK_BITS-1:0]  bank_tail [2];
  logic [255:0]          bank_entry [2][BANK_DEPTH];
  logic [255:0]          bank_out [2];
  logic [255:0]          queue_first;
  logic [255:0]          queue_second;
  logic [1:0]            queue_pop;
  logic                  queue_push;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar i = 0; i < BANK_DEPTH; i++) begin : g_entry
      logic         write;
      logic         gated_clk;
      logic [255:0] data;

      assign write = queue_push & (tail_bank == 1'(b)) & (bank_tail[b] == BANK_BITS'(i));

      wds_clock_gate u_gate (
        .clk         (clk),
        .enable      (write | reset),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data <= payload_data;
      end

      assign bank_entry[b][i] = data;
    end

    assign bank_out[b] = bank_entry[b][bank_head[b]];
  end

  assign queue_first  = head_bank ? bank_out[1] : bank_out[0];
  assign queue_second = head_bank ? bank_out[0] : bank_out[1];

  // ===========================================================================
  // Window ring
  // ===========================================================================

  // The loop sees the first three valid beats of a five-entry ring. A popped
  // entry is refilled one edge after the pop at the earliest, while the first
  // extractor stage still samples it, so the pop itself moves only pointers.
  // The extractors read the entries directly, at a ring entry and bit offset.
  logic [2:0]   ring_base;
  logic [2:0]   ring_tail;
  logic [2:0]   ring_count;
  logic [255:0] ring_entry [RING_DEPTH];
  logic         supply_one;
  logic         supply_two;
  logic [1:0]   ring_writes;
  logic [2:0]   write_first;
  logic [2:0]   write_second;
  logic [255:0] source_first;
  logic [255:0] source_second;
  logic [3:0]   ring_stock;

  // Occupancy flags are kept apart from queue_count: they steer the wide
  // data multiplexers, while the count feeds the loop arithmetic.
  assign supply_one  = queue_any | payload_push;
  assign supply_two  = queue_pair | (queue_any & payload_push);

  always_comb begin
    ring_writes = 2'd0;
    if (supply_two & (ring_count <= 3'd3)) begin
      ring_writes = 2'd2;
    end else if (supply_one & (ring_count <= 3'd4)) begin
      ring_writes = 2'd1;
    end
  end

  always_comb begin
    queue_pop  = 2'd0;
    queue_push = payload_push;
    if (ring_writes == 2'd2) begin
      queue_pop  = queue_pair ? 2'd2 : {1'b0, queue_any};
      queue_push = payload_push & queue_pair;
    end else if (ring_writes == 2'd1) begin
      queue_pop  = {1'b0, queue_any};
      queue_push = payload_push & queue_any;
    end
  end

  assign payload_ready = ~queue_full | (ring_count != 3'd5);

  // The tail moves with writes only, so it does not wait for the loop
  assign write_first   = ring_tail;
  assign write_second  = ring_wrap(4'(ring_tail) + 4'd1);
  assign source_first  = queue_any ? queue_first : payload_data;
  assign source_second = queue_pair ? queue_second : payload_data;
  assign ring_stock    = 4'(ring_count) + 4'(ring_writes);

  for (genvar e = 0; e < RING_DEPTH; e++) begin : g_ring
    logic         write;
    logic         gated_clk;
    logic [255:0] data;

    assign write = ((ring_writes != 2'd0) & (write_first == 3'(e))) | ((ring_writes == 2'd2) & (write_second == 3'(e)));

    wds_clock_gate u_gate (
      .clk         (clk),
      .enable      (write | reset),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= (write_first == 3'(e)) ? source_first : source_second;
    end

    assign ring_entry[e] = data;
  end

  for (genvar e = 0; e < RING_DEPTH; e++) begin : g_ring_out
    assign ring_data[256*e +: 256] = ring_entry[e];
  end

  // ===========================================================================
  // Descriptor queue
  // ===========================================================================

  // Positions are kept as reaches, the cumulative last-bit position of each
  // block modulo 1024, fixed when its group is fetched. The window offset is
  // base + reach_before + 1, so the loop adds one register pair per block and
  // the next state needs no adder.
  logic [9:0] descriptor [8];
  logic [9:0] reach [8];
  logic [3:0] descriptor_count;
  logic [7:0] count_above;
  logic [8:0] count_is;
  logic [9:0] reach_before;
  logic [9:0] fetch_reach;
  logic [9:0] base;
  logic       current_slot;

  assign palette_slot = current_slot;

  // Two-group prefetch, each descriptor with its reach. Loading depends only
  // on registered occupancy; a refill taken by the loop moves the head alone.
  logic       group_valid;
  logic [1:0] group_count;
  logic       group_head;
  logic       group_tail;
  logic [9:0] group_descriptor [2][4];
  logic [9:0] group_entry_reach [2][4];
  logic [9:0] group_reach [4];
  logic [9:0] fetch_prefix [4];
  logic       group_load;
  logic       group_slot;
  logic [3:0] group_index;

  always_comb begin
    logic [9:0] total;
    total = fetch_reach;
    for (int i = 0; i < 4; i++) begin
      total           = total + 10'(read_descriptors[10*i+3 +: 7]) + 10'd1;
      fetch_prefix[i] = total;
    end
  end

  assign group_load  = slot_complete[group_slot] & (group_count != 2'd2);
  assign group_valid = group_count != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_tail  <= 1'b0;
      fetch_reach <= '0;
      group_slot  <= 1'b0;
      group_index <= '0;
    end else begin
      if (group_load) begin
        group_tail  <= ~group_tail;
        fetch_reach <= fetch_prefix[3];
      end
      if (group_load) begin
        group_index <= group_index + 4'd1;
        if (group_index == 4'd15) begin
          group_slot <= ~group_slot;
        end
      end
    end
  end

  assign read_slot    = group_slot;
  assign read_group   = group_index;
  assign read_advance = group_load;

  always_ff @(posedge clk) begin
    if (group_load) begin
      for (int i = 0; i < 4; i++) begin
        group_descriptor[group_tail][i]  <= read_descriptors[10*i +: 10];
        group_entry_reach[group_tail][i] <= fetch_prefix[i];
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_group
    assign group_reach[i] = group_entry_reach[group_head][i];
  end

  // Queue entries followed by the prefetched group
  logic [9:0] extended [12];
  logic [9:0] extended_reach [12];

  for (genvar m = 0; m < 12; m++) begin : g_extended
    logic [9:0] queue_descriptor;
    logic [9:0] queue_reach;
    logic [9:0] fetched_descriptor;
    logic [9:0] fetched_reach;

    if (m < 8) begin : g_queue
      assign queue_descriptor = count_above[m] ? descriptor[m] : '0;
      assign queue_reach      = count_above[m] ? reach[m] : '0;
    end else begin : g_no_queue
      assign queue_descriptor = '0;
      assign queue_reach      = '0;
    end

    always_comb begin
      fetched_descriptor = '0;
      fetched_reach      = '0;
      for (int i = 0; i < 4; i++) begin
        if ((m >= i) && (m - i <= 8) && count_is[m - i]) begin
          fetched_descriptor = group_descriptor[group_head][i];
          fetched_reach      = group_reach[i];
        end
      end
    end

    assign extended[m]       = queue_descriptor | fetched_descriptor;
    assign extended_reach[m] = queue_reach | fetched_reach;
  end

  logic [3:0] shifted_count [SHIFTS];
  logic       shifted_accept [SHIFTS];
  logic [7:0] shifted_above [SHIFTS];
  logic [8:0] shifted_is [SHIFTS];

  for (genvar k = 0; k < SHIFTS; k++) begin : g_shift
    if (k + 4 < 8) begin : g_check
      assign shifted_accept[k] = group_valid & ~count_above[k+4];
    end else begin : g_room
      assign shifted_accept[k] = group_valid;
    end
    assign shifted_count[k] = descriptor_count - 4'(k) + (shifted_accept[k] ? 4'd4 : 4'd0);

    for (genvar m = 0; m < 9; m++) begin : g_decode
      if (m < 8) begin : g_above
        assign shifted_above[k][m] = shifted_count[k] > 4'(m);
      end
      assign shifted_is[k][m] = shifted_count[k] == 4'(m);
    end
  end

  // ===========================================================================
  // Offset loop
  // ===========================================================================

  logic [2:0]            avail;
  logic [5:0]            block;
  logic [5:0]            popped;
  logic                  zero_mode;
  logic [3:0]            tile_number;
  logic                  half;
  logic [1:0]            half_busy;
  logic                  tile_follows;

  logic [5:0]            current_beats;
  logic [5:0]            next_beats;
  logic [5:0]            tile_left;
  logic                  tile_ended;
  logic                  tile_visible;
  logic                  lead_ready;
  logic [LANES:0]        room;
  logic [LANES-1:0]      lane_select;
  logic                  go;
  logic [LANES:0][9:0]   edge_position;
  logic [LANES-1:0][9:0] block_start;
  logic [LANES-1:0]      fits;
  logic [LANES-1:0]      queued;
  logic [LANES-1:0]      in_tile;
  logic [LANES-1:0]      last_block;
  logic [LANES-1:0]      allow;
  logic [LANES-1:0]      ok;
  logic [SHIFTS-1:0]     select;
  logic                  trigger;

  assign current_beats = slot_beats[current_slot];
  assign next_beats    = slot_beats[~current_slot];
  assign tile_left     = current_beats - popped;
  assign tile_ended    = slot_ended[current_slot];

  // A tile that follows another tile starts only with START_LEAD of its beats
  // buffered, or all of them, so the stream runs that far ahead of the loop
  // and a tile whose dense blocks come first does not run dry. A tile that
  // starts from idle does not wait, to keep its ingress latency. The check is
  // registered for the cycle ahead, from this cycle's push and end pop.
  logic [4:0] buffered;
  logic [4:0] buffered_next_tile;
  logic [3:0] lead_stay_beats;
  logic [3:0] lead_next_beats;
  logic       lead_stay;
  logic       lead_next;

  assign buffered           = 5'(ring_count) + 5'(queue_count) + 5'(payload_push);
  assign buffered_next_tile = buffered - tile_left[4:0];
  assign lead_stay_beats    = (current_beats < 6'(START_LEAD)) ? current_beats[3:0] : 4'(START_LEAD);
  assign lead_next_beats    = (next_beats < 6'(START_LEAD)) ? next_beats[3:0] : 4'(START_LEAD);
  assign lead_stay          = ~tile_follows | tile_ended | (buffered >= 5'(lead_stay_beats));
  assign lead_next          = ~slot_complete[~current_slot] | slot_ended[~current_slot] | (buffered_next_tile >= 5'(lead_next_beats));

  assign tile_visible = tile_ended & (tile_left <= 6'd3) & (tile_left <= 6'(ring_count));
  assign go           = enable & ~half_busy[half] & ((block != 6'd0) | lead_ready);

  // avail_below[v] holds when beat v of the window belongs to the tile
  logic [3:0] avail_below;

  assign avail_below = {1'b0, avail};

  // Window offset and block ends
  assign edge_position[0] = base + reach_before + 10'd1;

  // Block j fits when its last bit, base + reach[j], lies below the window
  // end. The carry out of the low eight bits and the sum of the high two bits
  // are registered with the queue, so the loop starts from a 2-bit compare.
  logic [LANES-1:0]      fit_carry;
  logic [LANES-1:0][1:0] fit_high;

  for (genvar j = 0; j < LANES; j++) begin : g_position
    logic fits_carry;
    logic fits_plain;

    assign edge_position[j+1] = base + reach[j] + 10'd1;
    assign block_start[j]     = edge_position[j];

    assign fits_plain = avail_below[fit_high[j]];
    assign fits_carry = avail_below[2'(fit_high[j] + 2'd1)];
    assign fits[j]    = fit_carry[j] ? fits_carry : fits_plain;

    assign queued[j]     = count_above[j];
    assign in_tile[j]    = room[j];
    assign last_block[j] = room[j] & ~room[j+1];
    assign allow[j]      = queued[j] & in_tile[j] & go & (~last_block[j] | tile_ended);
    assign ok[j]         = allow[j] & (fits[j] | zero_mode);
  end

  // Lengths are positive, so ok is a thermometer and the shift is one-hot
  always_comb begin
    select[0] = ~ok[0];
    for (int k = 1; k < LANES; k++) begin
      select[k] = ok[k-1] & ~ok[k];
    end
    select[LANES] = ok[LANES-1];
  end

  // A missing block is recognised when the tile's received beats all sit in
  // the window and the next block still does not fit.
  assign trigger = ~zero_mode & tile_visible & allow[0] & ~fits[0];

  // ===========================================================================
  // Next state for every shift
  // ===========================================================================

  logic [2:0] base_after [4];
  logic [2:0] count_after [4];
  logic [2:0] avail_after [4];
  logic [2:0] avail_new_tile;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [3:0] window_beats;
      logic [5:0] tile_beats;
      base_after[p]  = ring_wrap(4'(ring_base) + 4'(p));
      count_after[p] = 3'(ring_stock - 4'(p));
      window_beats   = (ring_stock >= 4'(p)) ? ring_stock - 4'(p) : 4'd0;
      tile_beats     = (tile_left >= 6'(p)) ? tile_left - 6'(p) : 6'd0;
      if (tile_beats < 6'(window_beats)) begin
        window_beats = tile_beats[3:0];
      end
      avail_after[p] = beat_levels(window_beats);
    end
  end

  always_comb begin
    logic [3:0] window_beats;
    window_beats = ring_stock - tile_left[3:0];
    if (next_beats < 6'(window_beats)) begin
      window_beats = next_beats[3:0];
    end
    avail_new_tile = beat_levels(window_beats);
  end

  logic [SHIFTS-1:0]     shift_tile_end;
  logic [1:0]            shift_pop [SHIFTS];
  logic [9:0]            shift_base [SHIFTS];
  logic [9:0]            shift_reach_before [SHIFTS];
  logic [2:0]            shift_avail [SHIFTS];
  logic [2:0]            shift_ring_base [SHIFTS];
  logic [2:0]            shift_ring_count [SHIFTS];
  logic [5:0]            shift_popped [SHIFTS];
  logic [LANES:0]        shift_room [SHIFTS];
  logic [LANES-1:0]      shift_lane_select [SHIFTS];
  logic [LANES-1:0]      shift_carry [SHIFTS];
  logic [LANES-1:0][1:0] shift_high [SHIFTS];
  logic [1:0]            shift_group_count [SHIFTS];
  logic                  shift_group_head [SHIFTS];

  for (genvar k = 0; k < SHIFTS; k++) begin : g_shift_state
    if (k == 0) begin : g_stay
      assign shift_tile_end[k]    = 1'b0;
      assign shift_lane_select[k] = lane_select;
    end else begin : g_advance
      assign shift_tile_end[k]    = room[k-1] & ~room[k];
      assign shift_lane_select[k] = shift_tile_end[k] ? LANES'(1) : LANES'({lane_select, lane_select} >> (LANES - (k % LANES)));
    end

    for (genvar j = 0; j < LANES; j++) begin : g_fit
      assign shift_carry[k][j] = shift_base[k][7:0] > ~extended_reach[k+j][7:0];
      assign shift_high[k][j]  = shift_base[k][9:8] + extended_reach[k+j][9:8];
    end

    // Room flags the tile's blocks still to issue, up to LANES + 1
    for (genvar j = 0; j <= LANES; j++) begin : g_room
      assign shift_room[k][j] = shift_tile_end[k] | ((7'(block) + 7'(k + j)) < 7'd64);
    end

    assign shift_group_count[k] = group_count + 2'(group_load) - 2'(shifted_accept[k]);
    assign shift_group_head[k]  = group_head ^ shifted_accept[k];

    if (k == 0) begin : g_hold
      assign shift_pop[k]          = 2'd0;
      assign shift_base[k]         = base;
      assign shift_reach_before[k] = reach_before;
    end else begin : g_move
      logic [1:0] pop;
      logic [9:0] moved_base;

      // A tile end restarts the window at offset 0, base = -(reach + 1)
      always_comb begin
        pop        = edge_position[k][9:8];
        moved_base = {base[9:8] - edge_position[k][9:8], base[7:0]};
        if (shift_tile_end[k]) begin
          pop        = tile_left[1:0];
          moved_base = ~reach[k-1];
        end else if (zero_mode) begin
          pop        = 2'd0;
          moved_base = base;
        end
      end

      assign shift_pop[k]          = pop;
      assign shift_base[k]         = moved_base;
      assign shift_reach_before[k] = reach[k-1];
    end

    assign shift_avail[k]      = shift_tile_end[k] ? avail_new_tile : avail_after[shift_pop[k]];
    assign shift_ring_base[k]  = base_after[shift_pop[k]];
    assign shift_ring_count[k] = count_after[shift_pop[k]];
    assign shift_popped[k]     = shift_tile_end[k] ? 6'd0 : popped + 6'(shift_pop[k]);
  end

  // ===========================================================================
  // Loop registers
  // ===========================================================================

  logic [9:0]            next_base;
  logic [9:0]            next_reach_before;
  logic [2:0]            next_avail;
  logic [2:0]            next_ring_base;
  logic [2:0]            next_ring_count;
  logic [5:0]            next_popped;
  logic [5:0]            next_block;
  logic [3:0]            next_descriptor_count;
  logic [7:0]            next_count_above;
  logic [8:0]            next_count_is;
  logic [LANES:0]        next_room;
  logic [LANES-1:0]      next_lane_select;
  logic [LANES-1:0]      next_carry;
  logic [LANES-1:0][1:0] next_high;
  logic [1:0]            next_group_count;
  logic                  next_group_head;
  logic                  tile_end;
  logic [9:0]            next_descriptor [8];
  logic [9:0]            next_reach [8];

  always_comb begin
    next_base             = '0;
    next_reach_before     = '0;
    next_avail            = '0;
    next_ring_base        = '0;
    next_ring_count       = '0;
    next_popped           = '0;
    next_block            = '0;
    next_descriptor_count = '0;
    next_count_above      = '0;
    next_count_is         = '0;
    next_room             = '0;
    next_lane_select      = '0;
    next_carry            = '0;
    next_high             = '0;
    next_group_count      = '0;
    next_group_head       = 1'b0;
    tile_end              = 1'b0;
    for (int i = 0; i < 8; i++) begin
      next_descriptor[i] = '0;
      next_reach[i]      = '0;
    end

    for (int k = 0; k < SHIFTS; k++) begin
      next_base             = next_base | ({10{select[k]}} & shift_base[k]);
      next_reach_before     = next_reach_before | ({10{select[k]}} & shift_reach_before[k]);
      next_avail            = next_avail | ({3{select[k]}} & shift_avail[k]);
      next_ring_base        = next_ring_base | ({3{select[k]}} & shift_ring_base[k]);
      next_ring_count       = next_ring_count | ({3{select[k]}} & shift_ring_count[k]);
      next_popped           = next_popped | ({6{select[k]}} & shift_popped[k]);
      next_block            = next_block | ({6{select[k]}} & 6'(block + 6'(k)));
      next_descriptor_count = next_descriptor_count | ({4{select[k]}} & shifted_count[k]);
      next_count_above      = next_count_above | ({8{select[k]}} & shifted_above[k]);
      next_count_is         = next_count_is | ({9{select[k]}} & shifted_is[k]);
      next_room             = next_room | ({(LANES+1){select[k]}} & shift_room[k]);
      next_lane_select      = next_lane_select | ({LANES{select[k]}} & shift_lane_select[k]);
      next_carry            = next_carry | ({LANES{select[k]}} & shift_carry[k]);
      next_high             = next_high | ({(2*LANES){select[k]}} & shift_high[k]);
      next_group_count      = next_group_count | ({2{select[k]}} & shift_group_count[k]);
      next_group_head       = next_group_head | (select[k] & shift_group_head[k]);
      tile_end              = tile_end | (select[k] & shift_tile_end[k]);
      for (int i = 0; i < 8; i++) begin
        next_descriptor[i] = next_descriptor[i] | ({10{select[k]}} & extended[i+k]);
        next_reach[i]      = next_reach[i] | ({10{select[k]}} & extended_reach[i+k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      descriptor[i] <= next_descriptor[i];
      reach[i]      <= next_reach[i];
    end
    fit_carry <= next_carry;
    fit_high  <= next_high;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      base             <= '1;
      reach_before     <= '0;
      room             <= '1;
      lane_select      <= LANES'(1);
      group_count      <= '0;
      group_head       <= 1'b0;
      lead_ready       <= 1'b1;
      avail            <= '0;
      ring_base        <= '0;
      ring_count       <= '0;
      popped           <= '0;
      block            <= '0;
      descriptor_count <= '0;
      count_above      <= '0;
      count_is         <= 9'd1;
      zero_mode        <= 1'b0;
    end else begin
      base             <= next_base;
      reach_before     <= next_reach_before;
      avail            <= next_avail;
      ring_base        <= next_ring_base;
      ring_count       <= next_ring_count;
      popped           <= next_popped;
      block            <= next_block;
      descriptor_count <= next_descriptor_count;
      count_above      <= next_count_above;
      count_is         <= next_count_is;
      zero_mode        <= ~tile_end & (zero_mode | trigger);
      room             <= next_room;
      lane_select      <= next_lane_select;
      group_count      <= next_group_count;
      group_head       <= next_group_head;
      lead_ready       <= tile_end ? lead_next : lead_stay;
    end
  end

  // ===========================================================================
  // Queue pointers
  // ===========================================================================

  logic [COUNT_BITS-1:0] queue_next;

  assign queue_next = queue_count - COUNT_BITS'(queue_pop) + COUNT_BITS'(queue_push);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      queue_any   <= 1'b0;
      queue_pair  <= 1'b0;
      queue_full  <= 1'b0;
      ring_tail   <= '0;
      head_bank   <= 1'b0;
      tail_bank   <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        bank_head[b] <= '0;
        bank_tail[b] <= '0;
      end
    end else begin
      queue_count <= queue_next;
      queue_any   <= queue_next != '0;
      queue_pair  <= queue_next >= COUNT_BITS'(2);
      queue_full  <= queue_next == COUNT_BITS'(QUEUE_DEPTH);
      ring_tail   <= ring_wrap(4'(ring_tail) + 4'(ring_writes));

      if (queue_pop == 2'd2) begin
        bank_head[0] <= bank_step(bank_head[0]);
        bank_head[1] <= bank_step(bank_head[1]);
      end else if (queue_pop == 2'd1) begin
        bank_head[head_bank] <= bank_step(bank_head[head_bank]);
        head_bank            <= ~head_bank;
      end

      if (queue_push) begin
        bank_tail[tail_bank] <= bank_step(bank_tail[tail_bank]);
        tail_bank            <= ~tail_bank;
      end
    end
  end

  // ===========================================================================
  // Tile and half accounting
  // ===========================================================================

  logic half_end_now;

  assign half_end_now = (tile_number == 4'd15) | slot_last[current_slot];

  always_ff @(posedge clk) begin
    if (reset) begin
      current_slot <= 1'b0;
      tile_follows <= 1'b0;
      tile_number  <= '0;
      half         <= 1'b0;
      half_busy    <= '0;
      tile_done    <= 1'b0;
    end else begin
      tile_done <= tile_end;
      half_busy <= half_busy & ~half_released;
      if (tile_end) begin
        tile_follows <= slot_complete[~current_slot];
        current_slot <= ~current_slot;
        tile_number  <= half_end_now ? 4'd0 : tile_number + 4'd1;
        if (half_end_now) begin
          half            <= ~half;
          half_busy[half] <= 1'b1;
        end
      end
    end
  end

  // ===========================================================================
  // Lane issue
  // ===========================================================================

  logic [LANES-1:0] reserved;
  logic [LANES-1:0] mismatch;

  for (genvar j = 0; j < LANES; j++) begin : g_check
    logic [2:0] mode;
    logic [6:0] length;

    assign mode        = descriptor[j][2:0];
    assign length      = descriptor[j][9:3];
    assign reserved[j] = mode[2];
    assign mismatch[j] = ((mode == 3'd0) & (length != 7'd127)) | ((mode == 3'd3) & (length != 7'd63));
  end

  // Lane (b + j) mod LANES takes position j; lane_select marks the lane of
  // position 0.
  logic [LANES-1:0]      routed_ok;
  logic [LANES-1:0][9:0] routed_position;
  logic [LANES-1:0][9:0] routed_descriptor;
  logic [LANES-1:0][5:0] routed_block;
  logic [LANES-1:0]      routed_bad;
  logic [LANES-1:0]      routed_last;

  for (genvar c = 0; c < LANES; c++) begin : g_route
    always_comb begin
      routed_ok[c]         = 1'b0;
      routed_position[c]   = '0;
      routed_descriptor[c] = '0;
      routed_block[c]      = '0;
      routed_bad[c]        = 1'b0;
      routed_last[c]       = 1'b0;
      for (int r = 0; r < LANES; r++) begin
        int j;
        j = (c + LANES - r) % LANES;
        routed_ok[c]         = routed_ok[c] | (lane_select[r] & ok[j]);
        routed_position[c]   = routed_position[c] | ({10{lane_select[r]}} & block_start[j]);
        routed_descriptor[c] = routed_descriptor[c] | ({10{lane_select[r]}} & descriptor[j]);
        routed_block[c]      = routed_block[c] | ({6{lane_select[r]}} & 6'(block + 6'(j)));
        routed_bad[c]        = routed_bad[c] | (lane_select[r] & (reserved[j] | mismatch[j]));
        routed_last[c]       = routed_last[c] | (lane_select[r] & last_block[j]);
      end
    end

    always_ff @(posedge clk) begin
      issue_position[c] <= {ring_wrap(4'(ring_base) + 4'(routed_position[c][9:8])), routed_position[c][7:0]};
      issue_mode[c]     <= routed_descriptor[c][2:0];
      issue_length[c]   <= routed_descriptor[c][9:3];
      issue_block[c]    <= routed_block[c];
      issue_slot[c]     <= tile_number;
      issue_half[c]     <= half;
      issue_bad[c]      <= ~zero_mode & routed_bad[c];
      issue_zero[c]     <= zero_mode;
      issue_tile_end[c] <= routed_last[c];
      issue_half_end[c] <= routed_last[c] & half_end_now;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= routed_ok;
    end
  end

  // The palette follows the current tile until its first group issues and is
  // then held for at least 16 cycles, until the next tile's first group. Each
  // lane copies it three edges after its own first block of the tile.
  logic palette_clk;

  wds_clock_gate u_palette_gate (
    .clk         (clk),
    .enable      ((block == 6'd0) | reset),
    .test_enable (test_mode),
    .gated_clk   (palette_clk)
  );

  always_ff @(posedge palette_clk) begin
    issue_palette <= palette;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      err_event <= '0;
    end else begin
      err_event <= {5'b00000, |(ok & mismatch) & ~zero_mode, |(ok & reserved) & ~zero_mode};
    end
  end

  assign idle = (queue_count == '0) & (ring_count == 3'd0) & (descriptor_count == 4'd0) & ~group_valid & ~|issue_valid;

endmodule
