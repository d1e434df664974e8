// Shared sizes, field positions and register map
package xbar_pkg;

  // Sizing
  localparam int PORTS = 8;
  localparam int QUEUE_DEPTH = 3;
  localparam int BEATS = 4;
  localparam int DATA_WIDTH = 64;
  localparam int SIDE_WIDTH = 24;
  localparam int TAG_WIDTH = 24;
  localparam int TIME_WIDTH = 16;
  localparam int FLOWS = 256;

  // Row bus side band, beat 0
  localparam int SIDE_DEST_LSB = 0;
  localparam int SIDE_ELIG_TIME_LSB = 3;
  localparam int SIDE_ELIGIBLE_BIT = 19;
  localparam int SIDE_OVERDUE_BIT = 20;

  // Row bus side band, beat 1
  localparam int SIDE_DEADLINE_LSB = 0;
  localparam int SIDE_FLOW_LSB = 16;

  // Flow state word
  localparam int STATE_INCR_LSB = 0;
  localparam int STATE_FIN_LSB = 16;
  localparam int STATE_TOK_LSB = 36;
  localparam int FIN_WIDTH = 20;
  localparam int TOK_WIDTH = 3;
  localparam logic [15:0] DEFAULT_INCR = 16'h0010;

  // Increment bound: every cell of a flow that can wait in the eight tiles, the full token
  // bucket, the cells held in a shaper and one spare. K * incr must stay below 2^19.
  localparam int INCR_BOUND_K = 8 * QUEUE_DEPTH + 7 + 4;

  // Background sweep
  localparam int SWEEP_INTERVAL = 128;
  localparam int SWEEP_LAG_LIMIT = 16384;

  // Register chain header
  localparam int CHAIN_RESPONSE_BIT = 7;
  localparam int CHAIN_WRITE_BIT = 6;
  localparam int CHAIN_SEQUENCE_BIT = 5;
  localparam int CHAIN_TILE_LSB = 2;
  localparam int CHAIN_REG_LSB = 0;

  // Tile registers
  localparam logic [1:0] TILE_REG_ID = 2'd0;
  localparam logic [1:0] TILE_REG_CTRL = 2'd1;
  localparam logic [1:0] TILE_REG_CELLS = 2'd2;
  localparam logic [1:0] TILE_REG_OVERDUE = 2'd3;

  // AXI4-Lite map
  localparam logic [15:0] ADDR_VERSION = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_TILE_BASE = 16'h0100;
  localparam logic [15:0] ADDR_RATE_BASE = 16'h2000;
  localparam logic [31:0] VERSION = 32'h5842_0001;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

endpackage
