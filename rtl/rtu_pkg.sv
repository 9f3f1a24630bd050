// Sizes, kinds and credit depths shared by the tile and the top.
package rtu_pkg;

  // SIZING
  localparam int SLOTS = 4;  // ray slots per tile
  localparam int SLOT_BITS = 3;
  localparam int TILES = 12;
  localparam int TILE_BITS = 4;
  localparam int NODE_BITS = 24;
  localparam int STACK_DEPTH = 6;
  localparam int REGION = 512 / (TILES * SLOTS);  // spill entries per ray
  localparam int QUEUE_DEPTH = 4 * SLOTS;  // tile outbound messages

  // ARITHMETIC LATENCIES
  localparam int TESTER_LATENCY = 9;  // node in to sorted children out
  localparam int RECIPROCAL_LATENCY = 10;  // start to done

  // CREDITS AND QUEUES
  localparam int REQ_CREDITS = 2;
  localparam int MSG_CREDITS = 2;
  localparam int TRI_CREDITS = 8;
  localparam int FILL_DEPTH = 8;
  localparam int RESET_CYCLES = 4;

  // PORT WIDTHS
  localparam int NODE_DATA_BITS = 440;
  localparam int CMD_DATA_BITS = 160;
  localparam int MSG_DATA_BITS = 104;

  // COMMAND KINDS
  localparam logic [1:0] CMD_INSTALL0 = 2'd0;
  localparam logic [1:0] CMD_INSTALL1 = 2'd1;
  localparam logic [1:0] CMD_LEAF_RESPONSE = 2'd2;
  localparam logic [1:0] CMD_REFILL = 2'd3;

  // MESSAGE KINDS
  localparam logic [2:0] MSG_LEAF = 3'd0;
  localparam logic [2:0] MSG_SPILL = 3'd1;
  localparam logic [2:0] MSG_REFILL = 3'd2;
  localparam logic [2:0] MSG_RESULT = 3'd3;
  localparam logic [2:0] MSG_CONTINUATION = 3'd4;

  // CHILD TYPES
  localparam logic [1:0] CHILD_INTERNAL = 2'd1;
  localparam logic [1:0] CHILD_LEAF = 2'd2;

  // TILE STATE
  localparam int SPILL_COUNT_BITS = $clog2(REGION + 1);  // spill entries held, 0 to REGION
  localparam int LEAF_COUNT_BITS = 7;  // leaves in flight per ray

  // TOP
  localparam int ROWS = 2;
  localparam int ROW_TILES = TILES / ROWS;  // tiles on one row bus
  localparam int ROW_INDEX_BITS = 3;
  localparam int SLOT_INDEX_BITS = $clog2(SLOTS);  // slot bits that the top stores, zero-extended at the tile ports
  localparam int MSG_KEEP_BITS = 99;  // message payload bits that any kind uses
  localparam int RAY_STATE_BITS = 256;
  localparam int MISS_DEPTH = 16;

endpackage
