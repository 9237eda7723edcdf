// Sizes and number formats shared by the top and the tile
package seaspray_pkg;

  // multiply-accumulate lanes per tile
  localparam int LANES = 4;

  // grid
  localparam int TILES = 16;
  localparam int LAYERS = 3;
  localparam int GRID = 32;
  localparam int BAND_ROWS = 2;
  localparam int POINTS_PER_BAND = LAYERS * BAND_ROWS * GRID;
  localparam int TAPS = 75;
  localparam int ITERATIONS = 8;

  // number formats
  localparam int VECTOR_WIDTH = 24;
  localparam int VECTOR_FRACTION = 20;
  localparam int WEIGHT_WIDTH = 18;
  localparam int WEIGHT_FRACTION = 16;
  localparam int TAP_WEIGHT_WIDTH = 19;
  localparam int SLOPE_WIDTH = 16;
  localparam int SLOPE_FRACTION = 12;
  localparam int STEP_WIDTH = 24;
  localparam int DOT_WIDTH = 64;
  localparam int RHS_SUM_WIDTH = 40;

  // bank row fields
  localparam int BANK_WIDTH = 128;
  localparam int BANK_ADDRESS_WIDTH = 8;
  localparam int FIELD_X = 0;
  localparam int FIELD_R = 24;
  localparam int FIELD_P = 48;
  localparam int FIELD_Q = 72;
  localparam int FIELD_B = 96;
  localparam int FIELD_PUPIL = 120;

  // weight memory
  localparam int WEIGHT_WORDS = 128;
  localparam int WEIGHT_ADDRESS_WIDTH = 7;
  localparam int WEIGHT_WORD_WIDTH = 64;
  localparam int STENCIL_BASE = 80;
  localparam int SLOPE_WORD_BASE = 96;

  // slope frames
  localparam int SENSORS = 6;
  localparam int SLOPE_MAP = 26;
  localparam int FRAME_BEATS = 2028;
  localparam int FRAME_WORDS = 507;
  localparam int SLOPE_WORD_WIDTH = 256;
  localparam int RHS_SLOPES = 13;
  localparam int RHS_WIDTH = RHS_SLOPES * SLOPE_WIDTH;

  // estimate stream
  localparam int ESTIMATE_BEATS = 768;

  // scan chains
  localparam int SCAN_CHAINS = 16;
  localparam int TILE_SCAN_CHAINS = 2;

  // tile control word on the tap_ bus
  localparam int TAP_SOURCE_WIDTH = 8;
  localparam int TC_MAC = 0;
  localparam int TC_FIRST = 1;
  localparam int TC_LAST = 2;
  localparam int TC_ROW = 3;
  localparam int TC_RHS = 4;
  localparam int TC_QUAD = 5;
  localparam int TC_SUM_FIRST = 9;
  localparam int TC_SUM_CLEAR = 10;
  localparam int TC_OP = 11;
  localparam int TC_INDEX = 14;
  localparam int TC_DOT_CLEAR = 19;
  localparam int TC_START = 20;
  localparam int TC_COLD = 21;
  localparam int TAP_CONTROL_WIDTH = 22;

  // bank operations named on the tap_ bus
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_LOAD = 3'd1;
  localparam logic [2:0] OP_SHIFT = 3'd2;
  localparam logic [2:0] OP_WRITE_BACK = 3'd3;
  localparam logic [2:0] OP_UPDATE = 3'd4;
  localparam logic [2:0] OP_OUTPUT = 3'd5;
  localparam logic [2:0] OP_RHS_WRITE = 3'd6;

  // what the broadcast makes of the weight word
  localparam logic [1:0] BCAST_NONE = 2'd0;
  localparam logic [1:0] BCAST_TAP = 2'd1;
  localparam logic [1:0] BCAST_SLOPE = 2'd2;
  localparam logic [1:0] BCAST_STENCIL = 2'd3;

  // tile pipeline
  localparam int ACC_WIDTH = 50;
  localparam int PRODUCT_WIDTH = VECTOR_WIDTH + TAP_WEIGHT_WIDTH;
  localparam int S_WIDTH = 19;
  localparam int WINDOW_COLUMNS = 2 * LANES + 4;
  localparam int WINDOW_ROWS = 6;

  // schedule offsets in cycles between the sequencer's slots and the tile pipeline
  localparam int WRITE_DELAY = 9;
  localparam int DOT_DELAY = 14;
  localparam int SHIFT_LEAD = 7;
  localparam int FILL_GAP = 8;

endpackage
