module lzd_copy_engine
  import lzd_pkg::*;
(
 input logic clock,
 input logic reset,
 input logic half_edge_next,
 input logic quarter_edge_next,
 input logic job_start,
 input logic job_abort,
 input logic [1:0] queue_token_valid,
 input logic [31:0] queue_token_0,
 input logic [31:0] queue_token_1,
 input logic [TOKEN_INDEX_BITS-1:0] queue_token_index,
 input logic [5:0] queue_literal_available,
 input logic [255:0] queue_literal_window,
 input logic [LITERAL_INDEX_BITS-1:0] queue_literal_index,
 output logic [1:0] token_pop,
 output logic [5:0] literal_pop,
 output logic checkpoint_load,
 output logic [TOKEN_INDEX_BITS-1:0] checkpoint_token_index,
 output logic [LITERAL_INDEX_BITS-1:0] checkpoint_literal_index,
 output logic replay,
 output logic beat_valid,
 input logic beat_ready,
 output logic [255:0] beat_data,
 output logic [5:0] beat_bytes,
 output logic beat_last,
 output logic beat_mark,
 output logic beat_drop,
 output logic [TOKEN_INDEX_BITS-1:0] beat_token_index,
 output logic [LITERAL_INDEX_BITS-1:0] beat_literal_index,
 output logic refetch_request,
 output logic [POSITION_BITS-1:5] refetch_position,
 input logic refetch_done,
 output logic replay_toggle,
 output logic parity_fail,
 input logic inject_request,
 input logic [2:0] inject_bank,
 input logic [1:0] inject_byte,
 output logic inject_done,
 output logic [BANKS-1:0] bank_clear,
 output logic [BANKS-1:0] bank_flush,
 output logic [BANKS-1:0] bank_read_request,
 output logic [BANKS-1:0][ROW_BITS-1:0] bank_read_row,
 input logic [BANKS-1:0][31:0] bank_read_data,
 input logic [BANKS-1:0] bank_read_valid,
 input logic [BANKS-1:0] bank_read_error,
 output logic [BANKS-1:0] bank_write_valid,
 output logic [BANKS-1:0][ROW_BITS-1:0] bank_write_row,
 output logic [BANKS-1:0][3:0] bank_write_mask,
 output logic [BANKS-1:0][31:0] bank_write_data,
 input logic [BANKS-1:0] bank_busy,
 output logic [BANKS-1:0] bank_inject,
 output logic [BANKS-1:0][1:0] bank_inject_byte
);

  assign token_pop = '0;
  assign literal_pop = '0;
  assign checkpoint_load = '0;
  assign checkpoint_token_index = '0;
  assign checkpoint_literal_index = '0;
  assign replay = '0;
  assign beat_valid = '0;
  assign beat_data = '0;
  assign beat_bytes = '0;
  assign beat_last = '0;
  assign beat_mark = '0;
  assign beat_drop = '0;
  assign beat_token_index = '0;
  assign beat_literal_index = '0;
  assign refetch_request = '0;
  assign refetch_position = '0;
  assign replay_toggle = '0;
  assign parity_fail = '0;
  assign inject_done = '0;
  assign bank_clear = '0;
  assign bank_flush = '0;
  assign bank_read_request = '0;
  assign bank_read_row = '0;
  assign bank_write_valid = '0;
  assign bank_write_row = '0;
  assign bank_write_mask = '0;
  assign bank_write_data = '0;
  assign bank_inject = '0;
  assign bank_inject_byte = '0;

endmodule
