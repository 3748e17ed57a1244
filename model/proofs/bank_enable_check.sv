module bank_enable_check
  import lzd_pkg::*;
(
  input logic clock,
  input logic reset,
  input logic quarter_edge_next,
  input logic clear,
  input logic flush,
  input logic read_request,
  input logic [ROW_BITS-1:0] read_row,
  input logic write_valid,
  input logic [ROW_BITS-1:0] write_row,
  input logic [3:0] write_mask,
  input logic [31:0] write_data,
  input logic inject,
  input logic [1:0] inject_byte,
  input logic refetch_write,
  input logic [ROW_BITS-1:0] refetch_row,
  input logic [31:0] refetch_data,
  input logic scrub_read,
  input logic scrub_write,
  input logic [ROW_BITS-1:0] scrub_row
);

  lzd_bank_port u_port (
    .read_data   (),
    .read_valid  (),
    .read_error  (),
    .busy        (),
    .inject_taken(),
    .scrub_valid (),
    .scrub_error (),
    .*
  );

  // mutant macro beside the port's own, on the same pins but the enable
  logic [WORD_BITS-1:0] mutant_read_data;

  fakeram7_2048x39 u_mutant_macro (
    .clk    (clock),
    .ce_in  (1'b1),
`ifdef FALSE_CLAIM
    // false variant: the mutant writes in every cycle
    .we_in  (1'b1),
`else
    .we_in  (u_port.u_ram.write),
`endif
    .addr_in(u_port.u_ram.address),
    .wd_in  (u_port.u_ram.write_data),
    .rd_out (mutant_read_data)
  );

  // probe row, free at the start and then held
  logic [ROW_BITS-1:0] probe;
  logic started = 1'b0;
  logic enable_before;
  logic [ROW_BITS-1:0] address_before;
  logic load;

  always_ff @(posedge clock) begin
    probe <= probe;
    started <= 1'b1;
    enable_before <= u_port.macro_enable;
    address_before <= u_port.u_ram.address;
  end

  assign load = u_port.copy_macro_stage || u_port.scrub_stage;

  // reset in the first cycle
  always_comb begin
    if (!started) begin
      assume (reset);
      assume (u_port.u_ram.u_macro.mem[probe] == u_mutant_macro.mem[probe]);
    end else begin
      // writes only with the enable, loads only after an enabled cycle
      assert (!u_port.macro_write || u_port.macro_enable);
      assert (!load || enable_before);

      // same word in the probe row of both, and at every load from it
      assert (u_port.u_ram.u_macro.mem[probe] == u_mutant_macro.mem[probe]);
      assert (!(load && address_before == probe) || u_port.u_ram.read_data == mutant_read_data);
    end
  end

endmodule
