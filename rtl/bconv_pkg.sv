// ============================================================================
// bconv_pkg.sv : sizes and options shared by every level
// ============================================================================

package bconv_pkg;

  // Product multipliers per lane (1 or 2). One multiplier came nearest the
  // lane's planned 24,000 cells at the first synthesis (runs/lane_multipliers.rst).
  localparam int LANE_MULTIPLIERS = 1;

  // Bank scheduler policy: 0 rotation, 1 oldest block first
  localparam int SCHED_OLDEST_FIRST = 0;

  // Widths
  localparam int RESIDUE_WIDTH = 28;
  localparam int WORD_WIDTH    = 29;
  localparam int LANES         = 4;
  localparam int READ_PORTS    = 8;
  localparam int BANKS         = 16;

  // Configuration spaces
  localparam logic [2:0] SPACE_SETTINGS      = 3'd0;
  localparam logic [2:0] SPACE_TABLE0        = 3'd1;
  localparam logic [2:0] SPACE_TABLE1        = 3'd2;
  localparam logic [2:0] SPACE_SOURCE_MODULI = 3'd3;
  localparam logic [2:0] SPACE_SOURCE_DIGITS = 3'd4;
  localparam logic [2:0] SPACE_TARGET_MODULI = 3'd5;
  localparam logic [2:0] SPACE_TARGET_DIGITS = 3'd6;

endpackage
