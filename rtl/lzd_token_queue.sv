module lzd_token_queue
  import lzd_pkg::*;
(
 input logic write_clock,
 input logic write_reset,
 input logic read_clock,
 input logic read_reset,
 input logic half_edge_next,
 input logic job_start,
 input logic token_valid,
 output logic token_ready,
 input logic [63:0] token_pair,
 input logic literal_valid,
 output logic literal_ready,
 input logic [127:0] literal_bytes,
 input logic [4:0] literal_count,
 input logic release_valid,
 input logic [TOKEN_INDEX_BITS-1:0] release_token_index,
 input logic [LITERAL_INDEX_BITS-1:0] release_literal_index,
 output logic [1:0] queue_token_valid,
 output logic [31:0] queue_token_0,
 output logic [31:0] queue_token_1,
 output logic [TOKEN_INDEX_BITS-1:0] queue_token_index,
 output logic [5:0] queue_literal_available,
 output logic [255:0] queue_literal_window,
 output logic [LITERAL_INDEX_BITS-1:0] queue_literal_index,
 input logic [1:0] token_pop,
 input logic [5:0] literal_pop,
 input logic checkpoint_load,
 input logic [TOKEN_INDEX_BITS-1:0] checkpoint_token_index,
 input logic [LITERAL_INDEX_BITS-1:0] checkpoint_literal_index,
 input logic replay
);

  assign token_ready = '0;
  assign literal_ready = '0;
  assign queue_token_valid = '0;
  assign queue_token_index = '0;
  assign queue_literal_available = '0;
  assign queue_literal_window = '0;
  assign queue_literal_index = '0;

  logic [63:0] u_match_ram_data;
  logic [63:0] u_literal_ram_low_data;
  logic [63:0] u_literal_ram_high_data;

  lzd_queue_ram u_match_ram (
    .write_clock  (write_clock),
    .write_enable (token_valid),
    .write_address(token_pair[6:0]),
    .write_data   (token_pair),
    .write_mask   ({64{1'b1}}),
    .read_clock   (read_clock),
    .read_enable  (token_pop[0]),
    .read_address (checkpoint_token_index[6:0]),
    .read_data    (u_match_ram_data)
  );

  lzd_queue_ram u_literal_ram_low (
    .write_clock  (write_clock),
    .write_enable (token_valid),
    .write_address(token_pair[6:0]),
    .write_data   (token_pair),
    .write_mask   ({64{1'b1}}),
    .read_clock   (read_clock),
    .read_enable  (token_pop[0]),
    .read_address (checkpoint_token_index[6:0]),
    .read_data    (u_literal_ram_low_data)
  );

  lzd_queue_ram u_literal_ram_high (
    .write_clock  (write_clock),
    .write_enable (token_valid),
    .write_address(token_pair[6:0]),
    .write_data   (token_pair),
    .write_mask   ({64{1'b1}}),
    .read_clock   (read_clock),
    .read_enable  (token_pop[0]),
    .read_address (checkpoint_token_index[6:0]),
    .read_data    (u_literal_ram_high_data)
  );

  assign queue_token_0 = u_match_ram_data[31:0];
  assign queue_token_1 = u_literal_ram_low_data[31:0] ^ u_literal_ram_high_data[31:0];
endmodule
