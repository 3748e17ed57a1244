module lzd_bank_port
  import lzd_pkg::*;
#(
  parameter int BANK = 0
) (
 input logic clock,
 input logic reset,
 input logic quarter_edge_next,
 input logic clear,
 input logic flush,
 input logic read_request,
 input logic [ROW_BITS-1:0] read_row,
 output logic [31:0] read_data,
 output logic read_valid,
 output logic read_error,
 input logic write_valid,
 input logic [ROW_BITS-1:0] write_row,
 input logic [3:0] write_mask,
 input logic [31:0] write_data,
 output logic busy,
 input logic inject,
 input logic [1:0] inject_byte,
 input logic refetch_write,
 input logic [ROW_BITS-1:0] refetch_row,
 input logic [31:0] refetch_data,
 input logic scrub_read,
 input logic scrub_write,
 input logic [ROW_BITS-1:0] scrub_row,
 output logic scrub_valid,
 output logic scrub_error
);

  assign read_valid = '0;
  assign read_error = '0;
  assign busy = '0;
  assign scrub_valid = '0;
  assign scrub_error = '0;

  logic [38:0] stub_read_data;

  lzd_history_ram u_ram (
    .clock     (clock),
    .enable    (read_request | write_valid),
    .write     (write_valid),
    .address   (write_valid ? write_row : read_row),
    .write_data({3'b000, 4'b0000, write_data}),
    .read_data (stub_read_data)
  );

  assign read_data = stub_read_data[31:0];
endmodule
