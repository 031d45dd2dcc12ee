// Sizes shared by every level of the tone mapping engine.
package ltm_pkg;

  // GRID
  localparam int LUMA_BINS = 12;                            // nearest the planned sizes at first synthesis
  localparam int GRID_COLS = 17;
  localparam int GRID_ROWS = 10;
  localparam int GRID_WORDS = GRID_COLS * GRID_ROWS * LUMA_BINS;
  localparam int GRID_MACROS = (GRID_WORDS + 255) / 256;
  localparam int COL_BITS = 5;
  localparam int ROW_BITS = 4;
  localparam int BIN_BITS = 5;

  // GAINS
  localparam int GAIN_BITS = 16;
  localparam int GAIN_ONE = 4096;
  localparam int GAIN_WORDS = (LUMA_BINS + 3) / 4;           // 64-bit bank words per vertex column
  localparam int COLUMN_BITS = GAIN_BITS * LUMA_BINS;        // one vertex column of gains
  localparam int CURVE_POINTS = 64;

  // PIXELS
  localparam int PIXEL_BITS = 36;
  localparam int LANES = 4;
  localparam int MAX_WIDTH = 1936;

  // ACCUMULATOR
  localparam int COUNT_BITS = 18;
  localparam int SUM_BITS = 30;
  localparam int GRID_COUNT_BITS = 24;
  localparam int GRID_SUM_BITS = 36;

  // SCAN
  localparam int LANE_CHAINS = 6;
  localparam int GRID_CHAINS = 6;
  localparam int TOP_CHAINS = 8;
  localparam int ALL_CHAINS = TOP_CHAINS + GRID_CHAINS + LANES * LANE_CHAINS;

endpackage
