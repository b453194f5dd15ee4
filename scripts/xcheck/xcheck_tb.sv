// =============================================================================
// xcheck_tb.sv  Four-state reset check of the port outputs
// =============================================================================

module xcheck_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import wds_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam realtime CORE_HALF_NS  = 0.4685;
  localparam realtime CFG_HALF_NS   = 2.5;
  localparam realtime RESET_NS      = 20.0;   // minimum pulse of either pin
  localparam int      SYNC_STAGES   = 2;
  localparam int      OUTPUT_STAGES = 1;
  localparam int      BUDGET_EDGES  = SYNC_STAGES + OUTPUT_STAGES;
  localparam int      CREDITS       = FIFO_DEPTH;
  localparam int      SETTLE_CYCLES = 250;    // core_clk, control delivery and the initial credits
  localparam int      ACK_CYCLES    = 40;     // cfg_clk, CTRL round trip with margin
  localparam int      REPORT_MAX    = 20;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic                        core_clk = 1'b0;
  logic                        core_rst_n;
  logic                        cfg_clk = 1'b0;
  logic                        cfg_rst_n;
  logic                        dma_valid;
  logic                        dma_sot;
  logic                        dma_eot;
  logic                        dma_last;
  logic [BEAT_BITS-1:0]        dma_data;
  wire                         dma_credit;
  logic                        rd_en;
  logic [READ_ADDR_BITS-1:0]   rd_addr;
  wire  [READ_BITS-1:0]        rd_data;
  wire  [HALVES-1:0]           seq_fill_valid;
  logic [HALVES-1:0]           seq_fill_ready;
  logic [HALVES-1:0]           seq_release_valid;
  wire  [HALVES-1:0]           seq_release_ready;
  logic                        ctrl_req;
  logic                        ctrl_we;
  logic [CTRL_ADDR_BITS-1:0]   ctrl_addr;
  logic [CTRL_DATA_BITS-1:0]   ctrl_wdata;
  wire                         ctrl_ack;
  wire  [CTRL_DATA_BITS-1:0]   ctrl_rdata;
  logic                        test_mode;
  logic                        scan_en;
  logic [SCAN_CHAINS-1:0]      scan_in;
  wire  [SCAN_CHAINS-1:0]      scan_out;

  wds dut (.*);

  always #(CORE_HALF_NS) core_clk = !core_clk;
  always #(CFG_HALF_NS) cfg_clk = !cfg_clk;

  // ===========================================================================
  // Input drive
  // ===========================================================================

  // Out of reset every valid, request and handshake input is driven, and
  // whatever it qualifies stays unknown while it is low. Scan inputs are
  // never driven, because the RTL does not use them.

  task automatic core_inputs_unknown();
    dma_valid         = 'x;
    dma_sot           = 'x;
    dma_eot           = 'x;
    dma_last          = 'x;
    dma_data          = 'x;
    rd_en             = 'x;
    rd_addr           = 'x;
    seq_fill_ready    = 'x;
    seq_release_valid = 'x;
  endtask

  task automatic core_inputs_idle();
    dma_valid         = 1'b0;
    rd_en             = 1'b0;
    seq_fill_ready    = '0;
    seq_release_valid = '0;
  endtask

  task automatic cfg_inputs_unknown();
    ctrl_req   = 'x;
    ctrl_we    = 'x;
    ctrl_addr  = 'x;
    ctrl_wdata = 'x;
  endtask

  task automatic cfg_inputs_idle();
    ctrl_req   = 1'b0;
    ctrl_we    = 'x;
    ctrl_addr  = 'x;
    ctrl_wdata = 'x;
  endtask

  // ===========================================================================
  // Output check
  // ===========================================================================

  // A domain's outputs are checked from the end of its budget after the
  // first reset onwards, on every falling edge of its clock.

  string phase = "power-up";
  bit    core_checked;
  bit    cfg_checked;
  int    unknown_samples;
  int    errors;

  task automatic sample(input string signal, input bit unknown);
    if (unknown) begin
      unknown_samples++;
      if (unknown_samples <= REPORT_MAX) begin
        $display("XCHECK unknown %s at %0.3f ns, %s", signal, $realtime, phase);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checked) begin
      sample("dma_credit", $isunknown(dma_credit));
      sample("seq_fill_valid", $isunknown(seq_fill_valid));
      sample("seq_release_ready", $isunknown(seq_release_ready));
      sample("rd_data", $isunknown(rd_data));
      sample("scan_out", $isunknown(scan_out));
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checked) begin
      sample("ctrl_ack", $isunknown(ctrl_ack));
      sample("ctrl_rdata", $isunknown(ctrl_rdata));
    end
  end

  task automatic error(input string text);
    errors++;
    $display("XCHECK error %s at %0.3f ns, %s", text, $realtime, phase);
  endtask

  // ===========================================================================
  // Credit count
  // ===========================================================================

  int credits;

  always @(posedge core_clk) begin
    if (dma_credit === 1'b1) begin
      credits++;
    end
  end

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic access(input logic write, input logic [CTRL_ADDR_BITS-1:0] address,
                        input logic [CTRL_DATA_BITS-1:0] data, output logic [CTRL_DATA_BITS-1:0] read_data);
    int waited;

    @(negedge cfg_clk);
    ctrl_req   = 1'b1;
    ctrl_we    = write;
    ctrl_addr  = address;
    ctrl_wdata = write ? data : 'x;
    waited     = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (ctrl_ack !== 1'b1 && waited < ACK_CYCLES);
    read_data = ctrl_rdata;
    cfg_inputs_idle();
    if (waited >= ACK_CYCLES) begin
      error($sformatf("no ctrl_ack within %0d cfg_clk cycles at address 0x%03h", ACK_CYCLES, address));
    end
  endtask

  // No half is owned after a reset, so a read returns zero
  task automatic array_read(input logic half);
    @(negedge core_clk);
    rd_en   = 1'b1;
    rd_addr = {half, {BANK_ADDR_BITS{1'b0}}};
    @(negedge core_clk);
    rd_en   = 1'b0;
    rd_addr = 'x;
    repeat (3) @(negedge core_clk);
    if (rd_data !== '0) begin
      error("rd_data not zero after a read of a half that the sequencer does not own");
    end
  endtask

  // ===========================================================================
  // Reset pulse
  // ===========================================================================

  // The pins fall between clock edges. Inputs become unknown once the reset
  // has acted on the logic behind them, and are driven again as the pin rises.
  task automatic reset_pulse(input string name, input bit core, input bit cfg, input int expected_credits);
    logic [CTRL_DATA_BITS-1:0] read_data;

    phase   = name;
    credits = 0;
    if (core) core_rst_n = 1'b0;
    if (cfg) cfg_rst_n = 1'b0;

    fork
      #(RESET_NS);
      begin
        if (core) begin
          repeat (BUDGET_EDGES) @(posedge core_clk);
          core_checked = 1'b1;
          @(negedge core_clk);
          core_inputs_unknown();
        end
      end
      begin
        repeat (BUDGET_EDGES) @(posedge cfg_clk);
        cfg_checked = 1'b1;
        @(negedge cfg_clk);
        cfg_inputs_unknown();
      end
    join

    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    if (core) core_inputs_idle();
    cfg_inputs_idle();

    // Accesses from the first cycle after the pin rises
    fork
      access(1'b0, ADDR_ID, '0, read_data);
      array_read(1'b0);
    join
    if (read_data !== ID_VALUE) begin
      error($sformatf("ID read 0x%08h", read_data));
    end
    array_read(1'b1);

    repeat (SETTLE_CYCLES) @(negedge core_clk);
    for (int address = 0; address <= ADDR_TILES; address += 4) begin
      access(1'b0, 12'(address), '0, read_data);
    end
    access(1'b1, ADDR_CTRL, 32'h1, read_data);
    access(1'b1, ADDR_ERROR, 32'h7f, read_data);

    if (credits != expected_credits) begin
      error($sformatf("%0d credits after the reset, expected %0d", credits, expected_credits));
    end

    // Next pulse starts off the clock edges
    #(3.3);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    test_mode = 1'b0;
    scan_en   = 'x;
    scan_in   = 'x;
    core_rst_n = 1'bx;
    cfg_rst_n  = 1'bx;
    core_inputs_unknown();
    cfg_inputs_unknown();

    #(7.3);
    reset_pulse("both pins from power-up", 1'b1, 1'b1, CREDITS);
    reset_pulse("core_rst_n alone", 1'b1, 1'b0, CREDITS);
    reset_pulse("cfg_rst_n alone", 1'b0, 1'b1, 0);
    reset_pulse("both pins while running", 1'b1, 1'b1, CREDITS);

    $display("XCHECK budget %0d edges of the output's clock after the pin falls", BUDGET_EDGES);
    $display("XCHECK figure unknown_samples %0d", unknown_samples);
    $display("XCHECK figure errors %0d", errors);
    if (unknown_samples == 0 && errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
