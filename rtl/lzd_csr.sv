module lzd_csr
  import lzd_pkg::*;
(
 input logic clock,
 input logic reset,
 input logic reset_eng,
 input logic reset_quarter,
 input logic [11:0] csr_awaddr,
 input logic csr_awvalid,
 output logic csr_awready,
 input logic [31:0] csr_wdata,
 input logic [3:0] csr_wstrb,
 input logic csr_wvalid,
 output logic csr_wready,
 output logic [1:0] csr_bresp,
 output logic csr_bvalid,
 input logic csr_bready,
 input logic [11:0] csr_araddr,
 input logic csr_arvalid,
 output logic csr_arready,
 output logic [31:0] csr_rdata,
 output logic [1:0] csr_rresp,
 output logic csr_rvalid,
 input logic csr_rready,
 output logic csr_irq,
 output logic job_start,
 output logic job_abort,
 output logic [63:5] out_base,
 output logic scrub_start,
 output logic inject_request,
 output logic [2:0] inject_bank,
 output logic [1:0] inject_byte,
 input logic inject_done,
 output logic enable_copy,
 output logic enable_scrub,
 output logic enable_queue_read,
 output logic enable_parser,
 output logic enable_packer,
 output logic enable_refetch,
 input logic [4:0] in_bytes_add,
 input logic parser_error,
 input logic [3:0] parser_error_code,
 input logic input_done,
 input logic replay_toggle,
 input logic parity_fail,
 input logic [5:0] out_bytes_add,
 input logic end_accepted,
 input logic refetch_error,
 input logic refetch_busy,
 input logic scrub_busy,
 input logic scrub_done,
 input logic [3:0] scrub_errors_add
);

  assign csr_awready = '0;
  assign csr_wready = '0;
  assign csr_bresp = '0;
  assign csr_bvalid = '0;
  assign csr_arready = '0;
  assign csr_rdata = '0;
  assign csr_rresp = '0;
  assign csr_rvalid = '0;
  assign csr_irq = '0;
  assign job_start = '0;
  assign job_abort = '0;
  assign out_base = '0;
  assign scrub_start = '0;
  assign inject_request = '0;
  assign inject_bank = '0;
  assign inject_byte = '0;
  assign enable_copy = '0;
  assign enable_scrub = '0;
  assign enable_queue_read = '0;
  assign enable_parser = '0;
  assign enable_packer = '0;
  assign enable_refetch = '0;

endmodule
