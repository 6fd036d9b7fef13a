// Wulfenite-TCON package

package tcon_pkg;

  // Grid and timing constants
  localparam int ZONE_COLS = 16;
  localparam int ZONE_ROWS = 8;
  localparam int ZONES = ZONE_COLS * ZONE_ROWS;
  localparam int MAC_LANES = 2;
  localparam int MIN_FIELD_CYCLES = 18432;

  // Table numbers on the host table bus
  localparam logic [2:0] TABLE_DEGAMMA = 3'd0;
  localparam logic [2:0] TABLE_COEF = 3'd1;
  localparam logic [2:0] TABLE_SPREAD = 3'd2;
  localparam logic [2:0] TABLE_RECIP = 3'd3;
  localparam logic [2:0] TABLE_PANEL = 3'd4;

  // Macro order in the MBIST status
  localparam int BIST_DEGAMMA = 0;
  localparam int BIST_STATS0 = 1;
  localparam int BIST_STATS1 = 2;
  localparam int BIST_COEF0 = 3;
  localparam int BIST_COEF1 = 4;
  localparam int BIST_ITER0 = 5;
  localparam int BIST_ITER1 = 6;
  localparam int BIST_FIELD = 7;
  localparam int BIST_SPREAD = 8;
  localparam int BIST_RECIP = 9;
  localparam int BIST_PANEL = 10;
  localparam int BIST_MACROS = 11;

  // MBIST broadcast from the controller to every collar
  typedef struct packed {
    logic       mode;
    logic       men;
    logic       wen;
    logic       ren;
    logic [8:0] addr;
    logic       data;
    logic       compare;
    logic [8:0] compare_addr;
    logic       expect_bit;
  } bist_ctl_t;

endpackage
