// Shared parameters and encodings of catalina-infl
package infl_pkg;

  // Sizing
  localparam int CANDIDATES = 4;
  localparam int SLOTS = (CANDIDATES - 1 < 4) ? CANDIDATES - 1 : 4;
  localparam int STREAMS = 4;

  // Token kinds
  localparam logic [1:0] KIND_LITERAL = 2'd0;
  localparam logic [1:0] KIND_MATCH = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  // End-of-stream status
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BAD_BLOCK_TYPE = 4'd1;
  localparam logic [3:0] STATUS_STORED_LENGTH = 4'd2;
  localparam logic [3:0] STATUS_BAD_CODE_LENGTHS = 4'd3;
  localparam logic [3:0] STATUS_BAD_SYMBOL = 4'd4;
  localparam logic [3:0] STATUS_DISTANCE_TOO_FAR = 4'd5;
  localparam logic [3:0] STATUS_TRUNCATED = 4'd6;
  localparam logic [3:0] STATUS_BAD_WRAPPER = 4'd7;
  localparam logic [3:0] STATUS_FABRIC_RESET = 4'd8;

  // Stream formats
  localparam logic [1:0] FORMAT_RAW = 2'd0;
  localparam logic [1:0] FORMAT_ZLIB = 2'd1;
  localparam logic [1:0] FORMAT_GZIP = 2'd2;

  // Data link commands
  localparam logic [2:0] COMMAND_START = 3'd1;
  localparam logic [2:0] COMMAND_FINISH = 3'd2;
  localparam logic [2:0] COMMAND_CREDIT = 3'd3;

  // Fill bus targets
  localparam logic [1:0] TABLE_LITLEN = 2'd0;
  localparam logic [1:0] TABLE_DISTANCE = 2'd1;
  localparam logic [1:0] TABLE_LONG = 2'd2;

  // Table entry types
  localparam logic [1:0] ENTRY_SINGLE = 2'd0;
  localparam logic [1:0] ENTRY_PAIR = 2'd1;
  localparam logic [1:0] ENTRY_OVERFLOW = 2'd2;
  localparam logic [1:0] ENTRY_INVALID = 2'd3;

  // Lane word FIFO depth, as the top counts it
  localparam int LANE_WORDS = 4;

endpackage
