// =============================================================================
// wds_pkg.sv  Shared sizes and register map
// =============================================================================

`ifndef WDS_LANES
`define WDS_LANES 2
`endif

package wds_pkg;

  // ===========================================================================
  // Data path
  // ===========================================================================

  localparam int LANES           = `WDS_LANES;
  localparam int COLUMNS         = 4;
  localparam int HALVES          = 2;
  localparam int BEAT_BITS       = 256;
  localparam int BLOCK_BITS      = 128;
  localparam int BLOCK_INDEX     = 6;
  localparam int SLOT_BITS       = 4;
  localparam int READ_BITS       = COLUMNS * BLOCK_BITS;
  localparam int READ_ADDR_BITS  = 9;
  localparam int BANK_ADDR_BITS  = 8;
  localparam int FIFO_DEPTH      = 128;
  localparam int FIFO_ADDR_BITS  = 7;
  localparam int CREDIT_BITS     = 8;

  // ===========================================================================
  // Registers and crossings
  // ===========================================================================

  localparam int CTRL_ADDR_BITS  = 12;
  localparam int CTRL_DATA_BITS  = 32;
  localparam int CONTROL_BITS    = 1;
  localparam int ERROR_BITS      = 7;
  localparam int TILE_COUNT_BITS = 32;
  localparam int SCAN_CHAINS     = 16;

  localparam logic [CTRL_ADDR_BITS-1:0] ADDR_ID     = 12'h000;
  localparam logic [CTRL_ADDR_BITS-1:0] ADDR_CTRL   = 12'h004;
  localparam logic [CTRL_ADDR_BITS-1:0] ADDR_STATUS = 12'h008;
  localparam logic [CTRL_ADDR_BITS-1:0] ADDR_ERROR  = 12'h00C;
  localparam logic [CTRL_ADDR_BITS-1:0] ADDR_TILES  = 12'h010;

  localparam logic [CTRL_DATA_BITS-1:0] ID_VALUE    = 32'h5744_5300;
  localparam logic [CONTROL_BITS-1:0]   CTRL_RESET  = 1'b1;

endpackage
