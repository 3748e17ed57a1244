module literal_write_check
  import lzd_pkg::*;
(
  input logic clock,
  input logic write_reset,
  input logic read_reset,
  input logic half_edge_next,
  input logic job_start,
  input logic token_valid,
  input logic [63:0] token_pair,
  input logic literal_valid,
  input logic [127:0] literal_bytes,
  input logic [4:0] literal_count,
  input logic release_valid,
  input logic [TOKEN_INDEX_BITS-1:0] release_token_index,
  input logic [LITERAL_INDEX_BITS-1:0] release_literal_index,
  input logic [1:0] token_pop,
  input logic [5:0] literal_pop,
  input logic checkpoint_load,
  input logic [TOKEN_INDEX_BITS-1:0] checkpoint_token_index,
  input logic [LITERAL_INDEX_BITS-1:0] checkpoint_literal_index,
  input logic replay,
  input logic write_enable,
  input logic [QUEUE_ADDR_BITS-1:0] write_address,
  input logic [63:0] write_data,
  input logic [63:0] write_mask
);

  // token queue from any state
  lzd_token_queue u_queue (
    .write_clock            (clock),
    .read_clock             (clock),
    .token_ready            (),
    .literal_ready          (),
    .queue_token_valid      (),
    .queue_token_0          (),
    .queue_token_1          (),
    .queue_token_index      (),
    .queue_literal_available(),
    .queue_literal_window   (),
    .queue_literal_index    (),
    .*
  );

  // the literal RAM and its mutant, written alike but for the enable
  logic [QUEUE_ADDR_BITS-1:0] probe;
  logic [63:0] design_read_data;
  logic [63:0] mutant_read_data;

  lzd_queue_ram u_design_ram (
    .write_clock  (clock),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_clock   (clock),
    .read_enable  (1'b1),
    .read_address (probe),
    .read_data    (design_read_data)
  );

  lzd_queue_ram u_mutant_ram (
    .write_clock  (clock),
    .write_enable (1'b1),
    .write_address(write_address),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_clock   (clock),
    .read_enable  (1'b1),
    .read_address (probe),
    .read_data    (mutant_read_data)
  );

  // probe entry, free at the start and then held
  logic started = 1'b0;

  always_ff @(posedge clock) begin
    probe <= probe;
    started <= 1'b1;
  end

  always_comb begin
    // low mask clear whenever the low enable is, in any state
    assert (u_queue.write_enable_low || u_queue.write_mask_low == '0);

    // the pair takes only such writes, but in the false variant
`ifndef FALSE_CLAIM
    assume (write_enable || write_mask == '0);
`endif

    if (!started) begin
      assume (u_design_ram.u_macro.mem[probe] == u_mutant_ram.u_macro.mem[probe]);
    end else begin
      assert (u_design_ram.u_macro.mem[probe] == u_mutant_ram.u_macro.mem[probe]);
      assert (design_read_data == mutant_read_data);
    end
  end

endmodule
