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
 output logic inject_taken,
 input logic refetch_write,
 input logic [ROW_BITS-1:0] refetch_row,
 input logic [31:0] refetch_data,
 input logic scrub_read,
 input logic scrub_write,
 input logic [ROW_BITS-1:0] scrub_row,
 output logic scrub_valid,
 output logic scrub_error
);

  // A complete word is written within WRITE_BOUND cycles of entering the buffer. Reads go
  // first, and busy is raised only in the cycle before a word's last one, when this cycle's
  // access does not write it. Above 16 bytes a cycle a bank can take three words in four
  // cycles, so the last cycle moves one earlier to keep two entries enough.
  localparam int WRITE_BOUND = 4;
  localparam int LAST_AGE = COPY_BYTES > 16 ? WRITE_BOUND - 2 : WRITE_BOUND - 1;
  localparam int DEPTH = 2;

  // word assembly
  logic assembly_valid;
  logic [ROW_BITS-1:0] assembly_row;
  logic [31:0] assembly_data;
  logic [3:0] assembly_mask;
  logic [ROW_BITS-1:0] merged_row;
  logic [31:0] merged_data;
  logic [3:0] merged_mask;
  logic merged_valid;
  logic merged_complete;
  logic push;
  logic [ROW_BITS-1:0] push_row;
  logic [31:0] push_data;

  // write buffer
  logic [DEPTH-1:0] buffer_valid;
  logic [ROW_BITS-1:0] buffer_row [DEPTH];
  logic [31:0] buffer_data [DEPTH];
  logic [1:0] buffer_age [DEPTH];
  logic [DEPTH-1:0] valid_after_pop;
  logic [1:0] count_next;
  logic force_pending;

  // arbitration
  logic force_write;
  logic take_refetch;
  logic take_forced;
  logic take_read;
  logic take_buffer;
  logic take_scrub_read;
  logic take_scrub_write;
  logic reuse_hit;
  logic pop;
  logic macro_enable;
  logic macro_write;
  logic [ROW_BITS-1:0] macro_address;
  logic [31:0] macro_data;
  logic [3:0] macro_parity;
  logic [35:0] macro_word;
  // bits 38:36 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] macro_read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic apply_inject;
  logic inject_used;

  // read pipeline
  logic copy_stage;
  logic copy_macro_stage;
  logic scrub_stage;
  logic copy_loaded;
  logic word_bad;
  logic reuse_valid;
  logic [ROW_BITS-1:0] reuse_row;

  function automatic logic [3:0] parity_of(input logic [31:0] data);
    logic [3:0] parity;
    for (int lane = 0; lane < 4; lane++) begin
      parity[lane] = ~^data[8*lane+:8];
    end
    return parity;
  endfunction

  // merge incoming lanes into the word being assembled
  always_comb begin
    merged_row = write_row;
    merged_data = assembly_data;
    merged_mask = 4'b0000;
    if (assembly_valid && assembly_row == write_row) begin
      merged_mask = assembly_mask;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (write_mask[lane]) begin
        merged_data[8*lane+:8] = write_data[8*lane+:8];
      end
    end
    merged_mask = merged_mask | write_mask;
    merged_valid = write_valid;
    if (!write_valid) begin
      merged_row = assembly_row;
      merged_mask = assembly_mask;
      merged_valid = assembly_valid;
    end
    merged_complete = merged_valid && merged_mask == 4'b1111;
    push = merged_complete || (flush && merged_valid);
    push_row = merged_row;
    push_data = merged_data;
  end

  // arbitration, in priority order
  assign force_write = force_pending && buffer_valid[0];
  assign reuse_hit = read_request && reuse_valid && reuse_row == read_row;
  assign take_refetch = refetch_write && quarter_edge_next;
  assign take_forced = !take_refetch && force_write;
  assign take_read = !take_refetch && !take_forced && read_request && !reuse_hit;
  assign take_buffer = !take_refetch && !take_forced && !take_read && buffer_valid[0];
  assign take_scrub_read = !take_refetch && !take_forced && !take_read && !take_buffer && scrub_read;
  assign take_scrub_write = !take_refetch && !take_forced && !take_read && !take_buffer && !scrub_read && scrub_write;
  assign pop = take_forced || take_buffer;

  always_comb begin
    macro_enable = take_refetch || pop || take_read || take_scrub_read || take_scrub_write;
    macro_write = take_refetch || pop || take_scrub_write;
    macro_address = read_row;
    macro_data = 32'd0;
    if (take_refetch) begin
      macro_address = refetch_row;
      macro_data = refetch_data;
    end else if (pop) begin
      macro_address = buffer_row[0];
      macro_data = buffer_data[0];
    end else if (take_scrub_read || take_scrub_write) begin
      macro_address = scrub_row;
    end
    macro_parity = parity_of(macro_data);
    apply_inject = macro_write && inject && !inject_used;
    if (apply_inject) begin
      macro_parity[inject_byte] = ~macro_parity[inject_byte];
    end
  end

  lzd_history_ram u_ram (
    .clock     (clock),
    .enable    (macro_enable),
    .write     (macro_write),
    .address   (macro_address),
    .write_data({3'b000, macro_parity, macro_data}),
    .read_data (macro_read_word)
  );

  // assembly register
  always_ff @(posedge clock) begin
    if (reset || clear) begin
      assembly_valid <= 1'b0;
      assembly_row <= '0;
      assembly_data <= '0;
      assembly_mask <= '0;
    end else begin
      assembly_valid <= merged_valid && !push;
      assembly_row <= merged_row;
      assembly_data <= merged_data;
      assembly_mask <= push ? 4'b0000 : merged_mask;
    end
  end

  // write buffer, oldest word in entry 0
  always_comb begin
    valid_after_pop = buffer_valid;
    if (pop) begin
      valid_after_pop = {1'b0, buffer_valid[DEPTH-1:1]};
    end
    count_next = 2'(valid_after_pop[0]) + 2'(valid_after_pop[1]) + 2'(push);
  end

  always_ff @(posedge clock) begin
    if (reset || clear) begin
      buffer_valid <= '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        buffer_row[entry] <= '0;
        buffer_data[entry] <= '0;
        buffer_age[entry] <= '0;
      end
    end else begin
      if (pop) begin
        buffer_valid[0] <= buffer_valid[1];
        buffer_row[0] <= buffer_row[1];
        buffer_data[0] <= buffer_data[1];
        buffer_age[0] <= buffer_age[1] + 2'd1;
        buffer_valid[1] <= 1'b0;
      end else begin
        buffer_age[0] <= buffer_valid[0] ? buffer_age[0] + 2'd1 : 2'd0;
        buffer_age[1] <= buffer_valid[1] ? buffer_age[1] + 2'd1 : 2'd0;
      end
      if (push) begin
        if (!valid_after_pop[0]) begin
          buffer_valid[0] <= 1'b1;
          buffer_row[0] <= push_row;
          buffer_data[0] <= push_data;
          buffer_age[0] <= 2'd0;
        end else begin
          buffer_valid[1] <= 1'b1;
          buffer_row[1] <= push_row;
          buffer_data[1] <= push_data;
          buffer_age[1] <= 2'd0;
        end
      end
    end
  end

  // busy when the next oldest word would start its last cycle unwritten
  // It is combinational on this cycle's read request and reuse compare, and the copy engine
  // uses it in the same cycle, because a registered busy would hold reads a cycle early.
  always_comb begin
    if (pop) begin
      busy = buffer_valid[1] && buffer_age[1] >= 2'(LAST_AGE - 1);
    end else begin
      busy = buffer_valid[0] && buffer_age[0] >= 2'(LAST_AGE - 1);
    end
  end

  always_ff @(posedge clock) begin
    if (reset || clear) begin
      force_pending <= 1'b0;
    end else begin
      force_pending <= busy;
    end
  end

  // error injection, once per request
  always_ff @(posedge clock) begin
    if (reset) begin
      inject_used <= 1'b0;
      inject_taken <= 1'b0;
    end else begin
      inject_used <= inject && (inject_used || apply_inject);
      inject_taken <= apply_inject;
    end
  end

  // macro output register, loaded only after a read
  always_ff @(posedge clock) begin
    if (reset) begin
      copy_stage <= 1'b0;
      copy_macro_stage <= 1'b0;
      scrub_stage <= 1'b0;
      read_valid <= 1'b0;
      copy_loaded <= 1'b0;
      scrub_valid <= 1'b0;
    end else begin
      copy_stage <= read_request && !clear;
      copy_macro_stage <= take_read;
      scrub_stage <= take_scrub_read;
      read_valid <= copy_stage && !clear;
      copy_loaded <= copy_macro_stage;
      scrub_valid <= scrub_stage;
    end
  end

  always_ff @(posedge clock) begin
    if (copy_macro_stage || scrub_stage) begin
      macro_word <= macro_read_word[35:0];
    end
  end

  assign read_data = macro_word[31:0];
  assign word_bad = ~&(parity_of(macro_word[31:0]) ~^ macro_word[35:32]);
  assign scrub_error = scrub_valid && word_bad;

  // parity result of a copy read, one cycle after its data
  always_ff @(posedge clock) begin
    if (reset || clear) begin
      read_error <= 1'b0;
    end else begin
      read_error <= copy_loaded && word_bad;
    end
  end

  // The reuse word is the last word read for the copy engine. It is dropped on any write
  // to its row, including lanes still being assembled, because a later read of that row
  // wants the new contents while the register holds the old ones with good parity.
  always_ff @(posedge clock) begin
    if (reset || clear) begin
      reuse_valid <= 1'b0;
      reuse_row <= '0;
    end else if (take_read) begin
      reuse_valid <= 1'b1;
      reuse_row <= read_row;
    end else if ((macro_write && macro_address == reuse_row)
                 || (write_valid && write_row == reuse_row)
                 || take_scrub_read
                 || (copy_loaded && word_bad)) begin
      reuse_valid <= 1'b0;
    end
  end

  // contract checks
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(read_request && (take_refetch || take_forced)))
        else $error("bank %0d: copy read lost to a refetch or forced write", BANK);
      assert (!((scrub_read || scrub_write) && !(take_scrub_read || take_scrub_write)))
        else $error("bank %0d: scrubber access not served", BANK);
      assert (!(push && count_next > 2'(DEPTH)))
        else $error("bank %0d: write buffer overflow", BANK);
      assert (!(buffer_valid[0] && buffer_age[0] >= 2'(LAST_AGE) && !pop))
        else $error("bank %0d: buffered word missed its last cycle", BANK);
      assert (!(read_request && ((buffer_valid[0] && buffer_row[0] == read_row)
                                 || (buffer_valid[1] && buffer_row[1] == read_row))))
        else $error("bank %0d: read of a row whose word is still buffered", BANK);
    end
  end

endmodule
