package gemm_pkg;

  // array size
  localparam int TILE_ROWS = 8;
  localparam int TILE_COLS = 4;
  localparam int ARRAY_ROWS = 2;
  localparam int ARRAY_COLS = 4;
  localparam int RESULT_ROWS = ARRAY_ROWS * TILE_ROWS;
  localparam int RESULT_COLS = ARRAY_COLS * TILE_COLS;
  localparam int TILES = ARRAY_ROWS * ARRAY_COLS;

  // operands and slices
  localparam int INNER = 64;
  localparam int SLICES = 7;
  localparam int WEIGHTS = 7;
  localparam int PAIRS = 28;
  localparam int PRODUCT_CYCLES = PAIRS * INNER;

  // stream framing
  localparam int BEAT_LANES = 4;
  localparam int A_BEATS_PER_K = (TILE_ROWS + 1) / 2;
  localparam int B_BEATS_PER_K = RESULT_COLS / BEAT_LANES;
  localparam int A_BEATS = INNER * A_BEATS_PER_K;
  localparam int B_BEATS = INNER * B_BEATS_PER_K;
  localparam int TILE_BEATS = A_BEATS + B_BEATS;
  localparam int RESULT_BEATS = RESULT_ROWS * RESULT_COLS / BEAT_LANES;

  // widths
  localparam int EXP_WIDTH = 11;
  localparam int ACC_WIDTH = 32;
  localparam int PRODUCT_WIDTH = 16;
  localparam int SUM_WIDTH = 74;
  localparam int SUM_WORD = 128;
  localparam int A_SLICE_BITS = 8 * RESULT_ROWS;
  localparam int B_SLICE_BITS = 8 * RESULT_COLS;

  // ring
  localparam int RING_WIDTH = 16;
  localparam int RING_NODES = 1 + TILES;
  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ_RESPONSE = 2'd2;
  localparam logic [1:0] RING_WRITE_RESPONSE = 2'd3;

  // top node registers
  localparam logic [3:0] TOP_ID = 4'h0;
  localparam logic [3:0] TOP_CONFIG = 4'h1;
  localparam logic [3:0] TOP_STATUS = 4'h2;
  localparam logic [3:0] TOP_CLEAR = 4'h3;
  localparam logic [15:0] ENGINE_ID = 16'hB0E1;

  // tile node registers
  localparam logic [3:0] TILE_ENABLE = 4'h0;
  localparam logic [3:0] TILE_STATUS = 4'h1;
  localparam logic [3:0] TILE_CLEAR = 4'h2;

  // default NaN
  localparam logic [63:0] DEFAULT_NAN = 64'h7FF8_0000_0000_0000;

endpackage
