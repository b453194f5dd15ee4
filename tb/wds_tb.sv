// =============================================================================
// wds_tb.sv  Self-checking top-level testbench of the streamer
// =============================================================================

`ifndef WDS_LANES
`define WDS_LANES 2
`endif

module wds_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int          CREDITS          = 128;
  localparam int          READ_LATENCY     = 3;
  localparam int          WORDS_PER_HALF   = 256;
  localparam int          WORDS_PER_TILE   = 16;
  localparam int          TILE_RECORD      = 17;
  localparam int          MAX_BEATS        = 8192;
  localparam int          MAX_TILES        = 512;
  localparam int          MAX_SEGMENTS     = 128;
  localparam realtime     CFG_HALF_NS      = 2.5;
  localparam realtime     RESET_MIN_NS     = 20.0;
  localparam int          CORE_SETTLE      = 4;
  localparam int          CFG_SETTLE       = 3;
  localparam int          READ_ACK_MAX     = 3;
  localparam int          CTRL_ACK_MIN     = 3;
  localparam int          CTRL_ACK_MAX     = 12;
  localparam int          RESET_ACK_MAX    = 6;
  localparam int          ERROR_WAIT_CFG   = 20;
  localparam int          HANG_CYCLES      = 5000;
  localparam int          CREDIT_BYPASS    = 3;
  localparam int          CREDIT_FOLLOW    = 4;
  localparam int          CFG_RESET_REACH  = 8;
  localparam int          INGRESS_LIMIT    = 14;
  localparam int          INGRESS_EDGES    = 10;
  localparam int          LANES            = `WDS_LANES;
  localparam int          HALF_FILL_LIMIT  = WORDS_PER_TILE * ((64 + LANES - 1) / LANES);
  localparam int          SNAPSHOT_MIN_CFG = 2;
  localparam int          SNAPSHOT_MAX_CFG = 16;
  localparam realtime     SNAPSHOT_SETTLE  = 100.0;
  localparam realtime     HISTORY_NS       = 200.0;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_ERROR       = 12'h00C;
  localparam logic [11:0] ADDR_TILES       = 12'h010;
  localparam logic [31:0] ID_VALUE         = 32'h5744_5300;

  localparam int          FLAG_SOT         = 0;
  localparam int          FLAG_EOT         = 1;
  localparam int          FLAG_LAST        = 2;
  localparam int          FLAG_SEGMENT     = 3;
  localparam int          FLAG_RESTART     = 4;
  localparam int          FLAG_END         = 7;

  localparam logic [31:0] STATUS_OWNED     = 32'h0000_0003;
  localparam logic [31:0] STATUS_IDLE      = 32'h0000_0004;
  localparam logic [31:0] STATUS_DELIVERED = 32'h0000_0008;
  localparam logic [31:0] STATUS_QUIET     = STATUS_IDLE | STATUS_DELIVERED;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         dma_valid;
  logic         dma_sot;
  logic         dma_eot;
  logic         dma_last;
  logic [255:0] dma_data;
  wire          dma_credit;
  logic         rd_en;
  logic [8:0]   rd_addr;
  wire  [511:0] rd_data;
  wire  [1:0]   seq_fill_valid;
  logic [1:0]   seq_fill_ready;
  logic [1:0]   seq_release_valid;
  wire  [1:0]   seq_release_ready;
  logic         ctrl_req;
  logic         ctrl_we;
  logic [11:0]  ctrl_addr;
  logic [31:0]  ctrl_wdata;
  wire          ctrl_ack;
  wire  [31:0]  ctrl_rdata;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  wds dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .dma_valid         (dma_valid),
    .dma_sot           (dma_sot),
    .dma_eot           (dma_eot),
    .dma_last          (dma_last),
    .dma_data          (dma_data),
    .dma_credit        (dma_credit),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .seq_fill_valid    (seq_fill_valid),
    .seq_fill_ready    (seq_fill_ready),
    .seq_release_valid (seq_release_valid),
    .seq_release_ready (seq_release_ready),
    .ctrl_req          (ctrl_req),
    .ctrl_we           (ctrl_we),
    .ctrl_addr         (ctrl_addr),
    .ctrl_wdata        (ctrl_wdata),
    .ctrl_ack          (ctrl_ack),
    .ctrl_rdata        (ctrl_rdata),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ===========================================================================
  // Run state
  // ===========================================================================

  string       test;
  string       vectors;
  int          seed;
  realtime     core_half_ns;
  bit          armed;
  bit          finished;
  int unsigned cyc;
  int unsigned cfg_cyc;
  int unsigned progress_cyc;

  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s (test %s, core cycle %0d, time %0t)", reason, test, cyc, $realtime);
      $finish;
    end
  endfunction

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [263:0] beat_mem [MAX_BEATS];
  logic [511:0] tile_mem [MAX_TILES * TILE_RECORD];

  int          beat_count;
  int          tile_count;
  int          segment_count;
  int          seg_first_beat [MAX_SEGMENTS];
  int          seg_end_beat   [MAX_SEGMENTS];
  bit          seg_restart    [MAX_SEGMENTS];
  int          seg_first_tile [MAX_SEGMENTS];
  int          seg_end_tile   [MAX_SEGMENTS];
  logic [6:0]  seg_errors     [MAX_SEGMENTS];

  function automatic logic [7:0] beat_flags(input int index);
    return beat_mem[index][263:256];
  endfunction

  function automatic logic [511:0] tile_info(input int tile);
    return tile_mem[tile * TILE_RECORD];
  endfunction

  function automatic int tile_slot(input int tile);
    return int'(tile_info(tile)[3:0]);
  endfunction

  function automatic int tile_half(input int tile);
    return int'(tile_info(tile)[4]);
  endfunction

  function automatic bit tile_handover(input int tile);
    return tile_info(tile)[5];
  endfunction

  function automatic logic [6:0] tile_errors(input int tile);
    return tile_info(tile)[14:8];
  endfunction

  function automatic int tile_segment(input int tile);
    return int'(tile_info(tile)[31:16]);
  endfunction

  function automatic int tile_closing(input int tile);
    return int'(tile_info(tile)[63:32]);
  endfunction

  function automatic int tile_tail(input int tile);
    return int'(tile_info(tile)[71:64]);
  endfunction

  function automatic logic [511:0] tile_word(input int tile, input int word);
    return tile_mem[tile * TILE_RECORD + 1 + word];
  endfunction

  task automatic load_vectors();
    string path;
    int    segment;
    for (int i = 0; i < MAX_BEATS; i++) beat_mem[i] = '0;
    for (int i = 0; i < MAX_TILES * TILE_RECORD; i++) tile_mem[i] = '0;
    path = {"tests/cases/", vectors, "_beats.hex"};
    $readmemh(path, beat_mem);
    path = {"tests/cases/", vectors, "_tiles.hex"};
    $readmemh(path, tile_mem);

    // Beats and segments
    beat_count = 0;
    segment_count = 0;
    while (beat_count < MAX_BEATS && !beat_flags(beat_count)[FLAG_END]) begin
      if (beat_flags(beat_count)[FLAG_SEGMENT]) begin
        seg_first_beat[segment_count] = beat_count;
        seg_restart[segment_count] = beat_flags(beat_count)[FLAG_RESTART];
        if (segment_count > 0) seg_end_beat[segment_count - 1] = beat_count;
        segment_count++;
      end
      beat_count++;
    end
    if (beat_count == 0 || beat_count == MAX_BEATS) fail({"no vectors in ", path});
    seg_end_beat[segment_count - 1] = beat_count;

    // Decoded tiles by segment
    tile_count = 0;
    while (tile_count < MAX_TILES && !tile_info(tile_count)[511]) tile_count++;
    if (tile_count == 0 || tile_count == MAX_TILES) fail({"no decoded tiles in ", path});
    for (int s = 0; s < segment_count; s++) begin
      seg_first_tile[s] = -1;
      seg_end_tile[s] = -1;
      seg_errors[s] = '0;
    end
    for (int t = 0; t < tile_count; t++) begin
      segment = tile_segment(t);
      if (seg_first_tile[segment] < 0) seg_first_tile[segment] = t;
      seg_end_tile[segment] = t + 1;
      seg_errors[segment] |= tile_errors(t);
    end
    for (int s = segment_count - 1; s >= 0; s--) begin
      if (seg_first_tile[s] < 0) begin
        seg_first_tile[s] = (s == segment_count - 1) ? tile_count : seg_first_tile[s + 1];
        seg_end_tile[s] = seg_first_tile[s];
      end
    end
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================

  task automatic start_clocks();
    realtime cfg_phase;
    cfg_phase = real'($urandom_range(4999)) / 1000.0;
    fork
      forever #(core_half_ns) core_clk = ~core_clk;
      begin
        #(cfg_phase);
        forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
      end
    join_none
  endtask

  // ===========================================================================
  // DMA driver
  // ===========================================================================

  int  credits;
  int  beat_ptr;
  int  beat_limit;
  int  dma_gap_percent;
  bit  dma_junk_idle;
  bit  dma_junk_reset;
  int  last_eot_edge;
  int  beats_sent;
  int  credit_pulses;
  int  last_credit_cyc;

  function automatic void dma_idle();
    dma_valid = 1'b0;
    if (dma_junk_idle) begin
      dma_sot = 1'($urandom);
      dma_eot = 1'($urandom);
      dma_last = 1'($urandom);
      for (int i = 0; i < 8; i++) dma_data[32 * i +: 32] = $urandom;
    end else begin
      dma_sot = 1'b0;
      dma_eot = 1'b0;
      dma_last = 1'b0;
    end
  endfunction

  bit debug;

  // ===========================================================================
  // Credit scoreboard
  // ===========================================================================

  // Credits are returned in beat order, so past the 128 initial credits the
  // n-th credit since a core reset belongs to the n-th beat. Latencies count
  // edges from the beat's own edge to the edge that samples its credit.
  int          beat_cycles [$];
  int          reset_pulses;
  bit          previous_bypass;
  int          previous_credit_cyc;
  int          cfg_low_cyc;
  int          credit_matches;
  int          bypass_follows;

  function automatic void credit_reset();
    beat_cycles.delete();
    reset_pulses = 0;
    previous_bypass = 1'b0;
  endfunction

  function automatic void credit_match();
    int  latency;
    bit  withheld;
    reset_pulses++;
    if (reset_pulses <= CREDITS) return;
    if (beat_cycles.size() == 0) begin
      fail("credit returned with no beat outstanding");
      return;
    end
    latency = int'(cyc) - beat_cycles.pop_front();
    if (latency < CREDIT_BYPASS)
      fail($sformatf("credit sampled %0d edges after its beat, before the beat could leave the FIFO", latency));

    // Credits are withheld from a few cycles after cfg_rst_n falls, so a pulse
    // near the earlier credit leaves the bound unchecked
    withheld = cfg_low_cyc + CFG_RESET_REACH >= previous_credit_cyc;
    if (previous_bypass && !withheld) begin
      if (latency > CREDIT_FOLLOW)
        fail($sformatf("credit sampled %0d edges after a beat that follows a bypassed beat, limit %0d", latency,
                       CREDIT_FOLLOW));
      bypass_follows++;
    end
    previous_bypass = (latency == CREDIT_BYPASS);
    previous_credit_cyc = int'(cyc);
    credit_matches++;
  endfunction

  function automatic void dma_step();
    logic [7:0] flags;
    if (dma_credit === 1'b1) begin
      credits++;
      credit_pulses++;
      last_credit_cyc = cyc;
      if (credits > CREDITS) fail($sformatf("%0d credits outstanding, more than %0d", credits, CREDITS));
      credit_match();
    end
    if (beat_ptr < beat_limit && credits > 0 && $urandom_range(99) >= dma_gap_percent) begin
      flags = beat_flags(beat_ptr);
      dma_valid = 1'b1;
      dma_sot = flags[FLAG_SOT];
      dma_eot = flags[FLAG_EOT];
      dma_last = flags[FLAG_LAST];
      dma_data = beat_mem[beat_ptr][255:0];
      if (flags[FLAG_EOT]) last_eot_edge = cyc + 1;
      beat_record();
      beat_cycles.push_back(int'(cyc));
      credits--;
      if (debug) $display("%0d beat %0d flags %h credits %0d", cyc, beat_ptr, flags, credits);
      beat_ptr++;
      beats_sent++;
      progress_cyc = cyc;
    end else begin
      dma_idle();
    end
  endfunction

  // ===========================================================================
  // Sequencer and read port
  // ===========================================================================

  typedef enum int {READY_ALWAYS, READY_DELAYED, READY_BLOCKED} ready_mode_t;
  typedef enum int {PLAN_WRITTEN, PLAN_WORKLOAD, PLAN_ALL} plan_mode_t;

  ready_mode_t ready_mode;
  plan_mode_t  plan_mode;
  int          ready_delay_max;
  int          read_gap_percent;
  int          release_delay_max;
  int          unowned_read_percent;
  bit          shuffle_reads;
  bit          isolated_reads;
  bit          seq_hold;
  bit          seq_junk;
  bit          test_mode_reads;
  int          workload_skip;

  bit          owned          [2];
  bit          fill_pending   [2];
  int          ready_wait     [2];
  bit          fill_ready_drv [2];
  bit          release_drv    [2];
  bit          fill_seen      [2];
  bit          job_valid      [2];
  int          job_first      [2];
  int          job_end        [2];
  int          job_order      [2];
  int          release_wait   [2];
  int          plan           [2][$];
  int          order_count;

  int          handover_ptr;
  int          done_ptr;
  int          handovers;
  int          handovers_since_reset;
  int          rise_cyc       [$];
  int          rise_eot_edge  [$];
  int          ingress_max;
  int          ingress_queued_max;

  logic [511:0] shadow [2][WORDS_PER_HALF];
  bit           known  [2][WORDS_PER_HALF];

  typedef struct {
    int unsigned  due;
    logic [511:0] value;
    bit           valid;
  } read_t;

  read_t        read_pipe [$];
  logic [511:0] rd_model;
  bit           rd_model_valid;
  int           reads_issued;
  int           read_checks;
  bit           probe_active;
  int unsigned  probe_cyc;
  logic [511:0] probe_old;
  int           read_latency_max;

  function automatic void forget_buffer();
    for (int h = 0; h < 2; h++)
      for (int w = 0; w < WORDS_PER_HALF; w++)
        known[h][w] = 1'b0;
  endfunction

  function automatic void sequencer_reset();
    for (int h = 0; h < 2; h++) begin
      owned[h] = 1'b0;
      fill_pending[h] = 1'b0;
      fill_seen[h] = 1'b0;
      fill_ready_drv[h] = 1'b0;
      release_drv[h] = 1'b0;
      job_valid[h] = 1'b0;
      ready_wait[h] = -1;
      release_wait[h] = -1;
      plan[h].delete();
    end
    read_pipe.delete();
    probe_active = 1'b0;
  endfunction

  function automatic void build_plan(input int h);
    int count;
    int extra;
    int word;
    int swap;
    int index;
    plan[h].delete();
    count = (job_end[h] - job_first[h]) * WORDS_PER_TILE;
    case (plan_mode)
      PLAN_WORKLOAD: begin
        for (int w = 0; w < WORDS_PER_HALF; w++)
          if (w % WORDS_PER_TILE != workload_skip % WORDS_PER_TILE) plan[h].push_back(w);
        workload_skip++;
      end
      PLAN_ALL: begin
        for (int w = 0; w < WORDS_PER_HALF; w++) plan[h].push_back(w);
      end
      default: begin
        for (int w = 0; w < count; w++) plan[h].push_back(w);
        extra = 0;
        for (int tries = 0; tries < 64 && extra < 8 && count < WORDS_PER_HALF; tries++) begin
          word = count + $urandom_range(WORDS_PER_HALF - count - 1);
          if (known[h][word]) begin
            plan[h].push_back(word);
            extra++;
          end
        end
      end
    endcase
    if (shuffle_reads) begin
      for (int i = plan[h].size() - 1; i > 0; i--) begin
        index = $urandom_range(i);
        swap = plan[h][i];
        plan[h][i] = plan[h][index];
        plan[h][index] = swap;
      end
    end
  endfunction

  function automatic void handover_begin(input int h);
    int first;
    int last;
    first = handover_ptr;
    last = first;
    if (first >= tile_count) begin
      fail($sformatf("seq_fill_valid[%0d] rose with no handover expected", h));
      return;
    end
    while (last < tile_count && !tile_handover(last)) last++;
    if (last >= tile_count) begin
      fail($sformatf("seq_fill_valid[%0d] rose before the expected set end", h));
      return;
    end
    if (tile_half(first) != h)
      fail($sformatf("seq_fill_valid[%0d] rose, expected half %0d (tile %0d)", h, tile_half(first), first));
    if (tile_closing(last) >= beat_ptr)
      fail($sformatf("half %0d handed over before beat %0d was sent", h, tile_closing(last)));
    for (int t = first; t <= last; t++)
      for (int w = 0; w < WORDS_PER_TILE; w++) begin
        shadow[h][tile_slot(t) * WORDS_PER_TILE + w] = tile_word(t, w);
        known[h][tile_slot(t) * WORDS_PER_TILE + w] = 1'b1;
      end
    handover_ptr = last + 1;
    job_first[h] = first;
    job_end[h] = last + 1;
    job_order[h] = order_count++;
    job_valid[h] = 1'b1;
    handovers++;
    handovers_since_reset++;
    rise_cyc.push_back(cyc);
    rise_eot_edge.push_back(last_eot_edge);
    progress_cyc = cyc;
  endfunction

  function automatic void sequencer_observe();
    bit fill_done [2];
    bit release_done [2];
    for (int h = 0; h < 2; h++) begin
      fill_done[h] = fill_seen[h] && fill_ready_drv[h];
      release_done[h] = owned[h] && release_drv[h];
    end
    for (int h = 0; h < 2; h++) begin
      if (fill_done[h]) begin
        owned[h] = 1'b1;
        release_drv[h] = 1'b0;
        fill_pending[h] = 1'b0;
        ready_wait[h] = -1;
        if (!job_valid[h]) fail($sformatf("fill handshake on half %0d without a job", h));
        build_plan(h);
      end
      if (release_done[h]) begin
        if (plan[h].size() > 0) fail($sformatf("half %0d released with %0d words unread", h, plan[h].size()));
        owned[h] = 1'b0;
        release_drv[h] = 1'b0;
        release_wait[h] = -1;
        if (job_valid[h]) done_ptr = job_end[h];
        job_valid[h] = 1'b0;
        progress_cyc = cyc;
      end
    end

    for (int h = 0; h < 2; h++) begin
      if (seq_release_ready[h] !== owned[h])
        fail($sformatf("seq_release_ready[%0d] is %b while the sequencer owns it: %b", h, seq_release_ready[h], owned[h]));
      if (seq_fill_valid[h] === 1'b1 && owned[h])
        fail($sformatf("seq_fill_valid[%0d] high for a half the sequencer owns", h));
      if (fill_seen[h] && !fill_done[h] && seq_fill_valid[h] !== 1'b1)
        fail($sformatf("seq_fill_valid[%0d] dropped without a handshake", h));
      if (seq_fill_valid[h] === 1'b1 && !fill_seen[h]) begin
        handover_begin(h);
        fill_pending[h] = 1'b1;
        ready_wait[h] = (ready_mode == READY_DELAYED) ? $urandom_range(ready_delay_max) : 0;
      end
      fill_seen[h] = (seq_fill_valid[h] === 1'b1);
    end
  endfunction

  function automatic void read_check();
    bit arrived;
    arrived = 1'b0;
    while (read_pipe.size() > 0 && read_pipe[0].due == cyc) begin
      rd_model = read_pipe[0].value;
      rd_model_valid = read_pipe[0].valid;
      arrived = 1'b1;
      void'(read_pipe.pop_front());
    end
    // Test mode opens the read register's clock gate, so rd_data holds a read for one cycle only
    if (rd_model_valid && (!test_mode || (test_mode_reads && arrived))) begin
      if (rd_data !== rd_model)
        fail($sformatf("rd_data %h, expected %h", rd_data, rd_model));
      read_checks++;
    end
    if (probe_active && rd_data !== probe_old) begin
      if (int'(cyc - probe_cyc) > read_latency_max) read_latency_max = int'(cyc - probe_cyc);
      probe_active = 1'b0;
    end
    if (probe_active && cyc - probe_cyc > 8) fail("read data never arrived");
  endfunction

  function automatic void issue_read(input int h, input int word);
    read_t entry;
    rd_en = 1'b1;
    rd_addr = {h[0], word[7:0]};
    entry.due = cyc + READ_LATENCY;
    entry.valid = 1'b1;
    if (owned[h]) begin
      entry.value = shadow[h][word];
      entry.valid = known[h][word];
    end else begin
      entry.value = '0;
    end
    if (isolated_reads && entry.valid && read_pipe.size() == 0 && !probe_active &&
        rd_model_valid && entry.value !== rd_model) begin
      probe_active = 1'b1;
      probe_cyc = cyc;
      probe_old = rd_model;
    end
    if (debug) $display("%0d read half %0d word %0d owned %0b known %0b", cyc, h, word, owned[h], entry.valid);
    read_pipe.push_back(entry);
    reads_issued++;
  endfunction

  function automatic int oldest_job();
    int best;
    best = -1;
    for (int h = 0; h < 2; h++)
      if (owned[h] && job_valid[h] && !release_drv[h] && (best < 0 || job_order[h] < job_order[best])) best = h;
    return best;
  endfunction

  function automatic void sequencer_drive();
    int  h;
    int  other;
    bit  read_done;
    read_done = 1'b0;
    rd_en = 1'b0;
    rd_addr = 9'($urandom);

    // Fill handshakes
    for (int i = 0; i < 2; i++) begin
      fill_ready_drv[i] = 1'b0;
      if (ready_mode == READY_ALWAYS) fill_ready_drv[i] = 1'b1;
      else if (ready_mode == READY_DELAYED) begin
        if (fill_pending[i]) begin
          if (ready_wait[i] > 0) ready_wait[i]--;
          else fill_ready_drv[i] = 1'b1;
        end else if (seq_junk) fill_ready_drv[i] = 1'($urandom);
      end
    end

    // Reads and release of the oldest owned half
    h = oldest_job();
    if (h >= 0 && !seq_hold) begin
      if (plan[h].size() > 0) begin
        if ($urandom_range(99) >= read_gap_percent && !(isolated_reads && read_pipe.size() > 0)) begin
          issue_read(h, plan[h].pop_front());
          read_done = 1'b1;
        end
      end
      if (plan[h].size() == 0) begin
        if (release_wait[h] < 0) release_wait[h] = (release_delay_max > 0) ? $urandom_range(release_delay_max) : 0;
        if (release_wait[h] == 0) release_drv[h] = 1'b1;
        else release_wait[h]--;
      end
    end

    // Read port and handshakes in the first cycle after a core reset ends
    if (core_high_cycles == 1) begin
      issue_read($urandom_range(1), $urandom_range(WORDS_PER_HALF - 1));
      read_done = 1'b1;
      for (int i = 0; i < 2; i++) begin
        fill_ready_drv[i] = 1'b1;
        release_drv[i] = 1'b1;
      end
    end

    // Reads of a half the sequencer does not own
    if (!read_done && unowned_read_percent > 0 && $urandom_range(99) < unowned_read_percent &&
        !(isolated_reads && read_pipe.size() > 0)) begin
      other = $urandom_range(1);
      issue_read(other, $urandom_range(WORDS_PER_HALF - 1));
    end

    // Releases that must have no effect
    for (int i = 0; i < 2; i++) begin
      if (!owned[i] && seq_junk) release_drv[i] = 1'($urandom);
      else if (!owned[i] && core_high_cycles != 1) release_drv[i] = 1'b0;
      seq_fill_ready[i] = fill_ready_drv[i];
      seq_release_valid[i] = release_drv[i];
    end
  endfunction

  // ===========================================================================
  // Core-domain step, once per core_clk falling edge
  // ===========================================================================

  int core_low_cycles;
  int core_high_cycles;

  function automatic void check_known(input string where);
    if ($isunknown({dma_credit, seq_fill_valid, seq_release_ready, scan_out}))
      fail({"core output unknown ", where});
    if (!test_mode && $isunknown(rd_data)) fail({"rd_data unknown ", where});
    if ($isunknown({ctrl_ack, ctrl_rdata})) fail({"control port output unknown ", where});
  endfunction

  function automatic void core_step();
    cyc++;
    if (!armed) return;
    if (scan_out !== 16'h0000) fail("scan_out not tied low");
    owner_record();
    if (cfg_rst_n !== 1'b1) cfg_low_cyc = int'(cyc);

    // Core reset
    if (core_rst_n !== 1'b1) begin
      if (core_low_cycles == 0) begin
        credits = 0;
        credit_reset();
        handovers_since_reset = 0;
        sequencer_reset();
        forget_buffer();
        rd_model_valid = 1'b0;
      end
      core_low_cycles++;
      core_high_cycles = 0;
      if (core_low_cycles > CORE_SETTLE) begin
        if (dma_credit !== 1'b0) fail("dma_credit pulse while the core is in reset");
        if (seq_fill_valid !== 2'b00) fail("seq_fill_valid high while the core is in reset");
        if (seq_release_ready !== 2'b00) fail("seq_release_ready high while the core is in reset");
        if (rd_data !== '0) fail("rd_data not zero while the core is in reset");
      end
      if (dma_junk_reset && core_low_cycles > CORE_SETTLE) begin
        dma_valid = 1'($urandom);
        dma_sot = 1'($urandom);
        dma_eot = 1'($urandom);
        dma_last = 1'($urandom);
        for (int i = 0; i < 8; i++) dma_data[32 * i +: 32] = $urandom;
        rd_en = 1'($urandom);
        rd_addr = 9'($urandom);
        seq_fill_ready = 2'($urandom);
        seq_release_valid = 2'($urandom);
      end else begin
        dma_valid = 1'b0;
        rd_en = 1'b0;
        seq_fill_ready = 2'b00;
        seq_release_valid = 2'b00;
      end
      return;
    end
    if (core_low_cycles > 0) begin
      check_known("after core reset");
      rd_model = '0;
      rd_model_valid = 1'b1;
    end
    core_low_cycles = 0;
    core_high_cycles++;

    sequencer_observe();
    read_check();
    dma_step();
    sequencer_drive();
    if (!finished && cyc - progress_cyc > HANG_CYCLES) fail("no progress, hang");
  endfunction

  always @(negedge core_clk) core_step();

  // ===========================================================================
  // Control port requester, once per cfg_clk falling edge
  // ===========================================================================

  typedef struct {
    bit          we;
    logic [11:0] addr;
    logic [31:0] wdata;
    bit          hold;
    int          id;
  } ctrl_request_t;

  typedef enum int {CTRL_IDLE, CTRL_WAIT, CTRL_HOLD} ctrl_state_t;

  ctrl_request_t ctrl_queue [$];
  ctrl_request_t ctrl_current;
  ctrl_state_t   ctrl_state;
  int            ctrl_next_id;
  int            ctrl_done_id;
  logic [31:0]   ctrl_result_data    [int];
  bit            ctrl_result_aborted [int];
  bit            first_access;
  logic [11:0]   first_access_addr;
  int            first_access_id;
  bit            core_rst_seen;
  int            ctrl_wait_cycles;
  bit            ctrl_saw_reset;
  int            ctrl_ack_max;
  bit            ctrl_junk_reset;
  int            cfg_low_cycles;
  bit            ctrl_ack_previous;
  int            core_low_cfg_cycles;
  int            ctrl_write_latency;
  bit            ctrl_after_reset;
  realtime       reset_rise_ns;
  int            reset_ack_cycles;

  always @(posedge cfg_rst_n or posedge core_rst_n) reset_rise_ns = $realtime;

  function automatic void ctrl_drive_idle();
    ctrl_req = 1'b0;
    ctrl_we = 1'($urandom);
    ctrl_addr = 12'($urandom);
    ctrl_wdata = $urandom;
  endfunction

  function automatic void ctrl_finish(input bit aborted, input logic [31:0] data);
    ctrl_result_data[ctrl_current.id] = data;
    ctrl_result_aborted[ctrl_current.id] = aborted;
    ctrl_done_id = ctrl_current.id;
  endfunction

  function automatic void ctrl_start();
    if (ctrl_queue.size() == 0) begin
      ctrl_drive_idle();
      ctrl_state = CTRL_IDLE;
      return;
    end
    ctrl_current = ctrl_queue.pop_front();
    ctrl_req = 1'b1;
    ctrl_we = ctrl_current.we;
    ctrl_addr = ctrl_current.addr;
    ctrl_wdata = ctrl_current.wdata;
    ctrl_state = CTRL_WAIT;
    ctrl_wait_cycles = 0;
    ctrl_saw_reset = (core_rst_n !== 1'b1);
    ctrl_after_reset = $realtime - reset_rise_ns < RESET_ACK_MAX * 2.0 * CFG_HALF_NS;
  endfunction

  function automatic void cfg_step();
    bit is_ctrl_write;
    cfg_cyc++;
    if (!armed) return;
    if (core_rst_n !== 1'b1) core_low_cfg_cycles++;
    else core_low_cfg_cycles = 0;

    // Requester in reset with its domain
    if (cfg_rst_n !== 1'b1) begin
      cfg_low_cycles++;
      ctrl_ack_previous = 1'b0;
      if (ctrl_state != CTRL_IDLE) ctrl_finish(1'b1, 32'h0);
      ctrl_state = CTRL_IDLE;
      while (ctrl_queue.size() > 0) begin
        ctrl_current = ctrl_queue.pop_front();
        ctrl_finish(1'b1, 32'h0);
      end
      if (cfg_low_cycles > CFG_SETTLE) begin
        if (ctrl_ack !== 1'b0) fail("ctrl_ack while cfg_clk logic is in reset");
        if (ctrl_rdata !== 32'h0) fail("ctrl_rdata not zero while cfg_clk logic is in reset");
      end
      if (ctrl_junk_reset && cfg_low_cycles > 1) begin
        ctrl_req = 1'b1;
        ctrl_we = 1'b1;
        ctrl_addr = ($urandom_range(1)) ? ADDR_CTRL : ADDR_ERROR;
        ctrl_wdata = (ctrl_addr == ADDR_CTRL) ? 32'h0 : 32'hFFFF_FFFF;
      end else begin
        ctrl_drive_idle();
      end
      return;
    end
    if (cfg_low_cycles > 0) check_known("after cfg reset");

    // Register read in the first cycle after a reset ends
    if ((cfg_low_cycles > 0 || (core_rst_seen && core_rst_n === 1'b1)) && first_access && ctrl_state == CTRL_IDLE) begin
      ctrl_request_t request;
      request.we = 1'b0;
      request.addr = first_access_addr;
      request.wdata = 32'h0;
      request.hold = 1'($urandom);
      request.id = ++ctrl_next_id;
      first_access_id = request.id;
      ctrl_queue.push_front(request);
    end
    cfg_low_cycles = 0;
    core_rst_seen = (core_rst_n !== 1'b1);

    // Acknowledge checks
    if (ctrl_ack !== 1'b1 && ctrl_rdata !== 32'h0) fail("ctrl_rdata not zero without ctrl_ack");
    if (ctrl_ack === 1'b1 && ctrl_state != CTRL_WAIT) fail("ctrl_ack without an outstanding request");
    if (ctrl_ack === 1'b1 && core_low_cfg_cycles > CFG_SETTLE) fail("ctrl_ack while the core is in reset");
    if (ctrl_ack !== 1'b0 && ctrl_ack !== 1'b1) fail("ctrl_ack unknown");
    if (ctrl_ack === 1'b1 && ctrl_ack_previous) fail("ctrl_ack high for more than one cycle");
    ctrl_ack_previous = (ctrl_ack === 1'b1);

    case (ctrl_state)
      CTRL_WAIT: begin
        ctrl_wait_cycles++;
        if (core_rst_n !== 1'b1) ctrl_saw_reset = 1'b1;
        if (ctrl_ack === 1'b1) begin
          is_ctrl_write = ctrl_current.we && ctrl_current.addr[11:2] == ADDR_CTRL[11:2];
          if (ctrl_after_reset)
            reset_ack_cycles = int'($ceil(($realtime - CFG_HALF_NS - reset_rise_ns) / (2.0 * CFG_HALF_NS)));
          if (!ctrl_saw_reset) begin
            if (is_ctrl_write) begin
              if (ctrl_wait_cycles > CTRL_ACK_MAX) fail($sformatf("CTRL write acknowledged after %0d cycles", ctrl_wait_cycles));
              if (ctrl_wait_cycles < CTRL_ACK_MIN) fail($sformatf("CTRL write acknowledged after %0d cycles, before a round trip", ctrl_wait_cycles));
              if (ctrl_wait_cycles > ctrl_write_latency) ctrl_write_latency = ctrl_wait_cycles;
            end else if (ctrl_after_reset) begin
              // After a reset the port samples a request only once a snapshot
              // taken after the reset has arrived, so it is timed from the rise
              if (ctrl_wait_cycles > READ_ACK_MAX && reset_ack_cycles > RESET_ACK_MAX)
                fail($sformatf("register access acknowledged %0d cycles after a reset pin rose, limit %0d",
                               reset_ack_cycles, RESET_ACK_MAX));
            end else begin
              if (ctrl_wait_cycles > READ_ACK_MAX) fail($sformatf("register access acknowledged after %0d cycles", ctrl_wait_cycles));
              if (ctrl_wait_cycles > ctrl_ack_max) ctrl_ack_max = ctrl_wait_cycles;
            end
          end
          if (!ctrl_current.we && ctrl_current.addr[11:2] == ADDR_STATUS[11:2] && !ctrl_saw_reset)
            snapshot_check(ctrl_rdata[2:0]);
          ctrl_finish(1'b0, ctrl_rdata);
          status_poll_queue();
          if (ctrl_current.hold) ctrl_state = CTRL_HOLD;
          else ctrl_start();
        end else if (!ctrl_saw_reset && ctrl_wait_cycles > 4 * CTRL_ACK_MAX) begin
          fail($sformatf("no ctrl_ack for the request to %h", ctrl_current.addr));
        end
      end
      CTRL_HOLD: ctrl_start();
      default: begin
        status_poll_queue();
        ctrl_start();
      end
    endcase
  endfunction

  always @(negedge cfg_clk) cfg_step();

  // ===========================================================================
  // Status snapshot timing
  // ===========================================================================

  // The status registers load a snapshot on the synchronized request edge,
  // two or three cfg_clk edges after the core took it, so a read acknowledged
  // on edge A shows the core of a time before A - 2 cfg_clk periods, and of
  // at most 16 periods before A. Once idle, the core stays idle until a beat
  // is sampled, so an idle snapshot opens an interval that the next beat ends.
  realtime     owner_since [$];
  logic [1:0]  owner_value [$];
  realtime     reset_low_ns;
  realtime     beat_ns;
  realtime     idle_from;
  realtime     idle_until;
  bit          idle_known;
  bit          idle_open;
  bit          status_poll;
  int          snapshot_checks;

  function automatic void beat_record();
    beat_ns = $realtime + core_half_ns;
    if (idle_open) idle_until = beat_ns;
    idle_open = 1'b0;
  endfunction

  function automatic void idle_check(input bit seen, input realtime acked);
    realtime newest;
    realtime oldest;
    newest = acked - SNAPSHOT_MIN_CFG * 2.0 * CFG_HALF_NS;
    oldest = acked - SNAPSHOT_MAX_CFG * 2.0 * CFG_HALF_NS;
    if (!seen && idle_known && oldest >= idle_from && (idle_open || newest <= idle_until))
      fail("STATUS idle 0 while the core was idle from 2 to 16 cfg_clk cycles before the acknowledge");
    if (seen && !idle_open && beat_ns < oldest) begin
      idle_known = 1'b1;
      idle_open = 1'b1;
      idle_from = newest;
    end
  endfunction

  function automatic void owner_record();
    realtime edge_ns;
    edge_ns = $realtime - core_half_ns;
    if (core_rst_n !== 1'b1 || cfg_rst_n !== 1'b1) begin
      reset_low_ns = $realtime;
      idle_known = 1'b0;
      idle_open = 1'b0;
    end
    if (owner_value.size() == 0 || seq_release_ready !== owner_value[$]) begin
      owner_since.push_back(edge_ns);
      owner_value.push_back(seq_release_ready);
    end
    while (owner_since.size() > 1 && owner_since[1] < $realtime - HISTORY_NS) begin
      void'(owner_since.pop_front());
      void'(owner_value.pop_front());
    end
  endfunction

  function automatic void snapshot_check(input logic [2:0] seen);
    realtime acked;
    realtime ended;
    bit      found;
    acked = $realtime - CFG_HALF_NS;
    if (acked - reset_low_ns < SNAPSHOT_SETTLE) begin
      idle_known = 1'b0;
      idle_open = 1'b0;
      return;
    end
    idle_check(seen[2], acked);
    found = 1'b0;
    for (int i = 0; i < owner_since.size(); i++) begin
      ended = (i + 1 < owner_since.size()) ? owner_since[i + 1] : $realtime;
      if (owner_value[i] === seen[1:0] && owner_since[i] < acked - SNAPSHOT_MIN_CFG * 2.0 * CFG_HALF_NS &&
          ended > acked - SNAPSHOT_MAX_CFG * 2.0 * CFG_HALF_NS)
        found = 1'b1;
    end
    if (!found)
      fail($sformatf("STATUS owners %b were not the state 2 to 16 cfg_clk cycles before the acknowledge", seen[1:0]));
    snapshot_checks++;
  endfunction

  function automatic void status_poll_queue();
    ctrl_request_t request;
    if (!status_poll || ctrl_queue.size() != 0) return;
    request.we = 1'b0;
    request.addr = ADDR_STATUS;
    request.wdata = 32'h0;
    request.hold = 1'b0;
    request.id = ++ctrl_next_id;
    ctrl_queue.push_back(request);
  endfunction

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit aborted);
    ctrl_request_t request;
    request.we = we;
    request.addr = addr;
    request.wdata = wdata;
    request.hold = 1'($urandom);
    request.id = ++ctrl_next_id;
    ctrl_queue.push_back(request);
    wait (ctrl_done_id >= request.id);
    rdata = ctrl_result_data[request.id];
    aborted = ctrl_result_aborted[request.id];
  endtask

  // Several requests queued together, so that they go back to back
  task automatic reg_burst(input int count);
    ctrl_request_t request;
    int            ids [$];
    int            kinds [$];
    for (int i = 0; i < count; i++) begin
      request.id = ++ctrl_next_id;
      request.hold = 1'($urandom);
      request.wdata = 32'h0;
      kinds.push_back($urandom_range(5));
      case (kinds[i])
        0: begin request.we = 1'b0; request.addr = ADDR_ID; end
        1: begin request.we = 1'b0; request.addr = ADDR_STATUS; end
        2: begin request.we = 1'b0; request.addr = ADDR_TILES; end
        3: begin request.we = 1'b0; request.addr = ADDR_ERROR; end
        4: begin request.we = 1'b0; request.addr = ADDR_CTRL; end
        default: begin request.we = 1'b1; request.addr = ADDR_CTRL; request.wdata = 32'($urandom_range(2) != 0); end
      endcase
      ids.push_back(request.id);
      ctrl_queue.push_back(request);
    end
    wait (ctrl_done_id >= ids[count - 1]);
    foreach (ids[i]) begin
      if (ctrl_result_aborted[ids[i]]) fail("request aborted without a reset");
      case (kinds[i])
        0: if (ctrl_result_data[ids[i]] !== ID_VALUE) fail("ID in a burst");
        1: if (ctrl_result_data[ids[i]][31:4] !== '0) fail("STATUS reserved bits in a burst");
        3: if (ctrl_result_data[ids[i]] !== 32'h0) fail("ERROR in a burst");
        4: if (ctrl_result_data[ids[i]][31:1] !== '0) fail("CTRL reserved bits in a burst");
        default: ;
      endcase
    end
  endtask

  task automatic check_first_access(input string what);
    wait (first_access_id != 0 && ctrl_done_id >= first_access_id);
    if (ctrl_result_aborted[first_access_id]) fail({what, ": first access aborted"});
    if (ctrl_result_data[first_access_id] !== 32'h1) fail({what, ": CTRL in the first access after reset"});
    first_access_id = 0;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit aborted;
    reg_access(1'b0, addr, 32'h0, data, aborted);
    if (aborted) fail($sformatf("read of %h aborted", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          aborted;
    reg_access(1'b1, addr, data, unused, aborted);
    if (aborted) fail($sformatf("write of %h aborted", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  task automatic reg_poll(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                          input int tries, input string what);
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      reg_read(addr, data);
      if ((data & mask) === expected) return;
      cfg_wait(2);
    end
    fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, expected, mask));
  endtask

  // ===========================================================================
  // Program helpers
  // ===========================================================================

  int tiles_base;
  int released_segment;

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic cfg_wait(input int cycles);
    repeat (cycles) @(negedge cfg_clk);
  endtask

  task automatic release_through(input int segment);
    if (segment >= segment_count) fail("release past the last segment");
    released_segment = segment;
    beat_limit = seg_end_beat[segment];
  endtask

  task automatic wait_sent();
    wait (beat_ptr == beat_limit);
  endtask

  task automatic wait_checked(input int segment);
    wait (beat_ptr >= seg_end_beat[segment] && done_ptr >= seg_end_tile[segment]);
  endtask

  task automatic wait_idle(input string what);
    wait_checked(released_segment);
    reg_poll(ADDR_STATUS, 32'hFFFF_FFFF, STATUS_QUIET, 64, {what, ": STATUS idle"});
  endtask

  task automatic expect_tiles(input string what);
    reg_poll(ADDR_TILES, 32'hFFFF_FFFF, 32'(seg_end_tile[released_segment] - tiles_base), 32, {what, ": TILES"});
  endtask

  // Repoint the stream at a segment that follows a core reset
  task automatic restart_at(input int segment);
    if (!seg_restart[segment]) fail($sformatf("segment %0d does not follow a reset", segment));
    beat_ptr = seg_first_beat[segment];
    beat_limit = beat_ptr;
    handover_ptr = seg_first_tile[segment];
    done_ptr = seg_first_tile[segment];
    tiles_base = seg_first_tile[segment];
    released_segment = segment - 1;
  endtask

  // The stream restarts at the given segment, released before the reset ends
  task automatic core_reset_pulse(input realtime length, input int segment);
    core_rst_n = 1'b0;
    #(length / 2.0);
    restart_at(segment);
    release_through(segment);
    #(length / 2.0);
    core_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(input realtime length, input int segment);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(length / 2.0);
    restart_at(segment);
    release_through(segment);
    #(length / 2.0);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input realtime length);
    cfg_rst_n = 1'b0;
    #(length);
    cfg_rst_n = 1'b1;
  endtask

  // The stream restarts at the given segment, which is released later
  task automatic core_reset_restart(input realtime length, input int segment);
    core_rst_n = 1'b0;
    #(length / 2.0);
    restart_at(segment);
    #(length / 2.0);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_credits(input int count);
    wait (credits >= count);
  endtask

  // Every credit is back once the block is idle and the initial credits are out
  task automatic expect_all_credits(input string what);
    for (int i = 0; i < 2 * CREDITS && credits != CREDITS; i++) @(negedge core_clk);
    if (credits != CREDITS)
      fail($sformatf("%s: DMA holds %0d credits, expected %0d (sent %0d, pulses %0d)", what, credits, CREDITS,
                     beats_sent, credit_pulses));
  endtask

  task automatic quiet_checks(input string what);
    reg_expect(ADDR_ID, ID_VALUE, {what, ": ID"});
    wait_idle(what);
    expect_tiles(what);
    expect_all_credits(what);
  endtask

  task automatic pass();
    core_wait(8);
    if (finished) return;
    if (read_checks == 0 && !test_mode) fail("no read data was checked");
    finished = 1;
    $display("reads %0d, handovers %0d, beats %0d, credits returned %0d, snapshots checked %0d", reads_issued, handovers,
             beats_sent, credit_pulses, snapshot_checks);
    $display("credits matched to beats %0d, after a bypass %0d", credit_matches, bypass_follows);
    $display("BENCH PASS");
    $finish;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic initial_reset();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    armed = 1'b1;
    #(RESET_MIN_NS + 10.0);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_credits(CREDITS);
    reg_poll(ADDR_STATUS, 32'hFFFF_FFFF, STATUS_QUIET, 32, "after reset: STATUS");
  endtask

  // Sustained workload and fill rate
  task automatic run_workload();
    int          interval;
    int          fill_max;
    logic [31:0] data;
    logic [31:0] previous;
    ready_mode = READY_ALWAYS;
    plan_mode = PLAN_WORKLOAD;
    dma_junk_idle = 1'b0;
    initial_reset();
    status_poll = 1'b1;
    release_through(0);
    previous = 0;
    while (done_ptr < tile_count) begin
      cfg_wait(100);
      reg_read(ADDR_TILES, data);
      if (data < previous || data > 32'(tile_count)) fail($sformatf("TILES %0d out of order", data));
      previous = data;
    end
    fill_max = 0;
    for (int k = 3; k < rise_cyc.size(); k++) begin
      interval = rise_cyc[k] - rise_cyc[k - 1];
      if (interval > fill_max) fill_max = interval;
    end
    if (rise_cyc.size() < 8) fail("too few halves for a steady state");
    status_poll = 1'b0;
    $display("FIGURE half_fill_cycles %0d", fill_max);
    if (fill_max > HALF_FILL_LIMIT) fail($sformatf("half filled in %0d cycles, limit %0d", fill_max, HALF_FILL_LIMIT));
    quiet_checks("workload");
    pass();
  endtask

  // Read latency and ingress latency with the FIFO empty
  task automatic run_latency();
    int latency;
    int queued;
    int tail;
    isolated_reads = 1'b1;
    unowned_read_percent = 40;
    ready_mode = READY_DELAYED;
    ready_delay_max = 3;
    release_delay_max = 4;
    initial_reset();
    for (int s = 0; s + 3 < segment_count; s += 2) begin
      release_through(s);
      wait_sent();
      core_wait(48);
      if (handovers != s / 2) fail("half handed over before its last beat");
      release_through(s + 1);
      wait (handovers == s / 2 + 1);
      // The last beat's blocks issue LANES a cycle, so the last of them waits
      // queued behind the others; the bound covers the block's own pipeline.
      tail = 0;
      for (int t = 0; t < tile_count; t++) if (tile_segment(t) == s + 1) tail = tile_tail(t);
      if (tail == 0) fail($sformatf("no tile closes in segment %0d", s + 1));
      queued = (tail + LANES - 1) / LANES - 1;
      latency = rise_cyc[s / 2] - rise_eot_edge[s / 2];
      $display("ingress latency %0d cycles, %0d blocks in the last beat, %0d cycles queued", latency, tail, queued);
      if (latency > ingress_queued_max) ingress_queued_max = latency;
      latency -= queued;
      if (latency > ingress_max) ingress_max = latency;
      if (latency > INGRESS_LIMIT) fail($sformatf("ingress latency %0d cycles, limit %0d", latency, INGRESS_LIMIT));
      if (latency != INGRESS_EDGES) fail($sformatf("ingress latency %0d cycles, the pipeline has %0d edges", latency, INGRESS_EDGES));
      wait_checked(s + 1);
    end

    // Window running dry between beats, then decode stalls with the FIFO near empty
    dma_gap_percent = 70;
    release_through(segment_count - 2);
    wait_checked(segment_count - 2);
    dma_gap_percent = 65;
    void'($value$plusargs("gap=%d", dma_gap_percent));
    release_through(segment_count - 1);
    wait_checked(segment_count - 1);
    core_wait(16);
    if (read_latency_max == 0) fail("no read latency measured");
    $display("FIGURE read_latency_cycles %0d", read_latency_max);
    $display("FIGURE ingress_latency_cycles %0d", ingress_max);
    $display("FIGURE ingress_queued_latency_cycles %0d", ingress_queued_max);
    quiet_checks("latency");
    pass();
  endtask

  // Malformed tiles, each followed by a good tile
  task automatic run_errors();
    logic [6:0] expected;
    logic [6:0] accumulated;
    ready_mode = READY_DELAYED;
    ready_delay_max = 6;
    read_gap_percent = 10;
    release_delay_max = 3;
    unowned_read_percent = 5;
    initial_reset();
    status_poll = 1'b1;
    release_through(0);
    wait_checked(0);
    reg_expect(ADDR_ERROR, 32'h0, "after good tiles: ERROR");
    accumulated = '0;
    for (int s = 1; s < segment_count; s++) begin
      dma_gap_percent = 25 * $urandom_range(3);

      // The first beat at any phase of the status snapshot loop
      core_wait($urandom_range(40));
      release_through(s);
      wait_idle($sformatf("segment %0d", s));
      cfg_wait(ERROR_WAIT_CFG);
      expected = accumulated | seg_errors[s];
      reg_expect(ADDR_ERROR, {25'h0, expected}, $sformatf("segment %0d: ERROR", s));
      case (s % 4)
        0: begin
          // Clear nothing, then clear all
          reg_write(ADDR_ERROR, 32'h0);
          reg_expect(ADDR_ERROR, {25'h0, expected}, "ERROR after writing zero");
          reg_write(ADDR_ERROR, {25'h0, expected});
          accumulated = '0;
        end
        1: begin
          // Keep the flags into the next case
          accumulated = expected;
        end
        2: begin
          // Clear bits that are not set, then every bit
          reg_write(ADDR_ERROR, {25'h0, ~expected});
          reg_expect(ADDR_ERROR, {25'h0, expected}, "ERROR after clearing other bits");
          reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
          accumulated = '0;
        end
        default: begin
          // Clear the lowest set bit first
          reg_write(ADDR_ERROR, {25'h0, expected & -expected});
          reg_expect(ADDR_ERROR, {25'h0, expected & (expected - 7'd1)}, "ERROR after a partial clear");
          reg_write(ADDR_ERROR, {25'h0, expected});
          accumulated = '0;
        end
      endcase
      reg_expect(ADDR_ERROR, {25'h0, accumulated}, $sformatf("segment %0d: ERROR after clear", s));
    end
    quiet_checks("errors");
    pass();
  endtask

  // Sets shorter than a half and spanning halves, markers through a full FIFO
  task automatic run_sets();
    ready_mode = READY_BLOCKED;
    plan_mode = PLAN_WRITTEN;
    release_delay_max = 2;
    dma_gap_percent = 5;
    unowned_read_percent = 5;
    initial_reset();
    status_poll = 1'b1;
    release_through(0);
    wait (credits == 0 && beats_sent > CREDITS);
    core_wait(200);
    if (credits != 0) fail("credits returned while both halves are full");
    if (cyc - last_credit_cyc < 150) fail("credit returned while decode is stalled");
    if (handovers != 2) fail($sformatf("%0d handovers before release, expected 2", handovers));
    reg_poll(ADDR_STATUS, STATUS_OWNED | STATUS_IDLE, 32'h0, 8, "blocked: STATUS");
    ready_mode = READY_DELAYED;
    ready_delay_max = 8;
    wait_checked(0);
    status_poll = 1'b0;
    quiet_checks("sets");
    pass();
  endtask

  // Slow sequencer, both halves held, unowned reads, gaps
  task automatic run_backpressure();
    ready_mode = READY_DELAYED;
    ready_delay_max = 20;
    dma_gap_percent = 20;
    read_gap_percent = 25;
    release_delay_max = 10;
    unowned_read_percent = 30;
    shuffle_reads = 1'b1;
    seq_junk = 1'b1;
    seq_hold = 1'b1;
    initial_reset();
    status_poll = 1'b1;
    release_through(0);
    wait (owned[0] && owned[1]);
    wait (credits == 0);
    core_wait(300);
    if (cyc - last_credit_cyc < 250) fail("credit returned while both halves are owned");
    reg_poll(ADDR_STATUS, STATUS_OWNED | STATUS_IDLE, STATUS_OWNED, 8, "both halves owned: STATUS");
    seq_hold = 1'b0;
    wait (owned[0] != owned[1]);
    reg_poll(ADDR_STATUS, STATUS_OWNED, {30'h0, owned[1], owned[0]}, 8, "one half owned: STATUS");
    ready_delay_max = 60;
    release_delay_max = 40;
    core_wait(1500);
    ready_delay_max = 4;
    release_delay_max = 2;
    plan_mode = PLAN_ALL;
    wait_checked(0);
    status_poll = 1'b0;
    quiet_checks("backpressure");
    pass();
  endtask

  // Register map, enable, W1C, back-to-back requests
  task automatic run_ctrl();
    logic [11:0] unmapped [$];
    logic [31:0] data;
    int          handovers_before;
    int          sent;
    ready_mode = READY_DELAYED;
    ready_delay_max = 4;
    release_delay_max = 2;
    unowned_read_percent = 5;
    initial_reset();

    // Reset values and aliases of the low address bits
    for (int a = 0; a < 4; a++) reg_expect(ADDR_ID | 12'(a), ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL reset value");
    reg_expect(ADDR_STATUS | 12'h3, STATUS_QUIET, "STATUS");
    reg_expect(ADDR_ERROR | 12'h1, 32'h0, "ERROR reset value");
    reg_expect(ADDR_TILES | 12'h2, 32'h0, "TILES reset value");

    // Malformed tile to set an error flag
    release_through(0);
    wait_idle("first set");
    cfg_wait(ERROR_WAIT_CFG);
    reg_expect(ADDR_ERROR, {25'h0, seg_errors[0]}, "ERROR after a reserved code");
    if (seg_errors[0] == 0) fail("first segment raises no error");

    // Unmapped addresses read zero and ignore writes
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400,
                 12'h800, 12'hFFC, 12'h804, 12'h40C, 12'h10C, 12'h204, 12'h024, 12'h02C};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], (unmapped[i][3:2] == 2'b01) ? 32'h0 : 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, $sformatf("unmapped %h", unmapped[i]));
    end
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_TILES, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after unmapped writes");
    reg_expect(ADDR_ERROR, {25'h0, seg_errors[0]}, "ERROR after unmapped writes");
    expect_tiles("after writes to TILES");
    reg_poll(ADDR_STATUS, 32'hFFFF_FFFF, STATUS_QUIET, 8, "STATUS after writes");

    // Error flags clear on a one
    reg_write(ADDR_ERROR, {25'h0, ~seg_errors[0]});
    reg_expect(ADDR_ERROR, {25'h0, seg_errors[0]}, "ERROR after writing other bits");
    reg_write(ADDR_ERROR | 12'h3, {25'h0, seg_errors[0]});
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after W1C");

    // CTRL fields
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL reserved bits");
    reg_write(ADDR_CTRL | 12'h1, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL enable clear");

    // Issue stops while disabled
    handovers_before = handovers;
    release_through(1);
    wait_sent();
    core_wait(400);
    if (handovers != handovers_before) fail("half handed over while CTRL.enable is 0");
    reg_poll(ADDR_STATUS, STATUS_IDLE, 32'h0, 4, "disabled: STATUS idle");
    reg_write(ADDR_CTRL, 32'h1);
    wait_checked(1);
    expect_tiles("after enable");

    // FIFO fills and credits stop while disabled
    reg_write(ADDR_CTRL, 32'h0);
    sent = beats_sent;
    release_through(2);
    wait (credits == 0);
    core_wait(300);
    if (cyc - last_credit_cyc < 250) fail("credits returned while disabled");
    if (beats_sent - sent > CREDITS + 48) fail($sformatf("%0d beats taken while disabled", beats_sent - sent));
    if (done_ptr != seg_end_tile[1]) fail("tiles checked while disabled");

    // Toggle enable during traffic with back-to-back requests
    reg_write(ADDR_CTRL, 32'h1);
    while (done_ptr < seg_end_tile[2]) begin
      reg_burst($urandom_range(2, 8));
      reg_read(ADDR_CTRL, data);
      if (data[31:1] !== '0) fail("CTRL reserved bits");
      if (data[0] == 1'b0) begin
        core_wait(100);
        reg_write(ADDR_CTRL, 32'h1);
      end
      core_wait($urandom_range(150));
    end
    $display("CTRL write round trip %0d cfg_clk cycles, other accesses %0d", ctrl_write_latency, ctrl_ack_max);
    quiet_checks("ctrl");
    pass();
  endtask

  // Core reset alone in mid-traffic, mid-crossing and with a half held
  task automatic run_core_reset();
    logic [6:0] flags;
    int         background;
    int         after;
    ready_mode = READY_DELAYED;
    ready_delay_max = 6;
    release_delay_max = 4;
    unowned_read_percent = 10;
    dma_junk_reset = 1'b1;
    initial_reset();
    release_through(0);
    wait_idle("first set");
    cfg_wait(ERROR_WAIT_CFG);
    flags = seg_errors[0];
    if (flags == 0) fail("first segment raises no error");
    reg_expect(ADDR_ERROR, {25'h0, flags}, "ERROR before core reset");

    for (int round = 0; round < 4; round++) begin
      background = 1 + 2 * round;
      after = background + 1;
      release_through(background);
      case (round)
        0: begin
          // Mid-traffic, with a register read issued during the reset and held across its end
          core_wait($urandom_range(150, 500));
          fork
            core_reset_pulse(RESET_MIN_NS + real'($urandom_range(20)), after);
            begin
              cfg_wait(CFG_SETTLE + 1);
              reg_expect(ADDR_ERROR, {25'h0, flags}, "ERROR read across core reset");
            end
          join
          reg_expect(ADDR_TILES, 32'h0, "TILES after core reset");
          reg_expect(ADDR_CTRL, 32'h1, "CTRL after core reset");
        end
        1: begin
          // Mid-crossing: the disabling write is held across the reset and then applied
          core_wait($urandom_range(100, 300));
          fork
            reg_write(ADDR_CTRL, 32'h0);
            begin
              @(negedge cfg_clk);
              core_wait($urandom_range(28));
              core_reset_pulse(RESET_MIN_NS, after);
            end
          join
          reg_expect(ADDR_CTRL, 32'h0, "CTRL write across core reset");
          core_wait(300);
          if (done_ptr != seg_first_tile[after] || handovers_since_reset != 0)
            fail("tiles decoded while CTRL.enable is 0 after core reset");
          reg_write(ADDR_CTRL, 32'h1);
        end
        2: begin
          // With the sequencer holding a half, and accesses in the first cycle after the reset
          first_access = 1'b1;
          seq_hold = 1'b1;
          wait (owned[0] || owned[1]);
          core_wait($urandom_range(30));
          core_reset_pulse(RESET_MIN_NS + real'($urandom_range(10)), after);
          seq_hold = 1'b0;
        end
        default: begin
          // Decode stalled on both halves with the FIFO full
          seq_hold = 1'b1;
          wait (owned[0] && owned[1] && credits == 0);
          core_wait($urandom_range(50, 100));
          core_reset_pulse(RESET_MIN_NS, after);
          seq_hold = 1'b0;
        end
      endcase
      if (round >= 2) check_first_access($sformatf("core reset %0d", round));
      wait_checked(after);
      reg_expect(ADDR_ERROR, {25'h0, flags}, "ERROR kept across core reset");
      quiet_checks($sformatf("core reset %0d", round));
    end
    pass();
  endtask

  // cfg_clk reset alone in mid-traffic and mid-crossing
  task automatic run_cfg_reset();
    int handovers_before;
    ready_mode = READY_DELAYED;
    ready_delay_max = 6;
    release_delay_max = 4;
    dma_gap_percent = 10;
    unowned_read_percent = 5;
    ctrl_junk_reset = 1'b1;
    initial_reset();
    release_through(0);
    wait_idle("first set");
    cfg_wait(ERROR_WAIT_CFG);
    if (seg_errors[0] == 0) fail("first segment raises no error");
    reg_expect(ADDR_ERROR, {25'h0, seg_errors[0]}, "ERROR before cfg reset");
    release_through(1);
    first_access = 1'b1;

    // Mid-traffic
    core_wait($urandom_range(200, 600));
    cfg_reset_pulse(RESET_MIN_NS + real'($urandom_range(15)));
    check_first_access("cfg reset in traffic");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after cfg reset");
    reg_poll(ADDR_STATUS, STATUS_DELIVERED, STATUS_DELIVERED, 16, "control word delivered");

    // Mid-crossing: a disabling write is lost with the reset
    core_wait($urandom_range(100, 300));
    fork
      begin
        logic [31:0] unused;
        bit          aborted;
        reg_access(1'b1, ADDR_CTRL, 32'h0, unused, aborted);
      end
      begin
        @(negedge cfg_clk);
        core_wait($urandom_range(28));
        cfg_reset_pulse(RESET_MIN_NS);
      end
    join
    check_first_access("cfg reset mid-crossing");

    // While disabled: the reset value enables issue again
    core_wait($urandom_range(100, 300));
    reg_write(ADDR_CTRL, 32'h0);
    core_wait(100);
    handovers_before = handovers;
    core_wait(300);
    if (handovers != handovers_before) fail("half handed over while CTRL.enable is 0");
    cfg_reset_pulse(RESET_MIN_NS);
    check_first_access("cfg reset while disabled");
    wait_checked(1);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after traffic");
    quiet_checks("cfg reset");
    pass();
  endtask

  // Test mode: the core_rst_n pin acts on the next core_clk edge
  task automatic core_reset_now(input string what);
    #(0.1);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    #(0.1);
    if (dma_credit !== 1'b0 || seq_fill_valid !== 2'b00 || seq_release_ready !== 2'b00)
      fail({"test mode: core outputs not reset on the first edge after core_rst_n fell, ", what});
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
  endtask

  task automatic run_test_mode();
    test_mode = 1'b1;
    ready_mode = READY_DELAYED;
    ready_delay_max = 4;
    dma_junk_idle = 1'b0;
    initial_reset();

    // Palette copies load on every edge: blocks 4 to 7 take the palette of the beat on the port
    test_mode_reads = 1'b1;
    release_through(0);
    wait_sent();
    core_wait(64);
    // Idle port data with another palette
    dma_data = beat_mem[beat_ptr][255:0];
    core_wait(16);
    release_through(1);
    wait_checked(1);
    core_wait(READ_LATENCY + 1);
    if (read_checks < WORDS_PER_TILE) fail("test mode: tile words not read");
    test_mode_reads = 1'b0;
    dma_junk_idle = 1'b1;

    // With a half owned by the sequencer
    seq_hold = 1'b1;
    release_through(2);
    wait (owned[1]);
    @(negedge core_clk);
    if (seq_release_ready !== 2'b10) fail("test mode: half 1 not owned");
    core_reset_now("half owned");
    seq_hold = 1'b0;

    // In the initial credit burst
    for (int round = 0; round < 3; round++) begin
      wait_credits(8 + 30 * round);
      @(negedge core_clk);
      if (dma_credit !== 1'b1) fail("test mode: no credit burst after the core reset");
      core_reset_now("credit burst");
    end
    wait_credits(CREDITS);
    reg_poll(ADDR_STATUS, 32'hFFFF_FFFF, STATUS_QUIET, 32, "test mode: STATUS");
    reg_expect(ADDR_ID, ID_VALUE, "test mode: ID");
    expect_all_credits("test mode");
    pass();
  endtask

  // Both resets at minimum length, swept over a CTRL write round trip
  task automatic run_both_resets();
    int round_trip;
    int start;
    ready_mode = READY_DELAYED;
    ready_delay_max = 8;
    release_delay_max = 4;
    unowned_read_percent = 10;
    dma_gap_percent = 10;
    dma_junk_reset = 1'b1;
    ctrl_junk_reset = 1'b1;
    seq_junk = 1'b1;
    initial_reset();

    // Round trip of a CTRL write in core_clk cycles
    start = cyc;
    reg_write(ADDR_CTRL, 32'h1);
    round_trip = cyc - start;
    $display("CTRL write round trip %0d core_clk cycles", round_trip);
    if (2 * (round_trip + 4) > segment_count) fail("too few segments for the reset sweep");
    first_access = 1'b1;

    for (int offset = 0; offset <= round_trip + 3; offset++) begin
      release_through(2 * offset);
      seq_hold = $urandom_range(3) == 0;
      core_wait($urandom_range(20, 300));
      fork
        begin
          logic [31:0] unused;
          bit          aborted;
          reg_access(1'b1, ADDR_CTRL, 32'h0, unused, aborted);
        end
        begin
          @(negedge cfg_clk);
          core_wait(offset);
          both_reset_pulse(RESET_MIN_NS, 2 * offset + 1);
        end
      join
      seq_hold = 1'b0;
      check_first_access($sformatf("both resets at offset %0d", offset));
      wait_checked(2 * offset + 1);
      reg_expect(ADDR_ERROR, 32'h0, "ERROR after both resets");
      expect_tiles($sformatf("offset %0d", offset));
      wait_idle($sformatf("offset %0d", offset));
      expect_all_credits($sformatf("offset %0d", offset));
    end
    quiet_checks("both resets");
    pass();
  endtask

  // Owners at some time in a window
  function automatic bit owners_between(input logic [1:0] seen, input realtime oldest, input realtime newest);
    realtime ended;
    for (int i = 0; i < owner_since.size(); i++) begin
      ended = (i + 1 < owner_since.size()) ? owner_since[i + 1] : $realtime;
      if (owner_value[i] === seen && owner_since[i] < newest && ended > oldest) return 1'b1;
    end
    return 1'b0;
  endfunction

  // One reset pin pulsed, then a read in the first cycle after it rises
  task automatic reset_read(input bit core, input logic [11:0] addr, input int segment, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    realtime     acked;
    realtime     oldest;
    realtime     newest;
    if (beat_ptr != beat_limit) fail({what, ": beats left to send before the reset"});
    core_wait($urandom_range(40));
    first_access_addr = addr;
    first_access = 1'b1;
    if (core) core_reset_restart(RESET_MIN_NS, segment);
    else cfg_reset_pulse(RESET_MIN_NS);
    wait (first_access_id != 0 && ctrl_done_id >= first_access_id);
    first_access = 1'b0;
    if (ctrl_result_aborted[first_access_id]) fail({what, ": first access aborted"});
    data = ctrl_result_data[first_access_id];
    first_access_id = 0;
    $display("reset_read: ack after %0d cfg_clk cycles, %s", reset_ack_cycles, what);
    if (reset_ack_cycles > RESET_ACK_MAX)
      fail($sformatf("%s: acknowledged %0d cfg_clk cycles after the reset pin rose, limit %0d", what,
                     reset_ack_cycles, RESET_ACK_MAX));

    // Core state 2 to 16 cycles before the acknowledge, since the reset for core_rst_n
    acked = $realtime - CFG_HALF_NS;
    newest = acked - SNAPSHOT_MIN_CFG * 2.0 * CFG_HALF_NS;
    oldest = acked - SNAPSHOT_MAX_CFG * 2.0 * CFG_HALF_NS;
    if (core && oldest < reset_rise_ns) oldest = reset_rise_ns;
    if (addr == ADDR_TILES) begin
      expected = 32'(seg_end_tile[released_segment] - tiles_base);
      if (data !== expected) fail($sformatf("%s: TILES reads %0d, the core has written %0d", what, data, expected));
    end else begin
      // No beat is sampled here and a core reset empties the core, so it stays
      // idle. The window covers the clearing of delivered and its redelivery,
      // so either value of that bit is right.
      if (data[31:4] !== '0) fail($sformatf("%s: STATUS reserved bits %h", what, data));
      if (data[2] !== 1'b1) fail($sformatf("%s: STATUS %h, idle 0 while the core is idle", what, data));
      if (!owners_between(data[1:0], oldest, newest))
        fail($sformatf("%s: STATUS owners %b were not the core's within the window", what, data[1:0]));
    end
  endtask

  task automatic settle_status(input logic [31:0] expected, input string what);
    wait_credits(CREDITS);
    reg_poll(ADDR_STATUS, 32'hFFFF_FFFF, expected, 32, {what, ": STATUS"});
    expect_tiles(what);
  endtask

  // TILES and STATUS in the first cycle after each reset alone
  task automatic run_reset_read();
    logic [31:0] held;
    ready_mode = READY_DELAYED;
    ready_delay_max = 4;
    release_delay_max = 2;
    initial_reset();

    // Five tiles as one set, read and released
    release_through(0);
    wait_idle("first set");
    expect_tiles("first set");

    // cfg_rst_n alone, the streamer owning both halves
    reset_read(1'b0, ADDR_TILES, 0, "TILES after cfg_rst_n");
    settle_status(STATUS_QUIET, "after cfg_rst_n");
    reset_read(1'b0, ADDR_STATUS, 0, "STATUS after cfg_rst_n");
    settle_status(STATUS_QUIET, "after cfg_rst_n");

    // core_rst_n alone, nothing sent after it
    reset_read(1'b1, ADDR_TILES, 1, "TILES after core_rst_n");
    settle_status(STATUS_QUIET, "after core_rst_n");
    reset_read(1'b1, ADDR_STATUS, 1, "STATUS after core_rst_n");
    settle_status(STATUS_QUIET, "after core_rst_n");

    // The sequencer holding the next set's half
    seq_hold = 1'b1;
    release_through(1);
    wait (owned[0] || owned[1]);
    held = STATUS_QUIET | {30'h0, owned[1], owned[0]};
    settle_status(held, "half held");
    reset_read(1'b0, ADDR_STATUS, 0, "STATUS after cfg_rst_n, half held");
    settle_status(held, "half held after cfg_rst_n");
    reset_read(1'b0, ADDR_TILES, 0, "TILES after cfg_rst_n, half held");
    settle_status(held, "half held after cfg_rst_n");
    reset_read(1'b1, ADDR_STATUS, 3, "STATUS after core_rst_n, half held");
    seq_hold = 1'b0;
    settle_status(STATUS_QUIET, "half returned by core_rst_n");

    release_through(3);
    wait_checked(3);
    quiet_checks("reset_read");
    pass();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  task automatic initialize();
    real period;
    armed = 1'b0;
    finished = 1'b0;
    core_half_ns = 0.937 / 2.0;
    if ($value$plusargs("period_ns=%f", period)) core_half_ns = period / 2.0;
    // A slower core_clk makes the control round trip three cfg_clk edges instead of two
    if ($value$plusargs("core_period_ns=%f", period)) core_half_ns = period / 2.0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    debug = $test$plusargs("debug");
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    dma_valid = 1'b0;
    dma_sot = 1'b0;
    dma_eot = 1'b0;
    dma_last = 1'b0;
    dma_data = '0;
    rd_en = 1'b0;
    rd_addr = '0;
    seq_fill_ready = 2'b00;
    seq_release_valid = 2'b00;
    ctrl_req = 1'b0;
    ctrl_we = 1'b0;
    ctrl_addr = '0;
    ctrl_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    armed = 1'b0;
    finished = 1'b0;
    cyc = 0;
    cfg_cyc = 0;
    progress_cyc = 0;
    credits = 0;
    beat_ptr = 0;
    beat_limit = 0;
    dma_gap_percent = 0;
    dma_junk_idle = 1'b1;
    dma_junk_reset = 1'b0;
    last_eot_edge = 0;
    beats_sent = 0;
    credit_pulses = 0;
    last_credit_cyc = 0;
    previous_credit_cyc = 0;
    cfg_low_cyc = 0;
    credit_matches = 0;
    bypass_follows = 0;
    credit_reset();
    ready_mode = READY_ALWAYS;
    plan_mode = PLAN_WRITTEN;
    ready_delay_max = 0;
    read_gap_percent = 0;
    release_delay_max = 0;
    unowned_read_percent = 0;
    shuffle_reads = 1'b0;
    isolated_reads = 1'b0;
    seq_hold = 1'b0;
    seq_junk = 1'b0;
    test_mode_reads = 1'b0;
    workload_skip = 0;
    order_count = 0;
    handover_ptr = 0;
    done_ptr = 0;
    handovers = 0;
    handovers_since_reset = 0;
    ingress_max = 0;
    ingress_queued_max = 0;
    rd_model = '0;
    rd_model_valid = 1'b0;
    reads_issued = 0;
    read_checks = 0;
    probe_active = 1'b0;
    probe_cyc = 0;
    probe_old = '0;
    read_latency_max = 0;
    reset_low_ns = 0.0;
    beat_ns = 0.0;
    idle_from = 0.0;
    idle_until = 0.0;
    idle_known = 1'b0;
    idle_open = 1'b0;
    status_poll = 1'b0;
    snapshot_checks = 0;
    core_low_cycles = 0;
    core_high_cycles = 0;
    ctrl_state = CTRL_IDLE;
    ctrl_next_id = 0;
    ctrl_done_id = 0;
    first_access = 1'b0;
    first_access_addr = ADDR_CTRL;
    first_access_id = 0;
    core_rst_seen = 1'b0;
    ctrl_wait_cycles = 0;
    ctrl_saw_reset = 1'b0;
    ctrl_ack_max = 0;
    ctrl_junk_reset = 1'b0;
    cfg_low_cycles = 0;
    ctrl_ack_previous = 1'b0;
    core_low_cfg_cycles = 0;
    ctrl_write_latency = 0;
    ctrl_after_reset = 1'b0;
    reset_rise_ns = 0.0;
    reset_ack_cycles = 0;
    tiles_base = 0;
    released_segment = 0;
    sequencer_reset();
    forget_buffer();
  endtask

  initial begin : main
    initialize();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    // reset_read runs on the five-tile sets of both_resets
    vectors = (test == "reset_read") ? "both_resets" : test;
    load_vectors();
    start_clocks();
    case (test)
      "workload":     run_workload();
      "latency":      run_latency();
      "errors":       run_errors();
      "sets":         run_sets();
      "backpressure": run_backpressure();
      "ctrl":         run_ctrl();
      "core_reset":   run_core_reset();
      "cfg_reset":    run_cfg_reset();
      "both_resets":  run_both_resets();
      "reset_read":   run_reset_read();
      "test_mode":    run_test_mode();
      default:        fail({"unknown test ", test});
    endcase
  end

  // Watchdog on simulated time
  initial begin : watchdog
    #(100_000.0);
    fail("watchdog: run did not finish");
  end

endmodule
