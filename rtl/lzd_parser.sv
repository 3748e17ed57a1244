module lzd_parser
  import lzd_pkg::*;
(
 input logic clock,
 input logic reset,
 input logic job_start,
 input logic job_abort,
 input logic [127:0] s_in_tdata,
 input logic [15:0] s_in_tkeep,
 input logic s_in_tlast,
 input logic s_in_tvalid,
 output logic s_in_tready,
 output logic token_valid,
 input logic token_ready,
 output logic [63:0] token_pair,
 output logic literal_valid,
 input logic literal_ready,
 output logic [127:0] literal_bytes,
 output logic [4:0] literal_count,
 output logic [4:0] in_bytes_add,
 output logic parser_error,
 output logic [3:0] parser_error_code,
 output logic input_done
);

  assign s_in_tready = '0;
  assign token_valid = '0;
  assign token_pair = '0;
  assign literal_valid = '0;
  assign literal_bytes = '0;
  assign literal_count = '0;
  assign in_bytes_add = '0;
  assign parser_error = '0;
  assign parser_error_code = '0;
  assign input_done = '0;

endmodule
