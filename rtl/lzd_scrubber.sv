module lzd_scrubber
  import lzd_pkg::*;
(
 input logic clock,
 input logic reset,
 input logic half_edge_next,
 input logic job_start,
 input logic scrub_start,
 output logic scrub_busy,
 output logic scrub_done,
 output logic [3:0] scrub_errors_add,
 output logic scrub_read,
 output logic scrub_write,
 output logic [ROW_BITS-1:0] scrub_row,
 input logic [BANKS-1:0] scrub_valid,
 input logic [BANKS-1:0] scrub_error
);

  assign scrub_busy = '0;
  assign scrub_done = '0;
  assign scrub_errors_add = '0;
  assign scrub_read = '0;
  assign scrub_write = '0;
  assign scrub_row = '0;

endmodule
