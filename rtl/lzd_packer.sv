module lzd_packer
  import lzd_pkg::*;
(
 input logic clock,
 input logic reset,
 input logic job_start,
 input logic job_abort,
 input logic beat_valid,
 output logic beat_ready,
 input logic [255:0] beat_data,
 input logic [5:0] beat_bytes,
 input logic beat_last,
 input logic beat_mark,
 input logic beat_drop,
 input logic [TOKEN_INDEX_BITS-1:0] beat_token_index,
 input logic [LITERAL_INDEX_BITS-1:0] beat_literal_index,
 output logic [255:0] m_out_tdata,
 output logic [31:0] m_out_tkeep,
 output logic [1:0] m_out_tuser,
 output logic m_out_tlast,
 output logic m_out_tvalid,
 input logic m_out_tready,
 output logic release_valid,
 output logic [TOKEN_INDEX_BITS-1:0] release_token_index,
 output logic [LITERAL_INDEX_BITS-1:0] release_literal_index,
 output logic drop_toggle,
 output logic [5:0] out_bytes_add,
 output logic end_accepted
);

  assign beat_ready = '0;
  assign m_out_tdata = '0;
  assign m_out_tkeep = '0;
  assign m_out_tuser = '0;
  assign m_out_tlast = '0;
  assign m_out_tvalid = '0;
  assign release_valid = '0;
  assign release_token_index = '0;
  assign release_literal_index = '0;
  assign drop_toggle = '0;
  assign out_bytes_add = '0;
  assign end_accepted = '0;

endmodule
