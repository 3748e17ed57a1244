module lzd_token_queue
  import lzd_pkg::*;
(
  input  logic                          write_clock,
  input  logic                          write_reset,
  input  logic                          read_clock,
  input  logic                          read_reset,
  input  logic                          half_edge_next,
  input  logic                          job_start,
  input  logic                          token_valid,
  output logic                          token_ready,
  input  logic [63:0]                   token_pair,
  input  logic                          literal_valid,
  output logic                          literal_ready,
  input  logic [127:0]                  literal_bytes,
  input  logic [4:0]                    literal_count,
  input  logic                          release_valid,
  // bit 0 is unused: an entry is freed only when both of its tokens are released
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOKEN_INDEX_BITS-1:0]   release_token_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LITERAL_INDEX_BITS-1:0] release_literal_index,
  output logic [1:0]                    queue_token_valid,
  output logic [31:0]                   queue_token_0,
  output logic [31:0]                   queue_token_1,
  output logic [TOKEN_INDEX_BITS-1:0]   queue_token_index,
  output logic [5:0]                    queue_literal_available,
  output logic [255:0]                  queue_literal_window,
  output logic [LITERAL_INDEX_BITS-1:0] queue_literal_index,
  input  logic [1:0]                    token_pop,
  input  logic [5:0]                    literal_pop,
  input  logic                          checkpoint_load,
  input  logic [TOKEN_INDEX_BITS-1:0]   checkpoint_token_index,
  input  logic [LITERAL_INDEX_BITS-1:0] checkpoint_literal_index,
  input  logic                          replay
);

  localparam int ENTRY_BITS = TOKEN_INDEX_BITS - 1;
  localparam int HALF_BITS = LITERAL_INDEX_BITS - 3;
  localparam int TOKEN_SLOTS = 4;
  localparam int HALF_SLOTS = 4;
  localparam int WINDOW_HALVES = (COPY_BYTES + 14) / 8;
  localparam int ISSUE_AHEAD = 5;

  // write side: match queue
  logic [ENTRY_BITS-1:0] token_written;
  logic [ENTRY_BITS-1:0] token_released;
  logic [ENTRY_BITS-1:0] release_entry;
  logic [ENTRY_BITS-1:0] token_used;
  logic token_space;
  logic token_fire;

  // write side: literal queue
  logic [LITERAL_INDEX_BITS-1:0] literal_accepted;
  logic [LITERAL_INDEX_BITS-1:0] literal_written;
  logic [LITERAL_INDEX_BITS-1:0] literal_released;
  logic [LITERAL_INDEX_BITS-1:0] literal_used;
  logic literal_space;
  logic literal_fire;
  logic [127:0] stage_bytes;
  logic [3:0] stage_offset;
  logic [4:0] incoming;
  logic [255:0] incoming_placed;
  logic [255:0] combined;
  logic [4:0] end_relative;
  logic [4:0] write_end;
  logic [2:0] write_start;
  logic [15:0] byte_mask;
  logic [HALF_BITS-1:0] first_half;
  logic [QUEUE_ADDR_BITS-1:0] first_entry;
  logic [QUEUE_ADDR_BITS-1:0] second_entry;
  logic [LITERAL_INDEX_BITS-1:0] next_written;
  logic [1:0] stage_shift;

  // write pins of the literal macros
  logic write_possible;
  logic write_enable_low;
  logic write_enable_high;
  logic [QUEUE_ADDR_BITS-1:0] write_address_low;
  logic [QUEUE_ADDR_BITS-1:0] write_address_high;
  logic [63:0] write_data_low;
  logic [63:0] write_data_high;
  logic [7:0] write_bytes_low;
  logic [7:0] write_bytes_high;
  logic [63:0] write_mask_low;
  logic [63:0] write_mask_high;

  // read side: tokens
  logic read_job_start;
  logic [TOKEN_INDEX_BITS-1:0] token_read;
  logic [ENTRY_BITS-1:0] token_issue;
  logic token_flight;
  logic [TOKEN_SLOTS-1:0][63:0] token_buffer;
  logic [ENTRY_BITS-1:0] token_head;
  logic [2:0] token_entries;
  logic token_freed;
  logic token_issue_normal;
  logic token_issue_replay;
  logic token_read_enable;
  logic [QUEUE_ADDR_BITS-1:0] token_read_address;
  logic [63:0] match_read_data;
  logic [63:0] head_entry;
  logic [31:0] next_entry_first;
  logic [TOKEN_INDEX_BITS-1:0] restart_token;

  // read side: literals
  logic [LITERAL_INDEX_BITS-1:0] literal_read;
  logic [LITERAL_INDEX_BITS-1:0] literal_issue;
  logic [LITERAL_INDEX_BITS-1:0] restart_literal;
  logic [QUEUE_ADDR_BITS-1:0] restart_address_low;
  logic [QUEUE_ADDR_BITS-1:0] restart_address_high;
  logic [HALF_SLOTS-1:0][63:0] half_data;
  logic [HALF_SLOTS-1:0][3:0] half_count;
  logic flight_valid;
  logic [HALF_BITS-1:0] flight_half;
  logic [3:0] flight_count_0;
  logic [3:0] flight_count_1;
  logic [LITERAL_INDEX_BITS-1:0] issue_pointer;
  logic [HALF_BITS-1:0] issue_half;
  logic [HALF_BITS-1:0] issue_half_next;
  logic [LITERAL_INDEX_BITS-1:0] issue_distance;
  logic [3:0] issue_count_0;
  logic [3:0] issue_count_1;
  logic [HALF_BITS-1:0] issue_ahead;
  logic literal_want;
  logic literal_collision;
  logic literal_issue_fire;
  logic [QUEUE_ADDR_BITS-1:0] read_address_low;
  logic [QUEUE_ADDR_BITS-1:0] read_address_high;
  logic [63:0] literal_read_data_low;
  logic [63:0] literal_read_data_high;
  logic [LITERAL_INDEX_BITS-1:0] read_next;
  logic [HALF_BITS-1:0] head_half;
  logic [3:0] head_shift;
  logic [3:0] flight_offset;
  logic [3:0] issue_offset;
  logic [3:0] rewind_offset;
  logic [HALF_SLOTS-1:0][63:0] next_half_data;
  logic [HALF_SLOTS-1:0][3:0] next_half_count;
  logic [3:0] arrival_slot_0;
  logic [3:0] arrival_slot_1;
  logic [63:0] arrival_data_0;
  logic [63:0] arrival_data_1;
  logic drop_0;
  logic drop_1;
  logic [LITERAL_INDEX_BITS-1:0] rewind_target;
  logic [LITERAL_INDEX_BITS-1:0] issue_after;
  logic [LITERAL_INDEX_BITS-1:0] issue_after_or_not;
  logic [LITERAL_INDEX_BITS-1:0] issue_next;
  logic [2:0] head_lane;
  logic [WINDOW_HALVES*64-1:0] window_halves;
  logic [5:0] window_bytes;

  // space from the pointers that the packer releases
  assign release_entry = release_token_index[TOKEN_INDEX_BITS-1:1];
  assign token_used = token_written - token_released;
  assign token_space = token_used < ENTRY_BITS'(QUEUE_ENTRIES);
  assign literal_used = literal_accepted - literal_released;
  assign literal_space = literal_used <= LITERAL_INDEX_BITS'(LITERAL_QUEUE_BYTES - 16);

  // both handshakes move together, so a token never goes ahead of its literals
  assign token_ready = ~write_reset & token_space & literal_space;
  assign literal_ready = token_ready;
  assign token_fire = token_valid & token_ready;
  assign literal_fire = literal_valid & literal_ready;

  always_ff @(posedge write_clock) begin
    if (write_reset | job_start) begin
      token_written <= '0;
      token_released <= '0;
      literal_released <= '0;
    end else begin
      if (token_fire) begin
        token_written <= token_written + 1'b1;
      end
      if (release_valid) begin
        token_released <= release_entry;
        literal_released <= release_literal_index;
      end
    end
  end

  // literal staging: the unwritten bytes from literal_written on, placed from the start of its half
  assign first_half = literal_written[LITERAL_INDEX_BITS-1:3];
  assign first_entry = first_half[QUEUE_ADDR_BITS:1];
  assign second_entry = QUEUE_ADDR_BITS'((first_half + 1'b1) >> 1);
  assign stage_offset = 4'(literal_accepted - {first_half, 3'b000});
  assign incoming = literal_fire ? literal_count : 5'd0;
  assign incoming_placed = {128'd0, literal_bytes} << {stage_offset, 3'b000};
  assign write_start = literal_written[2:0];
  assign end_relative = 5'(stage_offset) + incoming;
  assign write_end = end_relative > 5'd16 ? 5'd16 : end_relative;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (i < 16 && 4'(i) < stage_offset) begin
        combined[8*i+:8] = stage_bytes[8*i+:8];
      end else begin
        combined[8*i+:8] = incoming_placed[8*i+:8];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      byte_mask[i] = 5'(i) >= 5'(write_start) && 5'(i) < write_end;
    end
  end

  assign next_written = {first_half, 3'b000} + LITERAL_INDEX_BITS'(write_end);
  assign stage_shift = 2'(next_written[LITERAL_INDEX_BITS-1:3] - first_half);

  always_ff @(posedge write_clock) begin
    if (write_reset | job_start) begin
      literal_accepted <= '0;
      literal_written <= '0;
    end else begin
      literal_accepted <= literal_accepted + LITERAL_INDEX_BITS'(incoming);
      literal_written <= next_written;
    end
  end

  always_ff @(posedge write_clock) begin
    case (stage_shift)
      2'd0: stage_bytes <= combined[127:0];
      2'd1: stage_bytes <= combined[191:64];
      default: stage_bytes <= combined[255:128];
    endcase
  end

  // the first half of the two goes to the macro of its parity
  always_comb begin
    if (first_half[0]) begin
      write_address_high = first_entry;
      write_data_high = combined[63:0];
      write_bytes_high = byte_mask[7:0];
      write_address_low = second_entry;
      write_data_low = combined[127:64];
      write_bytes_low = byte_mask[15:8];
    end else begin
      write_address_low = first_entry;
      write_data_low = combined[63:0];
      write_bytes_low = byte_mask[7:0];
      write_address_high = second_entry;
      write_data_high = combined[127:64];
      write_bytes_high = byte_mask[15:8];
    end
  end

  assign write_enable_low = |write_bytes_low;
  assign write_enable_high = |write_bytes_high;

  // A write can happen at the next clk_half edge only while bytes are staged or offered. The
  // read side reads this from clk_half registers, so it needs no late enable.
  assign write_possible = literal_accepted != literal_written | literal_valid;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_mask_low[8*i+:8] = {8{write_bytes_low[i]}};
      write_mask_high[8*i+:8] = {8{write_bytes_high[i]}};
    end
  end

  // macros
  lzd_queue_ram u_match_ram (
    .write_clock  (write_clock),
    .write_enable (token_fire),
    .write_address(token_written[QUEUE_ADDR_BITS-1:0]),
    .write_data   (token_pair),
    .write_mask   ({64{1'b1}}),
    .read_clock   (read_clock),
    .read_enable  (token_read_enable),
    .read_address (token_read_address),
    .read_data    (match_read_data)
  );

  lzd_queue_ram u_literal_ram_low (
    .write_clock  (write_clock),
    .write_enable (write_enable_low),
    .write_address(write_address_low),
    .write_data   (write_data_low),
    .write_mask   (write_mask_low),
    .read_clock   (read_clock),
    .read_enable  (literal_issue_fire),
    .read_address (read_address_low),
    .read_data    (literal_read_data_low)
  );

  lzd_queue_ram u_literal_ram_high (
    .write_clock  (write_clock),
    .write_enable (write_enable_high),
    .write_address(write_address_high),
    .write_data   (write_data_high),
    .write_mask   (write_mask_high),
    .read_clock   (read_clock),
    .read_enable  (literal_issue_fire),
    .read_address (read_address_high),
    .read_data    (literal_read_data_high)
  );

  // read side sees job_start once, at the clk_half edge
  assign read_job_start = job_start & half_edge_next;

  // restart indices
  always_ff @(posedge read_clock) begin
    if (read_reset | read_job_start) begin
      restart_token <= '0;
      restart_literal <= '0;
      restart_address_low <= '0;
      restart_address_high <= '0;
    end else if (checkpoint_load) begin
      restart_token <= checkpoint_token_index;
      restart_literal <= checkpoint_literal_index;
      restart_address_low <= QUEUE_ADDR_BITS'((checkpoint_literal_index[LITERAL_INDEX_BITS-1:3] + 1'b1) >> 1);
      restart_address_high <= checkpoint_literal_index[QUEUE_ADDR_BITS+3:4];
    end
  end

  // token reads: one entry a cycle into a four-entry buffer
  assign token_head = token_read[TOKEN_INDEX_BITS-1:1];
  assign token_freed = 2'(token_read[0]) + token_pop >= 2'd2;
  assign token_issue_normal = token_issue != token_written & 3'(token_entries) + 3'(token_flight) < 3'(TOKEN_SLOTS);
  assign token_issue_replay = restart_token[TOKEN_INDEX_BITS-1:1] != token_written;

  // The replay register reaches the address pins through this multiplexer alone. Pops in the
  // replay cycle are ignored, and a replay uses the restart indices loaded before its cycle.
  assign token_read_address = replay ? restart_token[QUEUE_ADDR_BITS:1] : token_issue[QUEUE_ADDR_BITS-1:0];
  assign token_read_enable = replay ? token_issue_replay : token_issue_normal;

  always_ff @(posedge read_clock) begin
    if (read_reset | read_job_start) begin
      token_read <= '0;
      token_issue <= '0;
      token_flight <= 1'b0;
      token_entries <= 3'd0;
    end else if (replay) begin
      token_read <= restart_token;
      token_issue <= restart_token[TOKEN_INDEX_BITS-1:1] + ENTRY_BITS'(token_issue_replay);
      token_flight <= token_issue_replay;
      token_entries <= 3'd0;
    end else begin
      token_read <= token_read + TOKEN_INDEX_BITS'(token_pop);
      token_issue <= token_issue + ENTRY_BITS'(token_issue_normal);
      token_flight <= token_issue_normal;
      token_entries <= token_entries + 3'(token_flight) - 3'(token_freed);
    end
  end

  always_ff @(posedge read_clock) begin
    if (token_flight) begin
      token_buffer[2'(token_issue - 1'b1)] <= match_read_data;
    end
  end

  assign head_entry = token_buffer[token_head[1:0]];
  assign next_entry_first = token_buffer[2'(token_head + 1'b1)][31:0];
  assign queue_token_0 = token_read[0] ? head_entry[63:32] : head_entry[31:0];
  assign queue_token_1 = token_read[0] ? next_entry_first : head_entry[63:32];
  assign queue_token_index = token_read;

  always_comb begin
    queue_token_valid = 2'b00;
    if (token_entries != 3'd0) begin
      queue_token_valid[0] = 1'b1;
      queue_token_valid[1] = token_entries > 3'd1 | ~token_read[0];
    end
  end

  // literal reads: two halves a cycle, one from each macro
  assign issue_pointer = replay ? restart_literal : literal_issue;
  assign issue_half = issue_pointer[LITERAL_INDEX_BITS-1:3];
  assign issue_half_next = issue_half + 1'b1;
  assign issue_distance = literal_written - {issue_half, 3'b000};
  assign issue_count_0 = issue_distance >= LITERAL_INDEX_BITS'(8) ? 4'd8 : 4'(issue_distance);
  assign issue_count_1 = issue_distance >= LITERAL_INDEX_BITS'(16) ? 4'd8
                       : issue_distance > LITERAL_INDEX_BITS'(8) ? 4'(issue_distance - LITERAL_INDEX_BITS'(8)) : 4'd0;
  assign head_half = literal_read[LITERAL_INDEX_BITS-1:3];
  assign issue_ahead = issue_half - head_half;
  assign literal_want = issue_pointer != literal_written & (replay | issue_ahead <= HALF_BITS'(ISSUE_AHEAD));

  assign read_address_low = replay ? restart_address_low : QUEUE_ADDR_BITS'(issue_half_next >> 1);
  assign read_address_high = replay ? restart_address_high : issue_half[QUEUE_ADDR_BITS:1];

  // A read at the clk_half edge that writes the same entry returns the old contents in the
  // model and undefined bytes in the macro. Such a read waits one cycle, so nothing depends on it.
  assign literal_collision = half_edge_next & write_possible & (write_address_low == read_address_low
                                                               | write_address_high == read_address_high);
  assign literal_issue_fire = literal_want & ~literal_collision;
  assign issue_after = {issue_half, 3'b000} + LITERAL_INDEX_BITS'(issue_count_0) + LITERAL_INDEX_BITS'(issue_count_1);

  // arrival: halves placed by position relative to the head, dropped beyond the buffer
  assign read_next = literal_read + LITERAL_INDEX_BITS'(literal_pop);
  assign head_shift = 4'((7'(literal_read[2:0]) + 7'(literal_pop)) >> 3);
  assign flight_offset = 4'(flight_half - head_half);
  assign arrival_slot_0 = flight_offset - head_shift;
  assign arrival_slot_1 = arrival_slot_0 + 1'b1;
  assign arrival_data_0 = flight_half[0] ? literal_read_data_high : literal_read_data_low;
  assign arrival_data_1 = flight_half[0] ? literal_read_data_low : literal_read_data_high;
  // A repeated read can bring a half that the head has passed meanwhile. Its slot number is
  // then negative (above 7 here) and the half is ignored, not dropped.
  assign drop_0 = flight_valid & flight_count_0 != 4'd0 & arrival_slot_0 >= 4'(HALF_SLOTS) & ~arrival_slot_0[3];
  assign drop_1 = flight_valid & flight_count_1 != 4'd0 & arrival_slot_1 >= 4'(HALF_SLOTS) & ~arrival_slot_1[3];

  always_comb begin
    for (int j = 0; j < HALF_SLOTS; j++) begin
      next_half_data[j] = half_data[j];
      next_half_count[j] = 4'd0;
      for (int s = 0; s < HALF_SLOTS; s++) begin
        if (head_shift == 4'(s) && j + s < HALF_SLOTS) begin
          next_half_data[j] = half_data[j + s];
          next_half_count[j] = half_count[j + s];
        end
      end
      if (flight_valid && arrival_slot_0 == 4'(j) && flight_count_0 >= next_half_count[j]) begin
        next_half_data[j] = arrival_data_0;
        next_half_count[j] = flight_count_0;
      end
      if (flight_valid && arrival_slot_1 == 4'(j) && flight_count_1 >= next_half_count[j]
          && flight_count_1 != 4'd0) begin
        next_half_data[j] = arrival_data_1;
        next_half_count[j] = flight_count_1;
      end
    end
  end

  // A dropped half is read again: the issue pointer moves back to it unless it is already
  // there. Both are compared as half offsets from the present head, which are small.
  assign rewind_target = drop_0 ? {flight_half, 3'b000} : {flight_half + 1'b1, 3'b000};
  assign rewind_offset = drop_0 ? flight_offset : flight_offset + 1'b1;
  assign issue_after_or_not = literal_issue_fire ? issue_after : literal_issue;
  assign issue_offset = 4'(issue_after_or_not[LITERAL_INDEX_BITS-1:3] - head_half);

  always_comb begin
    issue_next = issue_after_or_not;
    if ((drop_0 | drop_1) && rewind_offset <= issue_offset) begin
      issue_next = rewind_target;
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_reset | read_job_start) begin
      literal_read <= '0;
      literal_issue <= '0;
      flight_valid <= 1'b0;
      half_count <= '0;
    end else if (replay) begin
      literal_read <= restart_literal;
      literal_issue <= literal_issue_fire ? issue_after : restart_literal;
      flight_valid <= literal_issue_fire;
      half_count <= '0;
    end else begin
      literal_read <= read_next;
      literal_issue <= issue_next;
      flight_valid <= literal_issue_fire;
      half_count <= next_half_count;
    end
  end

  always_ff @(posedge read_clock) begin
    half_data <= next_half_data;
    flight_half <= issue_half;
    flight_count_0 <= issue_count_0;
    flight_count_1 <= issue_count_1;
  end

  // literal window from the head byte on
  assign head_lane = literal_read[2:0];
  assign window_halves = half_data[WINDOW_HALVES-1:0] >> {head_lane, 3'b000};

  always_comb begin
    window_bytes = 6'd0;
    if (half_count[0] > 4'(head_lane)) begin
      window_bytes = 6'(half_count[0]) - 6'(head_lane);
      for (int j = 1; j < WINDOW_HALVES; j++) begin
        if (window_bytes == 6'(8 * j) - 6'(head_lane)) begin
          window_bytes = window_bytes + 6'(half_count[j]);
        end
      end
    end
  end

  assign queue_literal_available = window_bytes;
  assign queue_literal_window = 256'(window_halves);
  assign queue_literal_index = literal_read;

endmodule
