// =============================================================================
// wds_regs.sv  Control port and register map
// =============================================================================

module wds_regs
  import wds_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       xing_reset,

  input  logic                       ctrl_req,
  input  logic                       ctrl_we,
  input  logic [CTRL_ADDR_BITS-1:0]  ctrl_addr,
  input  logic [CTRL_DATA_BITS-1:0]  ctrl_wdata,
  output logic                       ctrl_ack,
  output logic [CTRL_DATA_BITS-1:0]  ctrl_rdata,

  output logic [CONTROL_BITS-1:0]    control_word,
  output logic                       control_send,
  input  logic                       control_idle,
  input  logic [ERROR_BITS-1:0]      status_error,
  input  logic [TILE_COUNT_BITS-1:0] status_tiles,
  input  logic [HALVES-1:0]          status_owners,
  input  logic                       status_idle,
  input  logic                       status_delivered,
  input  logic                       status_valid
);

  // ===========================================================================
  // Request decode
  // ===========================================================================

  logic                      control_wait;
  logic                      request;
  logic                      select_id;
  logic                      select_ctrl;
  logic                      select_status;
  logic                      select_error;
  logic                      select_tiles;
  logic                      write_ctrl;
  logic [ERROR_BITS-1:0]     error_clear;
  logic [ERROR_BITS-1:0]     error_flags;
  logic [CTRL_DATA_BITS-1:0] read_data;

  // The cycle that drives ctrl_ack ignores the request, which the requester
  // drops only after it has seen the ack. After a reset, requests wait for
  // the first status snapshot.
  assign request       = ctrl_req && !ctrl_ack && !control_wait && !xing_reset && status_valid;

  assign select_id     = ctrl_addr[CTRL_ADDR_BITS-1:2] == ADDR_ID[CTRL_ADDR_BITS-1:2];
  assign select_ctrl   = ctrl_addr[CTRL_ADDR_BITS-1:2] == ADDR_CTRL[CTRL_ADDR_BITS-1:2];
  assign select_status = ctrl_addr[CTRL_ADDR_BITS-1:2] == ADDR_STATUS[CTRL_ADDR_BITS-1:2];
  assign select_error  = ctrl_addr[CTRL_ADDR_BITS-1:2] == ADDR_ERROR[CTRL_ADDR_BITS-1:2];
  assign select_tiles  = ctrl_addr[CTRL_ADDR_BITS-1:2] == ADDR_TILES[CTRL_ADDR_BITS-1:2];

  assign write_ctrl    = request && ctrl_we && select_ctrl;
  assign error_clear   = request && ctrl_we && select_error ? ctrl_wdata[ERROR_BITS-1:0] : '0;

  // ===========================================================================
  // CTRL and ERROR
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      control_word <= CTRL_RESET;
      error_flags  <= '0;
    end else begin
      if (write_ctrl) begin
        control_word <= ctrl_wdata[CONTROL_BITS-1:0];
      end
      error_flags <= (error_flags & ~error_clear) | status_error;
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  always_comb begin
    read_data = '0;
    if (select_id) begin
      read_data = ID_VALUE;
    end
    if (select_ctrl) begin
      read_data[CONTROL_BITS-1:0] = control_word;
    end
    if (select_status) begin
      read_data[HALVES+1:0] = {status_delivered, status_idle, status_owners};
    end
    if (select_error) begin
      read_data[ERROR_BITS-1:0] = error_flags;
    end
    if (select_tiles) begin
      read_data = status_tiles;
    end
  end

  // ===========================================================================
  // Acknowledge
  // ===========================================================================

  // A CTRL write is acknowledged once the crossing has delivered the new word
  // to the core, every other access on the next edge.
  always_ff @(posedge clk) begin
    if (xing_reset) begin
      control_send <= 1'b0;
      control_wait <= 1'b0;
      ctrl_ack     <= 1'b0;
      ctrl_rdata   <= '0;
    end else begin
      control_send <= write_ctrl;
      control_wait <= write_ctrl || (control_wait && !control_idle);
      ctrl_ack     <= (request && !write_ctrl) || (control_wait && control_idle);
      ctrl_rdata   <= request && !ctrl_we ? read_data : '0;
    end
  end

endmodule
