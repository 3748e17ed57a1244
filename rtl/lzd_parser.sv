module lzd_parser
  import lzd_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic         reset_port,
  input  logic         job_start,
  input  logic         job_abort,
  input  logic [127:0] s_in_tdata,
  input  logic [15:0]  s_in_tkeep,
  input  logic         s_in_tlast,
  input  logic         s_in_tvalid,
  output logic         s_in_tready,
  output logic         token_valid,
  input  logic         token_ready,
  output logic [63:0]  token_pair,
  output logic         literal_valid,
  input  logic         literal_ready,
  output logic [127:0] literal_bytes,
  output logic [4:0]   literal_count,
  output logic [4:0]   in_bytes_add,
  output logic         parser_error,
  output logic [3:0]   parser_error_code,
  output logic         input_done
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_HEADER,
    STATE_LITERAL_LENGTH,
    STATE_LITERALS,
    STATE_OFFSET,
    STATE_MATCH_LENGTH,
    STATE_MATCH,
    STATE_DISCARD,
    STATE_DONE
  } state_t;

  localparam logic [31:0] TOKEN_END = {8'd0, CONTROL_END, 6'd0, 16'd0};
  localparam logic [31:0] TOKEN_NOP = {8'd0, CONTROL_NOP, 6'd0, 16'd0};
  localparam int SLOTS = 3;
  localparam int ROTATED_BYTES = 22;

  // input beat slots, slot 0 oldest
  logic [SLOTS-1:0][127:0] slot_data;
  logic [SLOTS-1:0][4:0] slot_count;
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_last;
  logic [4:0] head;

  // sequence state
  state_t state;
  logic [31:0] literal_remaining;
  logic [10:0] chunk_remaining;
  logic [31:0] match_remaining;
  logic [3:0] match_nibble;
  logic [15:0] match_offset;
  logic accepting;

  // decoded item, waiting for the check
  logic item_valid;
  logic [1:0] item_token_valid;
  logic [1:0] item_sequence;
  logic [1:0][31:0] item_token;
  logic [127:0] item_literal_bytes;
  logic [4:0] item_literal_count;
  logic item_format_error;

  // check stage
  logic [16:0] position;
  logic halted;
  logic out_ready;
  logic item_consumed;
  logic [15:0] offset_0;
  logic [15:0] offset_1;
  logic [13:0] length_0;
  logic [13:0] length_1;
  logic [17:0] limit_0;
  logic [17:0] limit_1;
  logic [17:0] position_sum;
  logic zero_0;
  logic zero_1;
  logic far_0;
  logic far_1;
  logic keep_0;
  logic keep_1;
  logic error_found;
  logic [3:0] error_code;

  // beat acceptance
  logic beat_fire;
  logic [4:0] beat_count;
  logic beat_store;

  // window
  logic [255:0] window;
  logic [8*ROTATED_BYTES-1:0] rotated;
  logic [5:0] available;
  logic end_seen;

  // header fields
  logic [3:0] literal_nibble_1;
  logic [3:0] match_nibble_1;
  logic [3:0] literal_nibble_2;
  logic [3:0] match_nibble_2;
  logic [5:0] size_1;
  logic [5:0] size_both;
  logic [7:0] token_byte_2;
  logic [15:0] header_offset_1;
  logic [15:0] header_offset_2;
  logic short_1;
  logic short_2;
  logic fits_1;
  logic fits_2;
  logic last_1;
  logic [127:0] gathered;

  // length extension scan
  logic [4:0] scan_limit;
  logic [3:0] scan_index;
  logic scan_found;
  logic [7:0] scan_byte;
  logic [12:0] scan_add;
  logic [4:0] scan_take;

  // stage results
  logic advance;
  logic [5:0] take;
  logic load_item;
  logic [1:0] next_token_valid;
  logic [1:0] next_sequence;
  logic [1:0][31:0] next_token;
  logic [127:0] next_literal_bytes;
  logic [4:0] next_literal_count;
  logic next_format_error;
  state_t next_state;
  logic [31:0] next_literal_remaining;
  logic [10:0] next_chunk_remaining;
  logic [31:0] next_match_remaining;
  logic [3:0] next_match_nibble;
  logic [15:0] next_match_offset;
  logic [10:0] chunk_length;
  logic [10:0] chunk_open;
  logic [4:0] literal_take;
  logic [8:0] match_chunk;

  // slot update
  logic [5:0] head_sum;
  logic retire_0;
  logic retire_1;
  logic [SLOTS-1:0][127:0] shifted_data;
  logic [SLOTS-1:0][4:0] shifted_count;
  logic [SLOTS-1:0] shifted_valid;
  logic [SLOTS-1:0] shifted_last;
  logic [1:0] free_slot;

  // bytes past the two sequences that fit are never used, so they read as zero
  function automatic logic [7:0] byte_at(input logic [8*ROTATED_BYTES-1:0] bytes, input int index);
    byte_at = 8'd0;
    for (int i = 0; i < ROTATED_BYTES; i++) begin
      if (index == i) begin
        byte_at = bytes[8*i+:8];
      end
    end
  endfunction

  // kept bytes of a beat, from the contiguous keep mask
  always_comb begin
    beat_count = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (s_in_tkeep[i]) begin
        beat_count = 5'(i + 1);
      end
    end
  end

  // input handshake
  assign s_in_tready = ~reset_port & accepting & (state == STATE_DISCARD | ~slot_valid[SLOTS-1]);
  assign beat_fire = s_in_tvalid & s_in_tready;
  assign beat_store = beat_fire & state != STATE_DISCARD & (s_in_tlast | beat_count != 5'd0);

  // window of the two oldest slots
  assign window = {slot_data[1], slot_data[0]};
  assign rotated = (8*ROTATED_BYTES)'(window >> {head, 3'b000});
  assign end_seen = (slot_valid[0] & slot_last[0]) | (slot_valid[1] & slot_last[1]);

  always_comb begin
    available = 6'd0;
    if (slot_valid[0]) begin
      available = 6'(slot_count[0]) - 6'(head);
      if (slot_valid[1]) begin
        available = available + 6'(slot_count[1]);
      end
    end
  end

  // first and second sequence headers
  assign literal_nibble_1 = rotated[7:4];
  assign match_nibble_1 = rotated[3:0];
  assign size_1 = 6'(literal_nibble_1) + 6'd3;
  assign header_offset_1 = {byte_at(rotated, int'(literal_nibble_1) + 2), byte_at(rotated, int'(literal_nibble_1) + 1)};
  assign token_byte_2 = byte_at(rotated, int'(literal_nibble_1) + 3);
  assign literal_nibble_2 = token_byte_2[7:4];
  assign match_nibble_2 = token_byte_2[3:0];
  assign size_both = size_1 + 6'(literal_nibble_2) + 6'd3;
  assign header_offset_2 = {byte_at(rotated, int'(size_1) + int'(literal_nibble_2) + 2),
                            byte_at(rotated, int'(size_1) + int'(literal_nibble_2) + 1)};
  assign short_1 = literal_nibble_1 != 4'd15 & match_nibble_1 != 4'd15;
  assign short_2 = literal_nibble_2 != 4'd15 & match_nibble_2 != 4'd15
                 & 5'(literal_nibble_1) + 5'(literal_nibble_2) <= 5'd16;
  assign fits_1 = available >= size_1;
  assign fits_2 = available >= size_both;
  assign last_1 = end_seen & available == 6'(literal_nibble_1) + 6'd1;

  // literals of both sequences packed from byte 0
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (k < int'(literal_nibble_1)) begin
        gathered[8*k+:8] = byte_at(rotated, k + 1);
      end else begin
        gathered[8*k+:8] = byte_at(rotated, k + 4);
      end
    end
  end

  // extra length bytes: every 255 adds 255, the first other byte ends the field
  assign scan_limit = available >= 6'd16 ? 5'd16 : available[4:0];

  always_comb begin
    scan_index = 4'd0;
    scan_found = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      if (5'(i) < scan_limit && byte_at(rotated, i) != 8'hFF) begin
        scan_index = 4'(i);
        scan_found = 1'b1;
      end
    end
  end

  assign scan_byte = byte_at(rotated, int'(scan_index));
  assign scan_add = scan_found ? ({1'b0, scan_index, 8'd0} - 13'(scan_index) + 13'(scan_byte))
                               : ({scan_limit, 8'd0} - 13'(scan_limit));
  assign scan_take = scan_found ? 5'(scan_index) + 5'd1 : scan_limit;

  // literal run chunks of at most 1 KiB
  assign chunk_length = literal_remaining > 32'(LITERAL_RUN_MAX) ? 11'(LITERAL_RUN_MAX) : literal_remaining[10:0];
  assign chunk_open = chunk_remaining == 11'd0 ? chunk_length : chunk_remaining;

  always_comb begin
    literal_take = 5'd16;
    if (available < 6'd16) begin
      literal_take = available[4:0];
    end
    if (chunk_open < 11'(literal_take)) begin
      literal_take = chunk_open[4:0];
    end
  end

  // long matches split so that no piece is shorter than 4 bytes
  always_comb begin
    match_chunk = match_remaining[8:0];
    if (match_remaining > 32'd259) begin
      match_chunk = match_remaining < 32'd263 ? 9'(match_remaining - 32'd4) : 9'd259;
    end
  end

  // decode stage
  assign advance = ~item_valid | item_consumed;

  always_comb begin
    take = 6'd0;
    load_item = 1'b0;
    next_token_valid = 2'b00;
    next_sequence = 2'b00;
    next_token = {TOKEN_NOP, TOKEN_NOP};
    next_literal_bytes = gathered;
    next_literal_count = 5'd0;
    next_format_error = 1'b0;
    next_state = state;
    next_literal_remaining = literal_remaining;
    next_chunk_remaining = chunk_remaining;
    next_match_remaining = match_remaining;
    next_match_nibble = match_nibble;
    next_match_offset = match_offset;

    case (state)
      STATE_HEADER: begin
        if (available == 6'd0) begin
          if (end_seen) begin
            load_item = 1'b1;
            next_token_valid = 2'b01;
            next_token[0] = TOKEN_END;
            next_state = STATE_DONE;
          end
        end else if (last_1 & literal_nibble_1 != 4'd15) begin
          // last sequence: literals only, then the end token
          load_item = 1'b1;
          take = 6'(literal_nibble_1) + 6'd1;
          next_literal_count = 5'(literal_nibble_1);
          if (literal_nibble_1 == 4'd0) begin
            next_token_valid = 2'b01;
            next_token[0] = TOKEN_END;
          end else begin
            next_token_valid = 2'b11;
            next_token[0] = {4'd0, literal_nibble_1, CONTROL_LITERALS, 6'd0, 16'd0};
            next_token[1] = TOKEN_END;
          end
          next_state = STATE_DONE;
        end else if (short_1 & fits_1) begin
          load_item = 1'b1;
          next_token_valid[0] = 1'b1;
          next_sequence[0] = 1'b1;
          next_token[0] = {4'd0, literal_nibble_1, 4'd0, match_nibble_1, header_offset_1};
          next_literal_count = 5'(literal_nibble_1);
          take = size_1;
          if (short_2 & fits_2) begin
            next_token_valid[1] = 1'b1;
            next_sequence[1] = 1'b1;
            next_token[1] = {4'd0, literal_nibble_2, 4'd0, match_nibble_2, header_offset_2};
            next_literal_count = 5'(literal_nibble_1) + 5'(literal_nibble_2);
            take = size_both;
          end
        end else if (literal_nibble_1 != 4'd15 & fits_1) begin
          // short literals with an extended match length: literals go out as a run
          load_item = 1'b1;
          take = size_1;
          next_literal_count = 5'(literal_nibble_1);
          if (literal_nibble_1 != 4'd0) begin
            next_token_valid[0] = 1'b1;
            next_token[0] = {4'd0, literal_nibble_1, CONTROL_LITERALS, 6'd0, 16'd0};
          end
          next_match_offset = header_offset_1;
          next_match_remaining = 32'd19;
          next_state = STATE_MATCH_LENGTH;
        end else if (literal_nibble_1 == 4'd15) begin
          take = 6'd1;
          next_literal_remaining = 32'd15;
          next_chunk_remaining = 11'd0;
          next_match_nibble = match_nibble_1;
          next_state = STATE_LITERAL_LENGTH;
        end else if (end_seen) begin
          // the block ends inside this sequence
          load_item = 1'b1;
          next_format_error = 1'b1;
          next_state = STATE_DISCARD;
        end
      end

      STATE_LITERAL_LENGTH, STATE_MATCH_LENGTH: begin
        if (scan_limit == 5'd0) begin
          if (end_seen) begin
            load_item = 1'b1;
            next_format_error = 1'b1;
            next_state = STATE_DISCARD;
          end
        end else begin
          take = 6'(scan_take);
          if (state == STATE_LITERAL_LENGTH) begin
            next_literal_remaining = literal_remaining + 32'(scan_add);
            if (scan_found) begin
              next_state = STATE_LITERALS;
            end
          end else begin
            next_match_remaining = match_remaining + 32'(scan_add);
            if (scan_found) begin
              next_state = STATE_MATCH;
            end
          end
        end
      end

      STATE_LITERALS: begin
        load_item = 1'b1;
        if (chunk_remaining == 11'd0) begin
          next_token_valid[0] = 1'b1;
          next_token[0] = {chunk_length[7:0], CONTROL_LITERALS, 3'd0, chunk_length[10:8], 16'd0};
        end
        take = 6'(literal_take);
        next_literal_bytes = rotated[127:0];
        next_literal_count = literal_take;
        next_chunk_remaining = chunk_open - 11'(literal_take);
        next_literal_remaining = literal_remaining - 32'(literal_take);
        if (literal_remaining == 32'(literal_take)) begin
          next_state = STATE_OFFSET;
        end else if (available == 6'd0 & end_seen) begin
          next_format_error = 1'b1;
          next_state = STATE_DISCARD;
        end
      end

      STATE_OFFSET: begin
        if (available >= 6'd2) begin
          take = 6'd2;
          next_match_offset = rotated[15:0];
          if (match_nibble == 4'd15) begin
            next_match_remaining = 32'd19;
            next_state = STATE_MATCH_LENGTH;
          end else begin
            load_item = 1'b1;
            next_token_valid[0] = 1'b1;
            next_sequence[0] = 1'b1;
            next_token[0] = {8'd0, 4'd0, match_nibble, rotated[15:0]};
            next_state = STATE_HEADER;
          end
        end else if (end_seen) begin
          load_item = 1'b1;
          if (available == 6'd0) begin
            next_token_valid[0] = 1'b1;
            next_token[0] = TOKEN_END;
            next_state = STATE_DONE;
          end else begin
            next_format_error = 1'b1;
            next_state = STATE_DISCARD;
          end
        end
      end

      STATE_MATCH: begin
        load_item = 1'b1;
        next_token_valid[0] = 1'b1;
        next_sequence[0] = 1'b1;
        next_token[0] = {8'd0, 8'(match_chunk - 9'd4), match_offset};
        next_match_remaining = match_remaining - 32'(match_chunk);
        if (match_remaining == 32'(match_chunk)) begin
          next_state = STATE_HEADER;
        end
      end

      default: begin
      end
    endcase
  end

  // slot retirement and refill
  assign head_sum = 6'(head) + take;

  always_comb begin
    retire_0 = 1'b0;
    retire_1 = 1'b0;
    if (advance & slot_valid[0] & ~slot_last[0] & head_sum >= 6'd16) begin
      retire_0 = 1'b1;
      if (slot_valid[1] & ~slot_last[1] & head_sum >= 6'd32) begin
        retire_1 = 1'b1;
      end
    end
  end

  always_comb begin
    shifted_data = slot_data;
    shifted_count = slot_count;
    shifted_valid = slot_valid;
    shifted_last = slot_last;
    if (retire_0) begin
      for (int i = 0; i < SLOTS - 1; i++) begin
        shifted_data[i] = slot_data[i + 1];
        shifted_count[i] = slot_count[i + 1];
        shifted_valid[i] = slot_valid[i + 1];
        shifted_last[i] = slot_last[i + 1];
      end
      shifted_valid[SLOTS-1] = 1'b0;
      if (retire_1) begin
        shifted_data[0] = slot_data[2];
        shifted_count[0] = slot_count[2];
        shifted_valid[0] = slot_valid[2];
        shifted_last[0] = slot_last[2];
        shifted_valid[1] = 1'b0;
      end
    end
  end

  always_comb begin
    free_slot = 2'd2;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!shifted_valid[i]) begin
        free_slot = 2'(i);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset | job_start) begin
      slot_valid <= '0;
      head <= 5'd0;
    end else if (state == STATE_DISCARD | state == STATE_DONE | halted
                 | (advance & (next_state == STATE_DISCARD | next_state == STATE_DONE))) begin
      slot_valid <= '0;
      head <= 5'd0;
    end else begin
      slot_valid <= shifted_valid;
      if (beat_store) begin
        slot_valid[free_slot] <= 1'b1;
      end
      if (advance) begin
        head <= retire_1 ? 5'd0 : retire_0 ? 5'(head_sum - 6'd16) : head_sum[4:0];
      end
    end
  end

  always_ff @(posedge clock) begin
    slot_data <= shifted_data;
    slot_count <= shifted_count;
    slot_last <= shifted_last;
    if (beat_store) begin
      slot_data[free_slot] <= s_in_tdata;
      slot_count[free_slot] <= beat_count;
      slot_last[free_slot] <= s_in_tlast;
    end
  end

  // sequence state
  always_ff @(posedge clock) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else if (job_start) begin
      state <= STATE_HEADER;
    end else if (state == STATE_IDLE | state == STATE_DONE) begin
      state <= state;
    end else if (halted & state != STATE_DISCARD) begin
      state <= input_done ? STATE_DONE : STATE_DISCARD;
    end else if (state == STATE_DISCARD) begin
      if (input_done) begin
        state <= STATE_DONE;
      end
    end else if (advance) begin
      state <= next_state;
    end
  end

  always_ff @(posedge clock) begin
    if (advance) begin
      literal_remaining <= next_literal_remaining;
      chunk_remaining <= next_chunk_remaining;
      match_remaining <= next_match_remaining;
      match_nibble <= next_match_nibble;
      match_offset <= next_match_offset;
    end
  end

  // decoded item register
  always_ff @(posedge clock) begin
    if (reset | job_start | halted) begin
      item_valid <= 1'b0;
    end else if (advance) begin
      item_valid <= load_item & state != STATE_DISCARD & state != STATE_DONE & state != STATE_IDLE;
    end
  end

  always_ff @(posedge clock) begin
    if (advance) begin
      item_token_valid <= next_token_valid;
      item_sequence <= next_sequence;
      item_token <= next_token;
      item_literal_bytes <= next_literal_bytes;
      item_literal_count <= next_literal_count;
      item_format_error <= next_format_error;
    end
  end

  // acceptance and counts
  always_ff @(posedge clock) begin
    if (reset) begin
      accepting <= 1'b0;
      input_done <= 1'b0;
      in_bytes_add <= 5'd0;
    end else begin
      in_bytes_add <= beat_fire ? beat_count : 5'd0;
      if (job_start) begin
        accepting <= 1'b1;
        input_done <= 1'b0;
      end else if (beat_fire & s_in_tlast) begin
        accepting <= 1'b0;
        input_done <= 1'b1;
      end
    end
  end

  // offset check: a sequence token needs a nonzero offset within the bytes already output
  assign offset_0 = item_token[0][15:0];
  assign offset_1 = item_token[1][15:0];
  assign length_0 = item_sequence[0] ? 14'(item_token[0][31:24]) + 14'(item_token[0][23:16]) + 14'd4
                  : item_token[0][23:22] == CONTROL_LITERALS ? {item_token[0][21:16], item_token[0][31:24]} : 14'd0;
  assign length_1 = item_sequence[1] ? 14'(item_token[1][31:24]) + 14'(item_token[1][23:16]) + 14'd4
                  : item_token[1][23:22] == CONTROL_LITERALS ? {item_token[1][21:16], item_token[1][31:24]} : 14'd0;
  assign limit_0 = 18'(position) + 18'(item_token[0][31:24]);
  assign limit_1 = 18'(position) + 18'(length_0) + 18'(item_token[1][31:24]);
  assign zero_0 = item_token_valid[0] & item_sequence[0] & offset_0 == 16'd0;
  assign zero_1 = item_token_valid[1] & item_sequence[1] & offset_1 == 16'd0;
  assign far_0 = item_token_valid[0] & item_sequence[0] & 18'(offset_0) > limit_0;
  assign far_1 = item_token_valid[1] & item_sequence[1] & 18'(offset_1) > limit_1;
  assign keep_0 = item_token_valid[0] & ~zero_0 & ~far_0;
  assign keep_1 = keep_0 & item_token_valid[1] & ~zero_1 & ~far_1;

  always_comb begin
    error_found = 1'b1;
    error_code = ERROR_FORMAT;
    if (zero_0) begin
      error_code = ERROR_FORMAT;
    end else if (far_0) begin
      error_code = ERROR_OFFSET;
    end else if (zero_1 & item_token_valid[0]) begin
      error_code = ERROR_FORMAT;
    end else if (far_1 & item_token_valid[0]) begin
      error_code = ERROR_OFFSET;
    end else if (item_format_error) begin
      error_code = ERROR_FORMAT;
    end else begin
      error_found = 1'b0;
    end
  end

  assign halted = parser_error | job_abort;
  assign token_valid = item_valid & ~halted & keep_0;
  assign token_pair = {keep_1 ? item_token[1] : TOKEN_NOP, item_token[0]};
  assign literal_valid = item_valid & ~halted & item_literal_count != 5'd0;
  assign literal_bytes = item_literal_bytes;
  assign literal_count = item_literal_count;
  assign out_ready = token_ready & literal_ready;
  assign item_consumed = item_valid & (out_ready | ~(token_valid | literal_valid));

  assign position_sum = 18'(position) + 18'(keep_0 ? length_0 : 14'd0) + 18'(keep_1 ? length_1 : 14'd0);

  always_ff @(posedge clock) begin
    if (reset | job_start) begin
      position <= 17'd0;
      parser_error <= 1'b0;
      parser_error_code <= ERROR_NONE;
    end else if (item_consumed & ~halted) begin
      position <= position_sum > 18'(WINDOW_BYTES) ? 17'(WINDOW_BYTES) : position_sum[16:0];
      if (error_found) begin
        parser_error <= 1'b1;
        parser_error_code <= error_code;
      end
    end
  end

endmodule
