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

  localparam int DEPTH = 2;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // beat buffer behind the output register
  logic [255:0] buffer_data [DEPTH];
  logic [5:0] buffer_bytes [DEPTH];
  logic buffer_last [DEPTH];
  logic buffer_mark [DEPTH];
  logic buffer_drop [DEPTH];
  logic [TOKEN_INDEX_BITS-1:0] buffer_token_index [DEPTH];
  logic [LITERAL_INDEX_BITS-1:0] buffer_literal_index [DEPTH];

  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] mark_keep;

  // job state
  logic running;
  logic last_taken;
  logic end_sent;

  // presented beat
  logic [5:0] out_bytes;
  logic [TOKEN_INDEX_BITS-1:0] out_token_index;
  logic [LITERAL_INDEX_BITS-1:0] out_literal_index;

  logic push;
  logic push_drop;
  logic accepted;
  logic output_free;
  logic abort_active;
  logic pop;
  logic end_load;
  logic [COUNT_BITS-1:0] write_offset;
  logic [POINTER_BITS-1:0] write_index;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] mark_keep_next;
  logic running_next;
  logic last_taken_next;
  logic [31:0] head_keep;

  assign push = beat_valid & beat_ready;
  assign push_drop = push & beat_drop;
  assign accepted = m_out_tvalid & m_out_tready;
  assign output_free = ~m_out_tvalid | m_out_tready;
  assign abort_active = running & job_abort;

  // a drop beat cuts the buffer back to its last marked beat. when no marked beat is left
  // in the buffer, the head is not moved out on that edge, because it is to be discarded.
  assign pop = output_free & ~abort_active & (count != '0) & ~(push_drop & (mark_keep == '0));

  // the end beat of an aborted job follows the presented beat, unless that beat already
  // closes the job.
  assign end_load = abort_active & ~end_sent & output_free & ~(accepted & m_out_tlast);

  assign write_offset = beat_drop ? mark_keep : count;
  assign write_index = POINTER_BITS'(COUNT_BITS'(read_pointer) + write_offset);

  always_comb begin
    if (abort_active) begin
      count_next = '0;
      mark_keep_next = '0;
    end else if (push_drop) begin
      count_next = mark_keep + COUNT_BITS'(1) - COUNT_BITS'(pop);
      mark_keep_next = '0;
    end else if (push) begin
      count_next = count + COUNT_BITS'(1) - COUNT_BITS'(pop);
      mark_keep_next = beat_mark ? count_next : mark_keep - COUNT_BITS'(pop & (mark_keep != '0));
    end else begin
      count_next = count - COUNT_BITS'(pop);
      mark_keep_next = mark_keep - COUNT_BITS'(pop & (mark_keep != '0));
    end
  end

  assign running_next = job_start | (running & ~(accepted & m_out_tlast));
  assign last_taken_next = ~job_start & (last_taken | (push & beat_last));

  // buffer writes
  always_ff @(posedge clock) begin
    if (push && !abort_active) begin
      buffer_data[write_index] <= beat_data;
      buffer_bytes[write_index] <= beat_bytes;
      buffer_last[write_index] <= beat_last;
      buffer_mark[write_index] <= beat_mark & ~beat_drop;
      buffer_drop[write_index] <= beat_drop;
      buffer_token_index[write_index] <= beat_token_index;
      buffer_literal_index[write_index] <= beat_literal_index;
    end
  end

  // buffer pointers and job state
  always_ff @(posedge clock) begin
    if (reset) begin
      read_pointer <= '0;
      count <= '0;
      mark_keep <= '0;
      running <= 1'b0;
      last_taken <= 1'b0;
      end_sent <= 1'b0;
      beat_ready <= 1'b0;
    end else if (job_start) begin
      read_pointer <= '0;
      count <= '0;
      mark_keep <= '0;
      running <= 1'b1;
      last_taken <= 1'b0;
      end_sent <= 1'b0;
      beat_ready <= ~job_abort;
    end else begin
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      count <= count_next;
      mark_keep <= mark_keep_next;
      running <= running_next;
      last_taken <= last_taken_next;
      end_sent <= end_sent | end_load;
      beat_ready <= running_next & ~job_abort & ~last_taken_next & (count_next < COUNT_BITS'(DEPTH));
    end
  end

  // keep mask of the head beat
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      head_keep[lane] = ~buffer_drop[read_pointer] & (6'(lane) < buffer_bytes[read_pointer]);
    end
  end

  // presented beat
  always_ff @(posedge clock) begin
    if (pop) begin
      m_out_tdata <= buffer_data[read_pointer];
      out_token_index <= buffer_token_index[read_pointer];
      out_literal_index <= buffer_literal_index[read_pointer];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      m_out_tvalid <= 1'b0;
      m_out_tkeep <= '0;
      m_out_tuser <= 2'b00;
      m_out_tlast <= 1'b0;
      out_bytes <= '0;
    end else if (pop) begin
      m_out_tvalid <= 1'b1;
      m_out_tkeep <= head_keep;
      m_out_tuser <= {buffer_drop[read_pointer], buffer_mark[read_pointer]};
      m_out_tlast <= buffer_last[read_pointer];
      out_bytes <= buffer_drop[read_pointer] ? 6'd0 : buffer_bytes[read_pointer];
    end else if (end_load) begin
      m_out_tvalid <= 1'b1;
      m_out_tkeep <= '0;
      m_out_tuser <= 2'b10;
      m_out_tlast <= 1'b1;
      out_bytes <= 6'd0;
    end else if (accepted) begin
      m_out_tvalid <= 1'b0;
    end
  end

  // reports of accepted beats
  always_ff @(posedge clock) begin
    if (reset) begin
      release_valid <= 1'b0;
      drop_toggle <= 1'b0;
      out_bytes_add <= '0;
      end_accepted <= 1'b0;
    end else begin
      release_valid <= accepted & m_out_tuser[0];
      // the end beat of an aborted job starts no refetch, so it leaves drop_toggle alone
      drop_toggle <= drop_toggle ^ (accepted & m_out_tuser[1] & ~m_out_tlast);
      out_bytes_add <= accepted ? out_bytes : 6'd0;
      end_accepted <= accepted & m_out_tlast;
    end
  end

  always_ff @(posedge clock) begin
    if (accepted) begin
      release_token_index <= out_token_index;
      release_literal_index <= out_literal_index;
    end
  end

endmodule
