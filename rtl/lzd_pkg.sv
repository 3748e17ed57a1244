package lzd_pkg;

  // copy width, set from the trial synthesis
`ifdef LZD_COPY_BYTES
  localparam int COPY_BYTES = `LZD_COPY_BYTES;
`else
  localparam int COPY_BYTES = 16;
`endif

  // history window
  localparam int BANKS = 8;
  localparam int BANK_ROWS = 2048;
  localparam int ROW_BITS = 11;
  localparam int WORD_BITS = 39;
  localparam int WINDOW_BYTES = 65536;

  // token and literal queues
  localparam int QUEUE_ENTRIES = 128;
  localparam int QUEUE_ADDR_BITS = 7;
  localparam int TOKEN_INDEX_BITS = 9;
  localparam int LITERAL_INDEX_BITS = 12;
  localparam int LITERAL_QUEUE_BYTES = 2048;

  // checkpoints and replay
  localparam int CHECKPOINT_BYTES = 1024;
  localparam int CHECKPOINT_ENTRIES = 96;
  localparam int MAX_REPLAYS = 3;

  // output beats
  localparam int BEAT_BYTES = 32;
  localparam int POSITION_BITS = 32;

  // token fields: {literals[31:24], match_code[23:16], offset[15:0]}
  // a token with offset zero is a control token, its kind in match_code[7:6]
  localparam logic [1:0] CONTROL_LITERALS = 2'b00;
  localparam logic [1:0] CONTROL_END = 2'b01;
  localparam logic [1:0] CONTROL_NOP = 2'b11;
  localparam int MATCH_BIAS = 4;
  localparam int MATCH_CODE_MAX = 255;
  localparam int LITERAL_RUN_MAX = 1024;

  // error codes in STATUS.CODE
  localparam logic [3:0] ERROR_NONE = 4'd0;
  localparam logic [3:0] ERROR_FORMAT = 4'd1;
  localparam logic [3:0] ERROR_OFFSET = 4'd2;
  localparam logic [3:0] ERROR_PARITY = 4'd3;
  localparam logic [3:0] ERROR_REFETCH = 4'd4;
  localparam logic [3:0] ERROR_RESET_ABORT = 4'd5;

endpackage
