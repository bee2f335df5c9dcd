// ============================================================================
// zcull_pkg.sv
// Shared sizes, record fields and number format
// ============================================================================

package zcull_pkg;

  // ---------------------------------------------------------------- sizing
  localparam int LANES             = 1;
  localparam int TRIANGLE_INTERVAL = (LANES == 2) ? 2 : 3;
  localparam int TILE_LATENCY      = 24;
  localparam int VIEW_CREDITS      = 11;
  localparam int UPDATE_CREDITS    = 8;
  localparam int FIFO_DEPTH        = 64;
  localparam int SWEEP_WORDS       = 256;
  localparam int RESET_MIN_CYCLES  = 8;

  // ---------------------------------------------------------------- widths
  localparam int TRI_WIDTH   = 416;
  localparam int BIN_WIDTH   = 112;
  localparam int UPD_WIDTH   = 48;
  localparam int NUM_WIDTH   = 24;
  localparam int BC_WIDTH    = 288;
  localparam int RECT_WIDTH  = 20;
  localparam int DEPTH_WIDTH = 16;
  localparam int SCAN_CHAINS = 16;

  // ---------------------------------------------------------------- triangle record
  localparam int TRI_KIND_LSB = 0;
  localparam int TRI_VIEW_BIT = 3;
  localparam int TRI_TAG_LSB  = 4;
  localparam int TRI_WORD_LSB = 32;

  localparam logic [2:0] KIND_TRIANGLE = 3'd0;
  localparam logic [2:0] KIND_PARAMS   = 3'd1;
  localparam logic [2:0] KIND_CONTROL  = 3'd2;
  localparam logic [2:0] KIND_CLEAR    = 3'd3;

  // ---------------------------------------------------------------- bin record
  localparam int BIN_TAG_LSB   = 0;
  localparam int BIN_VIEW_BIT  = 24;
  localparam int BIN_CULL_BIT  = 25;
  localparam int BIN_MASK_LSB  = 26;
  localparam int BIN_EPOCH_LSB = 30;
  localparam int BIN_RECT_LSB  = 32;

  // ---------------------------------------------------------------- update record
  localparam int UPD_VIEW_BIT   = 0;
  localparam int UPD_QUAD_LSB   = 1;
  localparam int UPD_X_LSB      = 3;
  localparam int UPD_Y_LSB      = 8;
  localparam int UPD_FINE_LSB   = 13;
  localparam int UPD_COARSE_LSB = 29;
  localparam int UPD_EPOCH_LSB  = 45;

  // ---------------------------------------------------------------- internal number
  // {sign, exponent[7:0], fraction[14:0]}, bias 127, exponent 0 is zero
  localparam int NUM_FRAC_WIDTH = 15;
  localparam int NUM_EXP_WIDTH  = 8;
  localparam int NUM_EXP_BIAS   = 127;

endpackage
