// -----------------------------------------------------------------------------
// lfc_pkg.sv
// Fabric sizes shared by every unit
// -----------------------------------------------------------------------------
package lfc_pkg;

  // Quadrant fabric
  localparam int ROWS        = 7;
  localparam int COLUMNS     = 4;
  localparam int SITES       = 5;
  localparam int LANES       = 8;
  localparam int TRACKS      = 32;
  localparam int CFG_BITS    = 192;
  localparam int QUAD_SRAMS  = 3 * ROWS;
  localparam int GS_TRACKS   = 16 * ROWS;
  localparam int FOLDS       = 64;

  // Scan chains
  localparam int QUAD_CHAINS     = 4;
  localparam int TOP_FCLK_CHAINS = 4;
  localparam int TOP_CCLK_CHAINS = 1;
  localparam int SCAN_CHAINS     = 4 * QUAD_CHAINS + TOP_FCLK_CHAINS + TOP_CCLK_CHAINS;

  // Global switch
  localparam int TOP_SRAMS      = 8;
  localparam int GS_SELECT_BITS = 2048;
  localparam int LINK_CODE_BITS = (128 * ROWS + 1280 <= 2048) ? 3 : 2;

  // Fold reset copies of the switch registers, one for every 16 of them:
  // the quadrants' gs_in first, then the chip link and the neighbour outputs
  localparam int RESET_GROUP     = 16;
  localparam int GS_RESET_BASE   = 0;
  localparam int LINK_RESET_BASE = 4 * ((GS_TRACKS + RESET_GROUP - 1) / RESET_GROUP);
  localparam int WEST_RESET_BASE = LINK_RESET_BASE + 256 / RESET_GROUP;
  localparam int EAST_RESET_BASE = WEST_RESET_BASE + 128 / RESET_GROUP;
  localparam int SWITCH_RESETS   = EAST_RESET_BASE + 128 / RESET_GROUP;

endpackage
