// =============================================================================
// wds_cdc.sv  Control and status crossings between the clocks
// =============================================================================

module wds_cdc
  import wds_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_xing_reset,
  input  logic [ERROR_BITS-1:0]      err_event,
  input  logic [TILE_COUNT_BITS-1:0] tile_count,
  input  logic [HALVES-1:0]          sequencer_owns,
  input  logic                       core_idle,
  output logic [CONTROL_BITS-1:0]    control,
  output logic                       control_delivered,

  input  logic                       cfg_clk,
  input  logic                       cfg_xing_reset,
  input  logic [CONTROL_BITS-1:0]    control_word,
  input  logic                       control_send,
  output logic                       control_idle,
  output logic [ERROR_BITS-1:0]      status_error,
  output logic [TILE_COUNT_BITS-1:0] status_tiles,
  output logic [HALVES-1:0]          status_owners,
  output logic                       status_idle,
  output logic                       status_delivered,
  output logic                       status_valid
);

  // Both crossings are a request toggle with held data and an acknowledge
  // toggle. The receiver loads its register only on the synchronized request
  // edge and returns the request it has seen as the acknowledge.

  // ===========================================================================
  // Control word, cfg end
  // ===========================================================================

  logic                    control_request;
  logic                    control_pending;
  logic                    control_acknowledge;
  logic                    control_busy;
  logic                    control_start;
  logic [CONTROL_BITS-1:0] control_held;
  logic                    control_seen;

  wds_sync control_acknowledge_sync (
    .clk       (cfg_clk),
    .test_mode (1'b0),
    .d         (control_seen),
    .q         (control_acknowledge)
  );

  assign control_busy  = control_request != control_acknowledge;
  assign control_start = (control_pending || control_send) && !control_busy;
  assign control_idle  = !control_pending && !control_send && !control_busy;

  // A reset leaves one send pending, so that the core gets the word once
  // both domains are out of reset.
  always_ff @(posedge cfg_clk) begin
    if (cfg_xing_reset) begin
      control_request <= 1'b0;
      control_pending <= 1'b1;
    end else begin
      control_request <= control_request ^ control_start;
      control_pending <= (control_pending || control_send) && control_busy;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (control_start) begin
      control_held <= control_word;
    end
  end

  // ===========================================================================
  // Control word, core end
  // ===========================================================================

  logic control_request_synced;

  wds_sync control_request_sync (
    .clk       (core_clk),
    .test_mode (1'b0),
    .d         (control_request),
    .q         (control_request_synced)
  );

  always_ff @(posedge core_clk) begin
    if (core_xing_reset) begin
      control_seen      <= 1'b0;
      control_delivered <= 1'b0;
      control           <= CTRL_RESET;
    end else begin
      control_seen <= control_request_synced;
      if (control_request_synced != control_seen) begin
        control_delivered <= 1'b1;
        control           <= control_held;
      end
    end
  end

  // ===========================================================================
  // Status snapshot, core end
  // ===========================================================================

  localparam int STATUS_BITS = ERROR_BITS + TILE_COUNT_BITS + HALVES + 2;

  logic                   status_request;
  logic                   status_acknowledge;
  logic                   status_capture;
  logic [ERROR_BITS-1:0]  error_pending;
  logic [STATUS_BITS-1:0] status_held;
  logic                   status_seen;

  wds_sync status_acknowledge_sync (
    .clk       (core_clk),
    .test_mode (1'b0),
    .d         (status_seen),
    .q         (status_acknowledge)
  );

  // A new snapshot is taken as soon as the last one is acknowledged.
  assign status_capture = status_request == status_acknowledge;

  always_ff @(posedge core_clk) begin
    if (core_xing_reset) begin
      status_request <= 1'b0;
      error_pending  <= '0;
    end else begin
      status_request <= status_request ^ status_capture;
      error_pending  <= status_capture ? '0 : error_pending | err_event;
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_capture) begin
      status_held <= {error_pending | err_event, tile_count, sequencer_owns, core_idle, control_delivered};
    end
  end

  // ===========================================================================
  // Status snapshot, cfg end
  // ===========================================================================

  logic status_request_synced;
  logic status_arrived;

  wds_sync status_request_sync (
    .clk       (cfg_clk),
    .test_mode (1'b0),
    .d         (status_request),
    .q         (status_request_synced)
  );

  assign status_arrived = status_request_synced != status_seen;

  // The copies read as cleared until the first snapshot after the reset
  // arrives, so status_valid holds the register port until then.
  always_ff @(posedge cfg_clk) begin
    if (cfg_xing_reset) begin
      status_seen      <= 1'b0;
      status_valid     <= 1'b0;
      status_error     <= '0;
      status_tiles     <= '0;
      status_owners    <= '0;
      status_idle      <= 1'b0;
      status_delivered <= 1'b0;
    end else begin
      status_seen  <= status_request_synced;
      status_valid <= status_valid || status_arrived;
      status_error <= status_arrived ? status_held[STATUS_BITS-1 -: ERROR_BITS] : '0;
      if (status_arrived) begin
        {status_tiles, status_owners, status_idle, status_delivered} <= status_held[STATUS_BITS-ERROR_BITS-1:0];
      end
    end
  end

endmodule
