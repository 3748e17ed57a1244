module lzd_refetch
  import lzd_pkg::*;
(
 input logic clock,
 input logic reset,
 input logic job_start,
 input logic job_abort,
 input logic [63:5] out_base,
 input logic refetch_request,
 input logic [POSITION_BITS-1:5] refetch_position,
 input logic drop_toggle,
 output logic refetch_done,
 output logic refetch_error,
 output logic refetch_busy,
 output logic refetch_write,
 output logic [ROW_BITS-1:0] refetch_row,
 output logic [255:0] refetch_data,
 output logic [3:0] m_rf_arid,
 output logic [63:0] m_rf_araddr,
 output logic [7:0] m_rf_arlen,
 output logic [2:0] m_rf_arsize,
 output logic [1:0] m_rf_arburst,
 output logic m_rf_arvalid,
 input logic m_rf_arready,
 input logic [3:0] m_rf_rid,
 input logic [255:0] m_rf_rdata,
 input logic [1:0] m_rf_rresp,
 input logic m_rf_rlast,
 input logic m_rf_rvalid,
 output logic m_rf_rready
);

  assign refetch_done = '0;
  assign refetch_error = '0;
  assign refetch_busy = '0;
  assign refetch_write = '0;
  assign refetch_row = '0;
  assign refetch_data = '0;
  assign m_rf_arid = '0;
  assign m_rf_araddr = '0;
  assign m_rf_arlen = '0;
  assign m_rf_arsize = '0;
  assign m_rf_arburst = '0;
  assign m_rf_arvalid = '0;
  assign m_rf_rready = '0;

endmodule
