// Waterline-RTU shared constants

package rtu_pkg;

  // Sizing
  localparam int RAYS_PER_TILE = 16;
  localparam int TILES = 8;
  localparam int BANKS = 8;
  localparam int STACK_DEPTH = 8;

  // Widths
  localparam int RAY_BITS = 5;
  localparam int SLOT_BITS = 8;
  localparam int FP24_BITS = 24;
  localparam int DIST_BITS = 23;
  localparam int NODE_ADDR_BITS = 26;
  localparam int BEAT_BITS = 128;
  localparam int RAY_TERMS_BITS = 147;
  localparam int RAY_WORD_BITS = 256;
  localparam int STACK_WORD_BITS = 64;
  localparam int OUT_DATA_BITS = 42;

  // Lane kinds
  localparam logic [1:0] XBAR_NODE = 2'd0;
  localparam logic [1:0] XBAR_ROOT_TEST = 2'd1;
  localparam logic [1:0] XBAR_ROOT_LOAD = 2'd2;
  localparam logic [1:0] XBAR_MISS = 2'd3;

  // Grant kinds
  localparam logic [1:0] GRANT_READ = 2'd0;
  localparam logic [1:0] GRANT_ROOT = 2'd1;
  localparam logic [1:0] GRANT_FETCH = 2'd2;

  // Child types in beat 0
  localparam logic [7:0] CHILD_EMPTY = 8'd0;
  localparam logic [7:0] CHILD_NODE = 8'd1;
  localparam logic [7:0] CHILD_LEAF = 8'd2;

endpackage
