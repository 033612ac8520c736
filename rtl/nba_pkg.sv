// Salak-NBA package

package nba_pkg;

  // sizing
  parameter int ENGINES = 2;
  parameter int SLICES = 8;

  // widths
  parameter int CHUNK_BITS = 256;
  parameter int BEAT_BITS = 128;
  parameter int LANE_BITS = 32;
  parameter int RES_BITS = LANE_BITS * ENGINES;
  parameter int LD_USER_BITS = 9;
  parameter int RING_TX_TAG_BITS = 7;
  parameter int RING_RX_TAG_BITS = 5;

  // operation modes
  parameter logic [1:0] MODE_PROJECTION = 2'd0;
  parameter logic [1:0] MODE_SCORE = 2'd1;
  parameter logic [1:0] MODE_VALUE_PROJECTION = 2'd2;
  parameter logic [1:0] MODE_SCORE_TIMES_VALUE = 2'd3;

  // load targets
  parameter logic [2:0] TARGET_TOKEN_0 = 3'd0;
  parameter logic [2:0] TARGET_TOKEN_1 = 3'd1;
  parameter logic [2:0] TARGET_VALUE_WEIGHT_0 = 3'd2;
  parameter logic [2:0] TARGET_VALUE_WEIGHT_1 = 3'd3;
  parameter logic [2:0] TARGET_SCORE_TILE = 3'd4;

  // row bursts
  parameter int ROW_BEATS = 64;
  parameter int BEAT_FIFO_DEPTH = 16;
  parameter int ROW_OPEN_QUIET = 16;

  // results
  parameter int RESULT_FIFO_DEPTH = 16;

endpackage
