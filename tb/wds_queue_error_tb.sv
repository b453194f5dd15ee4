// =============================================================================
// wds_queue_error_tb.sv  Testbench for multi-error tiles and queued tiles
// =============================================================================

`ifndef WDS_LANES
`define WDS_LANES 2
`endif

module wds_queue_error_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int          CREDITS          = 128;
  localparam int          READ_LATENCY     = 3;
  localparam int          WORDS_PER_TILE   = 16;
  localparam int          WORDS_PER_HALF   = 256;
  localparam int          TILE_RECORD      = 17;
  localparam int          BLOCKS_PER_TILE  = 64;
  localparam int          MAX_BEATS        = 4096;
  localparam int          MAX_TILES        = 256;
  localparam int          MAX_SEGMENTS     = 128;
  localparam int          LANES            = `WDS_LANES;
  localparam int          TILE_ISSUE       = (BLOCKS_PER_TILE + LANES - 1) / LANES;
  localparam int          INGRESS_LIMIT    = 14;
  localparam int          HEADER_SETTLE    = 48;
  localparam int          ERROR_WAIT_CFG   = 20;
  localparam int          ACK_LIMIT_CFG    = 40;
  localparam int          HANG_CYCLES      = 4000;
  localparam realtime     CFG_HALF_NS      = 2.5;
  localparam realtime     RESET_NS         = 30.0;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_ERROR       = 12'h00C;
  localparam logic [11:0] ADDR_TILES       = 12'h010;
  localparam logic [23:0] ID_BLOCK         = 24'h57_4453;
  localparam logic [31:0] STATUS_QUIET     = 32'h0000_000C;
  localparam logic [6:0]  ERROR_ALL        = 7'h7F;

  localparam int          FLAG_SOT         = 0;
  localparam int          FLAG_EOT         = 1;
  localparam int          FLAG_LAST        = 2;
  localparam int          FLAG_SEGMENT     = 3;
  localparam int          FLAG_END         = 7;

  localparam int          MEASURE_NONE       = 0;
  localparam int          MEASURE_ALONE      = 1;
  localparam int          MEASURE_BEHIND_ONE = 2;
  localparam int          MEASURE_BEHIND_TWO = 3;
  localparam int          MEASURE_TAIL       = 4;
  localparam int          MEASURE_AFTER_IDLE = 5;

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
  string       cases;
  int          seed;
  realtime     core_half_ns;
  bit          armed;
  bit          finished;
  int unsigned cyc;
  int unsigned progress_cyc;
  int          pipeline_edges;

  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (test %s, core cycle %0d, time %0t)", reason, test, cyc, $realtime);
      $finish;
    end
  endfunction

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [271:0] beat_mem [MAX_BEATS];
  logic [511:0] tile_mem [MAX_TILES * TILE_RECORD];

  int beat_count;
  int tile_count;
  int segment_count;
  int seg_first_beat [MAX_SEGMENTS];
  int seg_end_beat   [MAX_SEGMENTS];
  int seg_first_tile [MAX_SEGMENTS];
  int seg_end_tile   [MAX_SEGMENTS];

  function automatic logic [7:0] beat_flags(input int index);
    return beat_mem[index][263:256];
  endfunction

  function automatic int beat_gap(input int index);
    return int'(beat_mem[index][271:264]);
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

  function automatic logic [6:0] tile_required(input int tile);
    return tile_info(tile)[14:8];
  endfunction

  function automatic logic [6:0] tile_allowed(input int tile);
    return tile_info(tile)[22:16];
  endfunction

  function automatic int tile_segment(input int tile);
    return int'(tile_info(tile)[39:24]);
  endfunction

  function automatic int tile_closing(input int tile);
    return int'(tile_info(tile)[71:40]);
  endfunction

  function automatic int tile_tail(input int tile);
    return int'(tile_info(tile)[79:72]);
  endfunction

  function automatic int tile_measure(input int tile);
    return int'(tile_info(tile)[83:80]);
  endfunction

  function automatic int tile_first_bad(input int tile);
    return int'(tile_info(tile)[95:88]);
  endfunction

  function automatic logic [511:0] tile_word(input int tile, input int word);
    return tile_mem[tile * TILE_RECORD + 1 + word];
  endfunction

  task automatic load_vectors();
    string path;
    int    segment;
    for (int i = 0; i < MAX_BEATS; i++) beat_mem[i] = '0;
    for (int i = 0; i < MAX_TILES * TILE_RECORD; i++) tile_mem[i] = '0;
    path = {cases, test, "_beats.hex"};
    $readmemh(path, beat_mem);
    path = {cases, test, "_tiles.hex"};
    $readmemh(path, tile_mem);

    // Beats and segments
    beat_count = 0;
    segment_count = 0;
    while (beat_count < MAX_BEATS && !beat_flags(beat_count)[FLAG_END]) begin
      if (beat_flags(beat_count)[FLAG_SEGMENT]) begin
        seg_first_beat[segment_count] = beat_count;
        if (segment_count > 0) seg_end_beat[segment_count - 1] = beat_count;
        segment_count++;
      end
      beat_count++;
    end
    if (beat_count == 0 || beat_count == MAX_BEATS || segment_count == 0) fail({"no beats in ", cases, test});
    seg_end_beat[segment_count - 1] = beat_count;

    // Tiles by the segment in which they close
    tile_count = 0;
    while (tile_count < MAX_TILES && !tile_info(tile_count)[511]) tile_count++;
    if (tile_count == 0 || tile_count == MAX_TILES) fail({"no tiles in ", path});
    for (int s = 0; s < segment_count; s++) begin
      seg_first_tile[s] = -1;
      seg_end_tile[s] = -1;
    end
    for (int t = 0; t < tile_count; t++) begin
      segment = tile_segment(t);
      if (seg_first_tile[segment] < 0) seg_first_tile[segment] = t;
      seg_end_tile[segment] = t + 1;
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

  int credits;
  int beat_ptr;
  int beat_limit;
  int gap_left;
  int dma_gap_percent;
  int beats_sent;
  int beat_edge [MAX_BEATS];

  function automatic void dma_idle();
    dma_valid = 1'b0;
    dma_sot = 1'($urandom);
    dma_eot = 1'($urandom);
    dma_last = 1'($urandom);
    for (int i = 0; i < 8; i++) dma_data[32 * i +: 32] = $urandom;
  endfunction

  function automatic void dma_step();
    logic [7:0] flags;
    if (dma_credit === 1'b1) begin
      credits++;
      if (credits > CREDITS) fail($sformatf("%0d credits held by the DMA, more than %0d", credits, CREDITS));
    end
    dma_idle();
    if (beat_ptr >= beat_limit || credits == 0) return;
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    if ($urandom_range(99) < dma_gap_percent) return;
    flags = beat_flags(beat_ptr);
    dma_valid = 1'b1;
    dma_sot = flags[FLAG_SOT];
    dma_eot = flags[FLAG_EOT];
    dma_last = flags[FLAG_LAST];
    dma_data = beat_mem[beat_ptr][255:0];
    beat_edge[beat_ptr] = int'(cyc) + 1;
    credits--;
    beats_sent++;
    beat_ptr++;
    gap_left = beat_gap(beat_ptr);
    progress_cyc = cyc;
  endfunction

  // ===========================================================================
  // Sequencer and read port
  // ===========================================================================

  typedef struct {
    int unsigned  due;
    logic [511:0] value;
    int           tile;
    int           word;
  } read_t;

  int           ready_delay_max;
  int           read_gap_percent;
  bit           owned          [2];
  bit           fill_seen      [2];
  bit           fill_ready_drv [2];
  bit           release_drv    [2];
  int           ready_wait     [2];
  bit           job_valid      [2];
  int           job_end        [2];
  int           plan_tile      [2][$];
  int           plan_word      [2][$];
  read_t        read_pipe      [$];
  int           handover_ptr;
  int           done_ptr;
  int           handovers;
  int           words_checked;

  // Ingress figures by measurement, edges from the beat to the bank write
  int           first_latency  [6][$];
  int           last_latency   [6][$];

  function automatic void measure(input int tile, input int rise);
    int kind;
    int last;
    int first;
    int gap;
    kind = tile_measure(tile);
    if (kind == MEASURE_NONE) return;

    // The block that ends last in the closing beat is written last, and the
    // seq_fill_valid edge follows that write by one edge. Blocks that end in
    // one beat issue LANES a cycle, so the first of them issued
    // ceil(n / LANES) - 1 cycles before the last.
    last = rise - beat_edge[tile_closing(tile)];
    first = last - ((tile_tail(tile) + LANES - 1) / LANES - 1);
    gap = 0;
    for (int b = seg_first_beat[tile_segment(tile)]; b <= tile_closing(tile); b++) gap += beat_gap(b);
    first_latency[kind].push_back(first);
    last_latency[kind].push_back(last);
    if (kind == MEASURE_TAIL)
      $display("tile %0d, measurement %0d, gap %0d: last block %0d edges, alone in its beat", tile, kind, gap, last);
    else
      $display("tile %0d, measurement %0d, gap %0d: last block %0d edges, %0d blocks end in its beat, first block %0d edges",
               tile, kind, gap, last, tile_tail(tile), first);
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
      fail($sformatf("seq_fill_valid[%0d] rose, expected half %0d for tile %0d", h, tile_half(first), first));
    if (tile_closing(last) >= beat_ptr)
      fail($sformatf("half %0d handed over before beat %0d, which ends its set, was sent", h, tile_closing(last)));
    for (int t = first; t <= last; t++)
      for (int w = 0; w < WORDS_PER_TILE; w++) begin
        plan_tile[h].push_back(t);
        plan_word[h].push_back(w);
      end
    measure(last, int'(cyc));
    handover_ptr = last + 1;
    job_end[h] = last + 1;
    job_valid[h] = 1'b1;
    handovers++;
    progress_cyc = cyc;
  endfunction

  function automatic void sequencer_observe();
    bit fill_done    [2];
    bit release_done [2];
    for (int h = 0; h < 2; h++) begin
      fill_done[h] = fill_seen[h] && fill_ready_drv[h];
      release_done[h] = owned[h] && release_drv[h];
    end
    for (int h = 0; h < 2; h++) begin
      if (fill_done[h]) begin
        owned[h] = 1'b1;
        ready_wait[h] = -1;
        if (!job_valid[h]) fail($sformatf("fill handshake on half %0d without a handover", h));
      end
      if (release_done[h]) begin
        owned[h] = 1'b0;
        release_drv[h] = 1'b0;
        done_ptr = job_end[h];
        job_valid[h] = 1'b0;
        progress_cyc = cyc;
      end
      if (seq_release_ready[h] !== owned[h])
        fail($sformatf("seq_release_ready[%0d] is %b, the sequencer owns the half: %b", h, seq_release_ready[h], owned[h]));
      if (seq_fill_valid[h] === 1'b1 && owned[h]) fail($sformatf("seq_fill_valid[%0d] high for an owned half", h));
      if (fill_seen[h] && !fill_done[h] && seq_fill_valid[h] !== 1'b1)
        fail($sformatf("seq_fill_valid[%0d] fell without a handshake", h));
      if (seq_fill_valid[h] === 1'b1 && !fill_seen[h]) begin
        handover_begin(h);
        ready_wait[h] = (ready_delay_max > 0) ? $urandom_range(ready_delay_max) : 0;
      end
      fill_seen[h] = (seq_fill_valid[h] === 1'b1);
    end
  endfunction

  function automatic void read_check();
    while (read_pipe.size() > 0 && read_pipe[0].due == cyc) begin
      if (rd_data !== read_pipe[0].value)
        fail($sformatf("tile %0d word %0d: rd_data %h, expected %h", read_pipe[0].tile, read_pipe[0].word, rd_data,
                       read_pipe[0].value));
      words_checked++;
      void'(read_pipe.pop_front());
    end
  endfunction

  function automatic void sequencer_drive();
    read_t entry;
    int    h;
    rd_en = 1'b0;
    rd_addr = 9'($urandom);

    // Fill handshakes
    for (int i = 0; i < 2; i++) begin
      fill_ready_drv[i] = 1'b0;
      if (fill_seen[i]) begin
        if (ready_wait[i] > 0) ready_wait[i]--;
        else fill_ready_drv[i] = 1'b1;
      end
    end

    // Reads of the oldest owned half, then its release
    h = -1;
    for (int i = 0; i < 2; i++) if (owned[i] && job_valid[i] && !release_drv[i] && (h < 0 || job_end[i] < job_end[h])) h = i;
    if (h >= 0) begin
      if (plan_tile[h].size() > 0 && $urandom_range(99) >= read_gap_percent) begin
        entry.tile = plan_tile[h].pop_front();
        entry.word = plan_word[h].pop_front();
        entry.value = tile_word(entry.tile, entry.word);
        entry.due = cyc + READ_LATENCY;
        rd_en = 1'b1;
        rd_addr = {h[0], 8'(tile_slot(entry.tile) * WORDS_PER_TILE + entry.word)};
        read_pipe.push_back(entry);
      end else if (plan_tile[h].size() == 0 && read_pipe.size() == 0) begin
        release_drv[h] = 1'b1;
      end
    end
    for (int i = 0; i < 2; i++) begin
      seq_fill_ready[i] = fill_ready_drv[i];
      seq_release_valid[i] = release_drv[i];
    end
  endfunction

  // ===========================================================================
  // Core-domain step, once per core_clk falling edge
  // ===========================================================================

  function automatic void core_step();
    cyc++;
    if (!armed || core_rst_n !== 1'b1) return;
    if ($isunknown({dma_credit, seq_fill_valid, seq_release_ready})) fail("core output unknown");
    sequencer_observe();
    read_check();
    dma_step();
    sequencer_drive();
    if (!finished && cyc - progress_cyc > HANG_CYCLES) fail("no progress, hang");
  endfunction

  always @(negedge core_clk) core_step();

  // ===========================================================================
  // Control port
  // ===========================================================================

  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge cfg_clk);
    ctrl_req = 1'b1;
    ctrl_we = we;
    ctrl_addr = addr;
    ctrl_wdata = wdata;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_LIMIT_CFG) fail($sformatf("no ctrl_ack for the access to %h", addr));
    end while (ctrl_ack !== 1'b1 && !finished);
    rdata = ctrl_rdata;
    ctrl_req = 1'b0;
    ctrl_we = 1'($urandom);
    ctrl_addr = 12'($urandom);
    ctrl_wdata = $urandom;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  task automatic reg_poll(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    for (int i = 0; i < 64; i++) begin
      reg_read(addr, data);
      if (data === expected) return;
      repeat (2) @(negedge cfg_clk);
    end
    fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  // ===========================================================================
  // Program helpers
  // ===========================================================================

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic cfg_wait(input int cycles);
    repeat (cycles) @(negedge cfg_clk);
  endtask

  task automatic release_through(input int segment);
    beat_limit = seg_end_beat[segment];
  endtask

  task automatic wait_sent();
    wait (beat_ptr == beat_limit);
  endtask

  task automatic wait_checked(input int segment);
    wait (beat_ptr >= seg_end_beat[segment] && done_ptr >= seg_end_tile[segment]);
  endtask

  // Every credit is back once the block is idle
  task automatic expect_all_credits(input string what);
    for (int i = 0; i < 2 * CREDITS && credits != CREDITS; i++) @(negedge core_clk);
    if (credits != CREDITS) fail($sformatf("%s: the DMA holds %0d credits, expected %0d", what, credits, CREDITS));
  endtask

  task automatic quiet_checks(input int segment, input string what);
    reg_poll(ADDR_STATUS, STATUS_QUIET, {what, ": STATUS"});
    reg_expect(ADDR_TILES, 32'(seg_end_tile[segment]), {what, ": TILES"});
    expect_all_credits(what);
  endtask

  task automatic pass();
    core_wait(8);
    if (finished) return;
    if (words_checked == 0) fail("no buffer word was checked");
    finished = 1'b1;
    $display("handovers %0d, words checked %0d, beats %0d", handovers, words_checked, beats_sent);
    $display("BENCH PASS");
    $finish;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic initial_reset();
    logic [31:0] id;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    armed = 1'b1;
    #(RESET_NS);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait (credits == CREDITS);

    // The revision sets the pipeline's edge count
    reg_read(ADDR_ID, id);
    if (id[31:8] !== ID_BLOCK || id[7:0] > 8'd1) fail($sformatf("ID reads %h", id));
    pipeline_edges = (id[7:0] == 8'd0) ? 10 : 11;
    reg_poll(ADDR_STATUS, STATUS_QUIET, "after reset: STATUS");
  endtask

  // Tiles with several bad blocks, each followed by a good tile
  task automatic run_bad_blocks();
    logic [31:0] data;
    logic [6:0]  required;
    logic [6:0]  allowed;
    logic [6:0]  later;
    int          later_possible;
    int          later_seen;
    ready_delay_max = 4;
    read_gap_percent = 10;
    initial_reset();
    later_possible = 0;
    later_seen = 0;
    for (int s = 0; s < segment_count; s++) begin
      dma_gap_percent = 20 * $urandom_range(2);
      core_wait($urandom_range(24));
      release_through(s);
      wait_checked(s);
      reg_poll(ADDR_STATUS, STATUS_QUIET, $sformatf("segment %0d: STATUS", s));
      cfg_wait(ERROR_WAIT_CFG);

      // The first bad block's flag is set, and no flag of a kind that did not occur
      required = '0;
      allowed = '0;
      for (int t = seg_first_tile[s]; t < seg_end_tile[s]; t++) begin
        required |= tile_required(t);
        allowed |= tile_allowed(t);
      end
      reg_read(ADDR_ERROR, data);
      later = data[6:0] & ~required;
      $display("segment %0d: ERROR %02h, required %02h, allowed %02h, first bad block %0d", s, data[6:0], required,
               allowed, tile_first_bad(seg_first_tile[s]));
      if (data[31:7] !== '0) fail($sformatf("segment %0d: ERROR reserved bits %h", s, data));
      if ((data[6:0] & required) !== required)
        fail($sformatf("segment %0d: ERROR %02h lacks flags %02h", s, data[6:0], required & ~data[6:0]));
      if ((data[6:0] & ~allowed) !== 7'h00)
        fail($sformatf("segment %0d: ERROR %02h holds flags %02h of kinds that did not occur", s, data[6:0],
                       data[6:0] & ~allowed));
      if (allowed & ~required) later_possible++;
      if (later) later_seen++;

      // Clear every flag, and nothing raises one again
      reg_write(ADDR_ERROR, {25'h0, ERROR_ALL});
      reg_expect(ADDR_ERROR, 32'h0, $sformatf("segment %0d: ERROR after clear", s));
      quiet_checks(s, $sformatf("segment %0d", s));
    end
    $display("later bad blocks of another kind set their flag in %0d of %0d segments", later_seen, later_possible);
    pass();
  endtask

  function automatic int largest(input int values [$]);
    int result;
    result = 0;
    foreach (values[i]) if (values[i] > result) result = values[i];
    return result;
  endfunction

  // Ingress latency of tiles that follow a tile of 64 empty blocks
  task automatic run_queued_tiles();
    int handovers_before;
    int wait_bound;
    ready_delay_max = 0;
    read_gap_percent = 0;
    dma_gap_percent = 0;
    initial_reset();
    for (int s = 0; s + 1 < segment_count; s += 2) begin
      // The first tile's header is parsed before its payload beat arrives
      handovers_before = handovers;
      release_through(s);
      wait_sent();
      core_wait(HEADER_SETTLE);
      if (handovers != handovers_before) fail("half handed over before its payload was sent");
      release_through(s + 1);
      wait_checked(s + 1);
      quiet_checks(s + 1, $sformatf("segment %0d", s + 1));
    end
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after well-formed tiles");

    // A block that nothing holds takes the pipeline's edges
    foreach (first_latency[MEASURE_ALONE][i])
      if (first_latency[MEASURE_ALONE][i] != pipeline_edges)
        fail($sformatf("ingress latency %0d edges with no block waiting, the pipeline has %0d",
                       first_latency[MEASURE_ALONE][i], pipeline_edges));

    // Behind one earlier tile the wait adds at most that tile's issue cycles
    wait_bound = pipeline_edges + TILE_ISSUE;
    foreach (first_latency[MEASURE_BEHIND_ONE][i]) begin
      if (first_latency[MEASURE_BEHIND_ONE][i] > wait_bound)
        fail($sformatf("first block behind an earlier tile took %0d edges, limit %0d",
                       first_latency[MEASURE_BEHIND_ONE][i], wait_bound));
      if (first_latency[MEASURE_BEHIND_ONE][i] < pipeline_edges)
        fail($sformatf("first block took %0d edges, fewer than the pipeline's", first_latency[MEASURE_BEHIND_ONE][i]));
    end

    // A tile that starts once the earlier one has issued keeps the ingress bound
    foreach (first_latency[MEASURE_AFTER_IDLE][i])
      if (first_latency[MEASURE_AFTER_IDLE][i] > INGRESS_LIMIT)
        fail($sformatf("ingress latency %0d edges after an idle gap, limit %0d", first_latency[MEASURE_AFTER_IDLE][i],
                       INGRESS_LIMIT));

    if (first_latency[MEASURE_BEHIND_ONE].size() == 0 || first_latency[MEASURE_BEHIND_TWO].size() == 0 ||
        last_latency[MEASURE_TAIL].size() == 0 || first_latency[MEASURE_ALONE].size() == 0 ||
        first_latency[MEASURE_AFTER_IDLE].size() == 0)
      fail("a queued-tile measurement is missing");
    $display("FIGURE ingress_queued_tile_latency_cycles %0d", largest(first_latency[MEASURE_BEHIND_ONE]));
    $display("FIGURE ingress_queued_tile_last_latency_cycles %0d", largest(last_latency[MEASURE_BEHIND_ONE]));
    $display("FIGURE ingress_queued_chain_latency_cycles %0d", largest(first_latency[MEASURE_BEHIND_TWO]));
    $display("FIGURE ingress_queued_tail_latency_cycles %0d", largest(last_latency[MEASURE_TAIL]));
    $display("FIGURE ingress_idle_gap_latency_cycles %0d", largest(first_latency[MEASURE_AFTER_IDLE]));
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
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/";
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

    cyc = 0;
    progress_cyc = 0;
    pipeline_edges = 10;
    credits = 0;
    beat_ptr = 0;
    beat_limit = 0;
    gap_left = 0;
    dma_gap_percent = 0;
    beats_sent = 0;
    ready_delay_max = 0;
    read_gap_percent = 0;
    handover_ptr = 0;
    done_ptr = 0;
    handovers = 0;
    words_checked = 0;
    for (int h = 0; h < 2; h++) begin
      owned[h] = 1'b0;
      fill_seen[h] = 1'b0;
      fill_ready_drv[h] = 1'b0;
      release_drv[h] = 1'b0;
      ready_wait[h] = -1;
      job_valid[h] = 1'b0;
      job_end[h] = 0;
    end
  endtask

  initial begin : main
    initialize();
    if (!$value$plusargs("test=%s", test)) test = "bad_blocks";
    load_vectors();
    gap_left = beat_gap(0);
    start_clocks();
    case (test)
      "bad_blocks":   run_bad_blocks();
      "check_order":  run_bad_blocks();
      "queued_tiles": run_queued_tiles();
      default:        fail({"unknown test ", test});
    endcase
  end

  // Watchdog on simulated time
  initial begin : watchdog
    #(150_000.0);
    fail("watchdog: run did not finish");
  end

endmodule
