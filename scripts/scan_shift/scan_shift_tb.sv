// =============================================================================
// scan_shift_tb.sv  Scan shift bench of the laid-out netlist
// =============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int       CYCLES = 1024;
  localparam int      CHAINS = 16;
  localparam realtime PERIOD = 10.0;

  logic              core_clk = 1'b0;
  logic              cfg_clk  = 1'b0;
  logic              scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;
  string             trace_file;
  integer            trace;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // Functional inputs are held low. With scan_en high every flop loads its
  // scan input, so their values do not reach the chains.
  wds dut (
    .core_clk          (core_clk),
    .core_rst_n        (1'b1),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (1'b1),
    .dma_valid         (1'b0),
    .dma_sot           (1'b0),
    .dma_eot           (1'b0),
    .dma_last          (1'b0),
    .dma_data          ('0),
    .dma_credit        (),
    .rd_en             (1'b0),
    .rd_addr           ('0),
    .rd_data           (),
    .seq_fill_valid    (),
    .seq_fill_ready    ('0),
    .seq_release_valid ('0),
    .seq_release_ready (),
    .ctrl_req          (1'b0),
    .ctrl_we           (1'b0),
    .ctrl_addr         ('0),
    .ctrl_wdata        ('0),
    .ctrl_ack          (),
    .ctrl_rdata        (),
    .test_mode         (1'b1),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Both clocks rise together. The scan inputs change at the start of each
  // cycle and the scan outputs are sampled just before the rising edge, so a
  // sample at cycle n holds the state after n edges.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "SCAN_SHIFT needs +pattern=FILE and +trace=FILE");
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "SCAN_SHIFT cannot write %s", trace_file);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if ($isunknown(pattern[cycle])) begin
        $fatal(1, "SCAN_SHIFT pattern line %0d is missing", cycle + 1);
      end
      scan_in = pattern[cycle];
      #(0.4 * PERIOD);
      $fwrite(trace, "%b\n", scan_out);
      #(0.1 * PERIOD);
      core_clk = 1'b1;
      cfg_clk  = 1'b1;
      #(0.5 * PERIOD);
      core_clk = 1'b0;
      cfg_clk  = 1'b0;
    end

    $fclose(trace);
    $display("SCAN_SHIFT done %0d cycles", CYCLES);
    $finish;
  end

endmodule
