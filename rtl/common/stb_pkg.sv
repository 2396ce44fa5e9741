// Shared constants of the stencil engine.
`ifndef STB_DERIV_OPS
`define STB_DERIV_OPS 9
`endif

package stb_pkg;

  // SIZING
  localparam int DERIV_OPS = `STB_DERIV_OPS;  // derivative operators per bank, 3 to 9

  // TILE GEOMETRY
  localparam int TILE_COLUMNS = 32;
  localparam int TILE_ROWS = 32;
  localparam int BANKS = 4;
  localparam int GROUPS = TILE_COLUMNS / BANKS;
  localparam int CELLS_PER_BANK = GROUPS * TILE_ROWS;
  localparam int SLOTS_PER_SWEEP = CELLS_PER_BANK;

  // SAMPLE FORMATS
  localparam int SAMPLE_BITS = 20;
  localparam int COEF_BITS = 16;
  localparam int EXP_BITS = 8;
  localparam int DEPTH_BITS = 10;
  localparam int CELL_WORD_BITS = 308;
  localparam int RESULT_BITS = 120;
  localparam int XTAP_OUT_BITS = 60;
  localparam int XTAP_IN_BITS = 180;

  // FIELD INDICES
  // Order of FIELD_EXP and SUM_EXP, and of the FP32 fields in a stream cell.
  localparam int F_VX = 0;
  localparam int F_VY = 1;
  localparam int F_VZ = 2;
  localparam int F_SXX = 3;
  localparam int F_SYY = 4;
  localparam int F_SZZ = 5;
  localparam int F_SXY = 6;
  localparam int F_SXZ = 7;
  localparam int F_SYZ = 8;
  localparam int FIELDS = 9;

  // COEFFICIENT INDICES
  localparam int C_BX = 0;
  localparam int C_BY = 1;
  localparam int C_BZ = 2;
  localparam int C_LAM2MU = 3;
  localparam int C_LAM = 4;
  localparam int C_MUXY = 5;
  localparam int C_MUXZ = 6;
  localparam int C_MUYZ = 7;
  localparam int COEFS = 8;

  // COEFFICIENT EXPONENT KINDS
  localparam int K_BUOYANCY = 0;
  localparam int K_NORMAL = 1;
  localparam int K_SHEAR = 2;
  localparam int COEF_KINDS = 3;

  // RUN CONFIGURATION AT RESET
  localparam logic [DEPTH_BITS-1:0] RESET_DEPTH = 10'd32;
  localparam logic [DEPTH_BITS-1:0] RESET_TILES = 10'd1;
  localparam logic [11:0] RESET_STAGGER = 12'h54E;

  // PHASES
  localparam logic PHASE_V = 1'b0;
  localparam logic PHASE_S = 1'b1;

endpackage
