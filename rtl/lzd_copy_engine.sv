module lzd_copy_engine
  import lzd_pkg::*;
(
 input logic clock,
 input logic reset,
 input logic half_edge_next,
 input logic quarter_edge_next,
 input logic job_start,
 input logic job_abort,
 input logic [1:0] queue_token_valid,
 input logic [31:0] queue_token_0,
 input logic [31:0] queue_token_1,
 input logic [TOKEN_INDEX_BITS-1:0] queue_token_index,
 input logic [5:0] queue_literal_available,
 input logic [255:0] queue_literal_window,
 input logic [LITERAL_INDEX_BITS-1:0] queue_literal_index,
 output logic [1:0] token_pop,
 output logic [5:0] literal_pop,
 output logic checkpoint_load,
 output logic [TOKEN_INDEX_BITS-1:0] checkpoint_token_index,
 output logic [LITERAL_INDEX_BITS-1:0] checkpoint_literal_index,
 output logic replay,
 output logic beat_valid,
 input logic beat_ready,
 output logic [255:0] beat_data,
 output logic [5:0] beat_bytes,
 output logic beat_last,
 output logic beat_mark,
 output logic beat_drop,
 output logic [TOKEN_INDEX_BITS-1:0] beat_token_index,
 output logic [LITERAL_INDEX_BITS-1:0] beat_literal_index,
 output logic refetch_request,
 output logic [POSITION_BITS-1:5] refetch_position,
 input logic refetch_done,
 output logic replay_toggle,
 output logic parity_fail,
 input logic inject_request,
 input logic [2:0] inject_bank,
 input logic [1:0] inject_byte,
 output logic inject_done,
 output logic [BANKS-1:0] bank_clear,
 output logic [BANKS-1:0] bank_flush,
 output logic [BANKS-1:0] bank_read_request,
 output logic [BANKS-1:0][ROW_BITS-1:0] bank_read_row,
 input logic [BANKS-1:0][31:0] bank_read_data,
 input logic [BANKS-1:0] bank_read_valid,
 input logic [BANKS-1:0] bank_read_error,
 output logic [BANKS-1:0] bank_write_valid,
 output logic [BANKS-1:0][ROW_BITS-1:0] bank_write_row,
 output logic [BANKS-1:0][3:0] bank_write_mask,
 output logic [BANKS-1:0][31:0] bank_write_data,
 input logic [BANKS-1:0] bank_busy,
 output logic [BANKS-1:0] bank_inject,
 output logic [BANKS-1:0][1:0] bank_inject_byte,
 input logic [BANKS-1:0] bank_inject_taken
);

  localparam int LANES = COPY_BYTES;

  // The bypass holds whole output rows of 32 bytes and doubles as the beat store. A byte
  // scheduled in cycle t can be read from its bank by a schedule in cycle t + 8 (schedule,
  // address, issue, macro, macro register, merge, write lanes, assembly, and the bank
  // port's write bound of 4), so the bypass must reach 7 * LANES + 3 bytes back. It is
  // sized to the larger 9 * LANES + 4 of the history loop, with one more row being filled.
  localparam int ROWS = (9 * LANES + 4 + 31) / 32 + 1;
  localparam int DEPTH = (ROWS - 1) * 32;
  localparam int SLOT_BITS = $clog2(ROWS);
  localparam int ROW_INDEX_BITS = POSITION_BITS - 5;
  localparam bit CROSS_ROWS = LANES <= 16;
  localparam int TOKEN_SLOTS = 4;
  localparam int LITERAL_SLOTS = 32;

  typedef struct packed {
    logic [TOKEN_INDEX_BITS-1:0] index;
    logic last;
    logic [10:0] literals;
    logic [8:0] match;
    logic [15:0] offset;
    logic [5:0] literals_clipped;
    logic [5:0] match_clipped;
    logic [5:0] match_cap;
    logic whole;
  } token_t;

  // a schedule cycle, from the address stage to the merge stage
  typedef struct packed {
    logic valid;
    logic last;
    logic [4:0] start;
    logic [5:0] literal_count;
    logic [5:0] match_stop;
    logic [5:0] second_stop;
    logic [5:0] count;
    logic [4:0] tail_shift;
    logic [4:0] distance;
    logic [4:0] second_distance;
    logic [4:0] chain_distance;
    logic [4:0] window_slot;
    logic [4:0] second_window_slot;
    logic [5:0] bank_bytes;
    logic [5:0] second_bank_bytes;
    logic forward;
    logic second_forward;
    logic [SLOT_BITS-1:0] row_first;
    logic [SLOT_BITS-1:0] row_second;
    logic [SLOT_BITS-1:0] second_row_first;
    logic [SLOT_BITS-1:0] second_row_second;
    logic [SLOT_BITS-1:0] row_slot;
    logic [SLOT_BITS-1:0] row_next;
    logic [ROW_BITS-1:0] write_row;
    logic [BANKS-1:0] needed;
    logic [8*LANES-1:0] literals;
  } cycle_t;

  function automatic logic [5:0] smaller(input logic [5:0] a, input logic [5:0] b);
    return a < b ? a : b;
  endfunction

  function automatic logic [5:0] clip(input logic [15:0] value);
    return value > 16'd32 ? 6'd32 : value[5:0];
  endfunction

  function automatic token_t decode(input logic [31:0] raw, input logic [TOKEN_INDEX_BITS-1:0] index);
    token_t token;
    logic run;
    run = raw[15:0] == 16'd0 && raw[23:22] == CONTROL_LITERALS;
    token.index = index;
    token.offset = raw[15:0];
    token.last = raw[15:0] == 16'd0 && raw[23:22] == CONTROL_END;
    token.literals = run ? {raw[18:16], raw[31:24]} : {3'b000, raw[31:24]};
    token.match = raw[15:0] != 16'd0 ? {1'b0, raw[23:16]} + 9'(MATCH_BIAS) : 9'd0;
    token.literals_clipped = clip(16'(token.literals));
    token.match_clipped = clip(16'(token.match));
    token.match_cap = smaller(token.match_clipped, clip(token.offset));
    token.whole = token.match_clipped <= clip(token.offset);
    return token;
  endfunction

  function automatic logic is_nop(input logic [1:0] control, input logic [15:0] offset);
    return offset == 16'd0 && control != CONTROL_LITERALS && control != CONTROL_END;
  endfunction

  // job state
  logic start_now;
  logic running;
  logic replaying;
  logic finished;
  logic failing;
  logic flush;
  logic error_seen;
  logic [1:0] replays_since;
  logic drop_pending;
  logic need_request;
  logic toggle_pending;
  logic fail_pending;
  logic inject_seen;

  // restart point, previous checkpoint and the checkpoint waiting for its beat
  logic [POSITION_BITS-1:0] restart_position;
  logic [LITERAL_INDEX_BITS-1:0] restart_literal;
  logic [10:0] restart_literals_done;
  logic [8:0] restart_match_done;
  logic [POSITION_BITS-1:0] previous_position;
  logic [7:0] previous_token_entry;
  logic [7:0] previous_literal_entry;
  logic pending_valid;
  logic [ROW_INDEX_BITS-1:0] pending_row;
  logic [TOKEN_INDEX_BITS-1:0] pending_token;
  logic [LITERAL_INDEX_BITS-1:0] pending_literal;
  logic [10:0] pending_literals_done;
  logic [8:0] pending_match_done;
  logic take_checkpoint;

  // token and literal buffers
  token_t token_slot [TOKEN_SLOTS];
  logic [1:0] token_head;
  logic [2:0] token_count;
  logic [1:0] token_offered;
  logic [1:0] token_take;
  logic keep_first;
  logic keep_second;
  logic [1:0] token_used;
  token_t head_token;
  // the second token's clipped fields are read once it has moved to the head
  /* verilator lint_off UNUSEDSIGNAL */
  token_t second_token;
  /* verilator lint_on UNUSEDSIGNAL */
  token_t slot_view [TOKEN_SLOTS];
  logic [1:0] head_next;
  logic [7:0] literal_slot [LITERAL_SLOTS];
  logic [5:0] literal_count;
  logic [LITERAL_INDEX_BITS-1:0] literal_index;
  logic [5:0] literal_take;
  logic [255:0] window_rotated;
  logic [8*LANES-1:0] literal_view;
  logic fetch_go;

  // current token
  logic current_valid;
  logic current_last;
  logic [TOKEN_INDEX_BITS-1:0] current_index;
  logic [15:0] current_offset;
  logic [10:0] current_literals_left;
  logic [8:0] current_match_left;
  logic [10:0] current_literals_done;
  logic [8:0] current_match_done;
  logic [15:0] current_distance;
  logic [5:0] current_literals_clipped;
  logic [5:0] current_match_clipped;
  logic [5:0] current_distance_clipped;
  logic skip_pending;

  // schedule
  logic [POSITION_BITS-1:0] position;
  logic [SLOT_BITS-1:0] row_slot;
  logic [ROW_INDEX_BITS-1:0] pass_row;
  logic [SLOT_BITS-1:0] pass_slot;
  logic end_valid;
  logic end_sent;
  logic [POSITION_BITS-1:0] end_position;
  logic [ROW_INDEX_BITS-1:0] end_row;
  logic rows_free;
  logic schedule_go;
  logic load_go;
  logic end_go;
  logic [5:0] room;
  logic [5:0] limit;
  logic [5:0] literals_first;
  logic [5:0] match_first;
  logic [5:0] distance_first;
  logic [5:0] match_cap_first;
  logic [6:0] first_whole;
  logic [6:0] literals_both;
  logic [7:0] before_second_match;
  logic [5:0] partial_first;
  logic [5:0] literal_room_next;
  logic [5:0] room_next;
  logic [5:0] partial_next;
  logic [5:0] second_room;
  logic [5:0] second_length;
  logic [7:0] second_end;
  logic literals_fit;
  logic done_first;
  logic next_usable;
  logic next_fit;
  logic done_next;
  logic second_allowed;
  logic [5:0] take_literals;
  logic [5:0] take_match;
  logic [5:0] take_next;
  logic [5:0] take_second_match;
  logic [5:0] match_stop;
  logic [5:0] second_stop;
  logic [5:0] take_count;
  logic [5:0] literals_used;
  logic [5:0] slot_end;
  logic cut_due;
  logic entries_near;
  logic [4:0] rows_to_cut;
  logic [5:0] literal_low;
  logic [5:0] literal_count_after;
  logic [POSITION_BITS-1:0] since_restart;
  logic distance_grows;
  logic [9:0] match_done_after;

  // bank conflict of the two matches, from a bound taken one cycle early
  logic [8:0] bank_bound;
  logic [POSITION_BITS-1:0] restart_after;
  logic [POSITION_BITS-1:0] bound_distance;
  logic [9:0] first_reach_limit;
  logic [9:0] second_reach_limit;
  logic first_may_read;
  logic second_may_read;
  logic [4:0] first_window_slot;
  logic [4:0] second_window_slot;
  logic [3:0] first_words;
  logic [3:0] second_words;
  logic [BANKS-1:0] first_banks;
  logic [BANKS-1:0] second_banks;
  logic second_conflict;

  // pipeline registers
  logic stage_a_valid;
  logic stage_a_last;
  logic [15:0] stage_a_position;
  logic [SLOT_BITS-1:0] stage_a_row_slot;
  logic [5:0] stage_a_count;
  logic [5:0] stage_a_literals;
  logic [5:0] stage_a_match;
  logic [5:0] stage_a_match_stop;
  logic [5:0] stage_a_second_stop;
  logic [5:0] stage_a_second_match;
  logic [15:0] stage_a_distance;
  logic [15:0] stage_a_second_distance;
  logic signed [17:0] stage_a_reach_base;
  logic signed [17:0] stage_a_second_reach_base;
  logic [15:0] stage_a_window_base;
  logic [15:0] stage_a_second_window_base;
  logic [8*LANES-1:0] stage_a_data;
  cycle_t address;
  cycle_t stage_b;
  cycle_t stage_c;
  cycle_t stage_d;
  // the lane counts of the merge stage are decoded into slot flags one stage earlier
  /* verilator lint_off UNUSEDSIGNAL */
  cycle_t stage_e;
  /* verilator lint_on UNUSEDSIGNAL */
  logic stage_a_ready;
  logic stage_b_ready;
  logic issue_go;

  // address stage
  logic signed [17:0] reach;
  logic signed [18:0] bank_reach;
  logic [15:0] window_start;
  logic [2:0] first_bank;
  logic [2:0] word_count;
  logic [ROW_BITS-1:0] first_row;
  logic [SLOT_BITS:0] rows_back;
  logic signed [17:0] rows_back_signed;
  logic [16:0] rows_back_wide;
  logic [SLOT_BITS:0] row_first_wide;
  logic signed [17:0] second_reach;
  logic signed [18:0] second_bank_reach;
  logic [15:0] second_window_start;
  logic [2:0] second_first_bank;
  logic [2:0] second_word_count;
  logic [ROW_BITS-1:0] second_first_row;
  logic [SLOT_BITS:0] second_rows_back;
  logic signed [17:0] second_rows_back_signed;
  logic [16:0] second_rows_back_wide;
  logic [SLOT_BITS:0] second_row_first_wide;
  logic [BANKS-1:0] first_needed;
  logic [BANKS-1:0] second_needed;
  logic [BANKS-1:0][ROW_BITS-1:0] first_rows;
  logic [BANKS-1:0][ROW_BITS-1:0] second_rows;
  logic [BANKS-1:0][ROW_BITS-1:0] address_rows;
  logic [BANKS-1:0] row_clash;
  logic [BANKS-1:0][ROW_BITS-1:0] stage_b_rows;

  // merge stage
  logic [7:0] bypass [ROWS][32];
  logic [SLOT_BITS-1:0] row_pick;
  logic [SLOT_BITS-1:0] second_row_pick;
  logic [31:0] slot_copy;
  logic [31:0] slot_second_copy;
  logic [31:0] slot_chain;
  logic [31:0] slot_enable;
  logic [31:0] slot_first_row;
  logic [31:0] slot_bank;
  logic [31:0] slot_upper;
  logic [31:0] slot_forward;
  logic [31:0] slot_second_bank;
  logic [31:0] slot_second_upper;
  logic [31:0] slot_second_forward;
  logic [7:0] history [32];
  logic [7:0] source [32];
  logic [7:0] second_history [32];
  logic [7:0] second_source [32];
  logic [7:0] merged [32];
  logic [31:0] merged_enable;
  logic [255:0] literal_head;
  logic [255:0] literal_tail;
  logic [7:0] placed [32];
  logic [255:0] pass_data;
  logic [POSITION_BITS-1:0] written_position;
  logic [POSITION_BITS-1:0] checked_position;

  // beats
  logic beat_free;
  logic row_is_last;
  logic row_ready;
  logic row_marked;
  logic more_scheduled;
  logic pass_row_go;
  logic pass_end_go;
  logic error_now;

  assign start_now = job_start && half_edge_next;
  assign error_now = |bank_read_error;
  assign error_seen = error_now && running && !replaying && !replay && !finished;
  assign flush = start_now || job_abort || replay || failing;

  // job, replay and failure
  always_ff @(posedge clock) begin
    if (reset) begin
      running <= 1'b0;
      replaying <= 1'b0;
      finished <= 1'b0;
      failing <= 1'b0;
      replay <= 1'b0;
      replays_since <= '0;
      drop_pending <= 1'b0;
      need_request <= 1'b0;
      toggle_pending <= 1'b0;
      fail_pending <= 1'b0;
      refetch_request <= 1'b0;
      refetch_position <= '0;
      replay_toggle <= 1'b0;
      parity_fail <= 1'b0;
    end else begin
      replay <= error_seen && replays_since != 2'(MAX_REPLAYS) && !job_abort && !start_now;
      failing <= error_seen && replays_since == 2'(MAX_REPLAYS) && !job_abort && !start_now;
      if (start_now) begin
        running <= 1'b1;
        replaying <= 1'b0;
        finished <= 1'b0;
        replays_since <= '0;
        drop_pending <= 1'b0;
        need_request <= 1'b0;
        fail_pending <= 1'b0;
        parity_fail <= 1'b0;
      end else if (job_abort) begin
        running <= 1'b0;
        replaying <= 1'b0;
        drop_pending <= 1'b0;
        need_request <= 1'b0;
      end else if (failing) begin
        running <= 1'b0;
        fail_pending <= 1'b1;
      end else if (replay) begin
        replaying <= 1'b1;
        replays_since <= replays_since + 2'd1;
        drop_pending <= 1'b1;
        need_request <= 1'b1;
        toggle_pending <= 1'b1;
      end else begin
        if (pass_row_go && row_marked) begin
          replays_since <= '0;
        end
        if (pass_row_go && row_is_last || pass_end_go) begin
          finished <= 1'b1;
        end
        if (beat_free && drop_pending) begin
          drop_pending <= 1'b0;
        end
        if (quarter_edge_next && replaying) begin
          if (need_request && !refetch_done) begin
            need_request <= 1'b0;
          end
          if (refetch_request && refetch_done && !drop_pending) begin
            replaying <= 1'b0;
          end
        end
      end

      // refetch handshake, changed on clk_qtr edges only
      if (quarter_edge_next) begin
        if (!running || start_now) begin
          refetch_request <= 1'b0;
        end else if (replaying && need_request && !refetch_done) begin
          refetch_request <= 1'b1;
          refetch_position <= restart_position[POSITION_BITS-1:5];
        end else if (refetch_request && refetch_done && !drop_pending) begin
          refetch_request <= 1'b0;
        end
      end

      // reports to the registers, changed on clk_half edges only
      if (half_edge_next) begin
        if (toggle_pending && !replay) begin
          replay_toggle <= ~replay_toggle;
          toggle_pending <= 1'b0;
        end
        if (fail_pending && !start_now) begin
          parity_fail <= 1'b1;
          fail_pending <= 1'b0;
        end
      end
    end
  end

  // error injection
  always_ff @(posedge clock) begin
    if (reset) begin
      inject_done <= 1'b0;
      inject_seen <= 1'b0;
      bank_inject <= '0;
      bank_inject_byte <= '0;
    end else begin
      if (half_edge_next && inject_seen) begin
        inject_done <= ~inject_done;
        inject_seen <= 1'b0;
      end else if (|(bank_inject & bank_inject_taken)) begin
        inject_seen <= 1'b1;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_inject[bank] <= inject_request != inject_done && !inject_seen
                             && !(|(bank_inject & bank_inject_taken))
                             && inject_bank == 3'(bank);
        bank_inject_byte[bank] <= inject_byte;
      end
    end
  end

  // token buffer fill
  assign fetch_go = running && !replaying && !replay && !finished && !end_valid;

  always_comb begin
    token_offered = queue_token_valid[0] ? (queue_token_valid[1] ? 2'd2 : 2'd1) : 2'd0;
    token_take = '0;
    if (fetch_go) begin
      token_take = 3'(token_offered) > 3'(TOKEN_SLOTS) - token_count ? 2'(3'(TOKEN_SLOTS) - token_count) : token_offered;
    end
    keep_first = token_take != 2'd0 && !is_nop(queue_token_0[23:22], queue_token_0[15:0]);
    keep_second = token_take == 2'd2 && !is_nop(queue_token_1[23:22], queue_token_1[15:0]);
  end

  assign token_pop = token_take;

  // literal buffer fill, slots addressed by literal index
  always_comb begin
    literal_take = '0;
    if (fetch_go) begin
      literal_take = smaller(smaller(queue_literal_available, 6'(LANES)), 6'(LITERAL_SLOTS) - literal_count);
    end
    window_rotated = 256'({queue_literal_window, queue_literal_window} >> (8 * (32 - 6'(queue_literal_index[4:0]))));
    for (int lane = 0; lane < LANES; lane++) begin
      literal_view[8*lane+:8] = literal_slot[5'(literal_index[4:0] + 5'(lane))];
    end
  end

  assign literal_pop = literal_take;

  always_ff @(posedge clock) begin
    for (int slot = 0; slot < LITERAL_SLOTS; slot++) begin
      if (5'(slot) - queue_literal_index[4:0] < 5'(literal_take) && literal_take != 6'd0) begin
        literal_slot[slot] <= window_rotated[8*slot+:8];
      end
    end
  end

  // schedule: the current token's literals and match, then the next token's, never past
  // the room of the cycle
  always_comb begin
    room = CROSS_ROWS && !cut_due ? 6'(LANES) : smaller(6'd32 - 6'(position[4:0]), 6'(LANES));
    limit = smaller(room, literal_count);
    literals_first = current_literals_clipped;
    match_first = current_match_clipped;
    distance_first = current_distance_clipped;
    match_cap_first = smaller(match_first, distance_first);

    // sums of the parts, all from registers
    first_whole = 7'(literals_first) + 7'(match_first);
    literals_both = 7'(literals_first) + 7'(head_token.literals_clipped);
    before_second_match = 8'(first_whole) + 8'(head_token.literals_clipped);
    partial_first = literals_first + match_cap_first;
    literal_room_next = literal_count - literals_first;
    room_next = room - first_whole[5:0];
    partial_next = smaller(smaller(head_token.literals_clipped, room_next), literal_room_next);
    second_room = room - before_second_match[5:0];
    second_length = smaller(head_token.match_cap, second_room);
    second_end = before_second_match + 8'(head_token.match_clipped);

    // The second match is deferred when both windows may reach the banks and span a common
    // bank. The bound is the bypass limit of the previous cycle's start, never above the
    // present one, and each window is taken whole, so the test errs only towards deferring.
    first_reach_limit = 10'(bank_bound) + 10'(literals_first);
    second_reach_limit = 10'(bank_bound) + 10'(before_second_match);
    first_may_read = current_distance > 16'(first_reach_limit);
    second_may_read = head_token.offset > 16'(second_reach_limit);
    first_window_slot = position[4:0] + literals_first[4:0] - current_distance[4:0];
    second_window_slot = position[4:0] + before_second_match[4:0] - head_token.offset[4:0];
    first_words = 4'((7'(first_window_slot[1:0]) + 7'(match_first) + 7'd3) >> 2);
    second_words = 4'((7'(second_window_slot[1:0]) + 7'(second_length) + 7'd3) >> 2);
    for (int bank = 0; bank < BANKS; bank++) begin
      first_banks[bank] = 4'(3'(3'(bank) - first_window_slot[4:2])) < first_words;
      second_banks[bank] = 4'(3'(3'(bank) - second_window_slot[4:2])) < second_words;
    end
    second_conflict = first_may_read && second_may_read && |(first_banks & second_banks);

    // which parts complete
    literals_fit = literals_first <= limit;
    done_first = literals_fit && match_first <= distance_first && first_whole <= 7'(room);
    next_usable = done_first && token_count != 3'd0 && !head_token.last;
    next_fit = next_usable && literals_both <= 7'(literal_count) && before_second_match <= 8'(room);
    second_allowed = next_fit && !second_conflict;
    done_next = second_allowed && head_token.whole && second_end <= 8'(room);

    // bytes taken by each part
    take_literals = literals_fit ? literals_first : limit;
    take_match = !literals_fit ? 6'd0 : done_first ? match_first : smaller(match_cap_first, room - literals_first);
    take_next = !next_usable ? 6'd0 : next_fit ? head_token.literals_clipped : partial_next;
    take_second_match = second_allowed ? second_length : 6'd0;
    match_stop = done_first ? first_whole[5:0] : literals_fit ? smaller(partial_first, room) : limit;
    second_stop = next_fit ? before_second_match[5:0] : done_first ? first_whole[5:0] + take_next : match_stop;
    take_count = second_allowed ? before_second_match[5:0] + second_length : second_stop;
    literals_used = take_literals + take_next;
    slot_end = 6'(position[4:0]) + take_count;

    // An overlapping match takes at most its distance in bytes per cycle, so the merge stage
    // needs only a rotation. The distance doubles once the match has produced enough bytes
    // to repeat its own pattern, which lifts a short-offset copy to full rate in a few cycles.
    match_done_after = 10'(current_match_done) + 10'(take_match);
    distance_grows = current_distance < 16'(LANES)
                     && 17'(match_done_after) + 17'(current_offset) >= {current_distance, 1'b0};
  end

  assign restart_after = pass_row_go && row_marked ? {pending_row, 5'd0} : restart_position;
  assign bound_distance = position - restart_after;

  always_ff @(posedge clock) begin
    if (reset || start_now || replay) begin
      bank_bound <= '0;
    end else begin
      bank_bound <= bound_distance >= POSITION_BITS'(DEPTH) ? 9'(DEPTH) : bound_distance[8:0];
    end
  end

  assign rows_free = 8'(position[12:5] - pass_row[7:0]) < 8'(CROSS_ROWS ? ROWS - 1 : ROWS);
  assign cut_due = rows_to_cut == 5'd0 || entries_near;
  assign schedule_go = fetch_go && current_valid && !current_last && rows_free && stage_a_ready;
  assign load_go = fetch_go && !current_valid && token_count != 3'd0;
  assign end_go = fetch_go && current_valid && current_last && !end_sent && stage_a_ready;
  assign take_checkpoint = schedule_go && (current_literals_left == 11'd0 || literal_count != 6'd0) && position[4:0] == 5'd0 && position != previous_position
                           && (position - previous_position >= POSITION_BITS'(CHECKPOINT_BYTES)
                               || current_index[8:1] - previous_token_entry >= 8'(CHECKPOINT_ENTRIES)
                               || literal_index[11:4] - previous_literal_entry >= 8'(CHECKPOINT_ENTRIES));
  assign since_restart = position - restart_position;

  assign literal_low = 6'(literal_index[4:0]) + literals_used;
  assign literal_count_after = !schedule_go ? literal_count + literal_take
                                            : literal_count + literal_take - literals_used;

  always_comb begin
    token_used = '0;
    if (load_go) begin
      token_used = 2'd1;
    end else if (schedule_go && done_first && token_count != 3'd0) begin
      token_used = done_next && token_count >= 3'd2 ? 2'd2 : 2'd1;
    end
  end

  // the slots as they stand after this cycle's writes
  always_comb begin
    for (int slot = 0; slot < TOKEN_SLOTS; slot++) begin
      slot_view[slot] = token_slot[slot];
    end
    if (keep_first) begin
      slot_view[token_head + 2'(token_count)] = decode(queue_token_0, queue_token_index);
    end
    if (keep_second) begin
      slot_view[token_head + 2'(token_count) + 2'(keep_first)] = decode(queue_token_1, queue_token_index + TOKEN_INDEX_BITS'(1));
    end
    head_next = token_head + token_used;
  end

  // The first two slots are kept in their own registers, because the schedule reads them
  // at the start of its longest path.
  always_ff @(posedge clock) begin
    if (reset || flush) begin
      token_head <= '0;
      token_count <= '0;
      literal_count <= '0;
    end else begin
      token_head <= head_next;
      token_count <= token_count + 3'(keep_first) + 3'(keep_second) - 3'(token_used);
      literal_count <= literal_count_after;
      for (int slot = 0; slot < TOKEN_SLOTS; slot++) begin
        token_slot[slot] <= slot_view[slot];
      end
      head_token <= slot_view[head_next];
      second_token <= slot_view[head_next + 2'd1];
    end
  end

  // current token, position and checkpoints
  always_ff @(posedge clock) begin
    if (reset) begin
      current_valid <= 1'b0;
      current_last <= 1'b0;
      current_index <= '0;
      current_offset <= '0;
      current_literals_left <= '0;
      current_literals_clipped <= '0;
      current_match_left <= '0;
      current_match_clipped <= '0;
      current_literals_done <= '0;
      current_match_done <= '0;
      current_distance <= '0;
      current_distance_clipped <= '0;
      skip_pending <= 1'b0;
      position <= '0;
      row_slot <= '0;
      literal_index <= '0;
      end_valid <= 1'b0;
      end_sent <= 1'b0;
      end_position <= '0;
      end_row <= '0;
      pending_valid <= 1'b0;
      pending_row <= '0;
      pending_token <= '0;
      pending_literal <= '0;
      pending_literals_done <= '0;
      pending_match_done <= '0;
      previous_position <= '0;
      rows_to_cut <= 5'(CHECKPOINT_BYTES / 32 - 1);
      previous_token_entry <= '0;
      previous_literal_entry <= '0;
      restart_position <= '0;
      restart_literal <= '0;
      restart_literals_done <= '0;
      restart_match_done <= '0;
    end else if (start_now || replay) begin
      current_valid <= 1'b0;
      end_valid <= 1'b0;
      end_sent <= 1'b0;
      pending_valid <= 1'b0;
      row_slot <= '0;
      if (start_now) begin
        skip_pending <= 1'b0;
        position <= '0;
        literal_index <= '0;
        previous_position <= '0;
        rows_to_cut <= 5'(CHECKPOINT_BYTES / 32 - 1);
        previous_token_entry <= '0;
        previous_literal_entry <= '0;
        restart_position <= '0;
        restart_literal <= '0;
        restart_literals_done <= '0;
        restart_match_done <= '0;
      end else begin
        skip_pending <= 1'b1;
        position <= restart_position;
        literal_index <= restart_literal;
        previous_position <= restart_position;
        rows_to_cut <= 5'(CHECKPOINT_BYTES / 32 - 1);
        previous_literal_entry <= restart_literal[11:4];
      end
    end else if (job_abort || failing) begin
      current_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (pass_row_go && row_marked) begin
        pending_valid <= 1'b0;
        restart_position <= {pending_row, 5'd0};
        restart_literal <= pending_literal;
        restart_literals_done <= pending_literals_done;
        restart_match_done <= pending_match_done;
      end
      if (take_checkpoint) begin
        pending_valid <= 1'b1;
        pending_row <= position[POSITION_BITS-1:5];
        pending_token <= current_index;
        pending_literal <= literal_index;
        pending_literals_done <= current_literals_done;
        pending_match_done <= current_match_done;
        previous_position <= position;
        rows_to_cut <= 5'(CHECKPOINT_BYTES / 32 - 1);
        previous_token_entry <= current_index[8:1];
        previous_literal_entry <= literal_index[11:4];
      end
      if (load_go) begin
        current_valid <= 1'b1;
        current_last <= head_token.last;
        current_index <= head_token.index;
        current_offset <= head_token.offset;
        current_distance <= head_token.offset;
        current_distance_clipped <= clip(16'(head_token.offset));
        if (skip_pending) begin
          skip_pending <= 1'b0;
          current_literals_left <= head_token.literals - restart_literals_done;
          current_literals_clipped <= clip(16'(head_token.literals - restart_literals_done));
          current_match_left <= head_token.match - restart_match_done;
          current_match_clipped <= clip(16'(head_token.match - restart_match_done));
          current_literals_done <= restart_literals_done;
          current_match_done <= restart_match_done;
          if (!head_token.last) begin
            previous_token_entry <= head_token.index[8:1];
          end
        end else begin
          current_literals_left <= head_token.literals;
          current_literals_clipped <= clip(16'(head_token.literals));
          current_match_left <= head_token.match;
          current_match_clipped <= clip(16'(head_token.match));
          current_literals_done <= '0;
          current_match_done <= '0;
        end
      end
      if (end_go) begin
        end_sent <= 1'b1;
        end_valid <= 1'b1;
        end_position <= position;
        end_row <= ROW_INDEX_BITS'((position - POSITION_BITS'(1)) >> 5);
      end
      if (schedule_go) begin
        position <= {slot_end[5] ? position[POSITION_BITS-1:5] + ROW_INDEX_BITS'(1) : position[POSITION_BITS-1:5], slot_end[4:0]};
        literal_index <= {literal_low[5] ? literal_index[LITERAL_INDEX_BITS-1:5] + 7'd1 : literal_index[LITERAL_INDEX_BITS-1:5],
                          literal_low[4:0]};
        if (slot_end[5]) begin
          row_slot <= row_slot == SLOT_BITS'(ROWS - 1) ? '0 : row_slot + SLOT_BITS'(1);
          if (rows_to_cut != 5'd0 && !take_checkpoint) begin
            rows_to_cut <= rows_to_cut - 5'd1;
          end
        end
        if (!done_first) begin
          current_literals_left <= current_literals_left - 11'(take_literals);
          current_literals_clipped <= clip(16'(current_literals_left - 11'(take_literals)));
          current_literals_done <= current_literals_done + 11'(take_literals);
          current_match_left <= current_match_left - 9'(take_match);
          current_match_clipped <= clip(16'(current_match_left - 9'(take_match)));
          current_match_done <= current_match_done + 9'(take_match);
          if (take_match != 6'd0 && distance_grows) begin
            current_distance <= {current_distance[14:0], 1'b0};
            current_distance_clipped <= clip(16'({current_distance[14:0], 1'b0}));
          end
        end else if (token_count == 3'd0 || (done_next && token_count == 3'd1)) begin
          current_valid <= 1'b0;
        end else if (done_next) begin
          current_last <= second_token.last;
          current_index <= second_token.index;
          current_offset <= second_token.offset;
          current_distance <= second_token.offset;
          current_distance_clipped <= clip(16'(second_token.offset));
          current_literals_left <= second_token.literals;
          current_literals_clipped <= clip(16'(second_token.literals));
          current_literals_done <= '0;
          current_match_left <= second_token.match;
          current_match_clipped <= clip(16'(second_token.match));
          current_match_done <= '0;
        end else begin
          current_last <= head_token.last;
          current_index <= head_token.index;
          current_offset <= head_token.offset;
          current_distance <= head_token.offset;
          current_distance_clipped <= clip(16'(head_token.offset));
          current_literals_left <= head_token.literals - 11'(take_next);
          current_literals_clipped <= clip(16'(head_token.literals - 11'(take_next)));
          current_literals_done <= 11'(take_next);
          current_match_left <= head_token.match - 9'(take_second_match);
          current_match_clipped <= clip(16'(head_token.match - 9'(take_second_match)));
          current_match_done <= 9'(take_second_match);
        end
      end
    end
  end

  // A cycle may run across a row boundary, except where a checkpoint may fall: the row
  // before the 1,024-byte point, and every boundary once either queue is within two
  // entries of the 96-entry point. The entry flag is a cycle late, and a cycle takes at
  // most one entry of each queue, so no boundary that the rule picks is crossed.
  always_ff @(posedge clock) begin
    if (reset || flush) begin
      entries_near <= 1'b0;
    end else begin
      entries_near <= current_index[8:1] - previous_token_entry >= 8'(CHECKPOINT_ENTRIES - 2)
                      || literal_index[11:4] - previous_literal_entry >= 8'(CHECKPOINT_ENTRIES - 2);
    end
  end

  // schedule register
  assign stage_a_ready = !stage_a_valid || stage_b_ready;

  always_ff @(posedge clock) begin
    if (reset || flush) begin
      stage_a_valid <= 1'b0;
      stage_a_last <= 1'b0;
    end else if (stage_a_ready) begin
      stage_a_valid <= (schedule_go && take_count != 6'd0) || end_go;
      stage_a_last <= end_go;
    end
    if (stage_a_ready) begin
      stage_a_position <= position[15:0];
      stage_a_row_slot <= row_slot;
      stage_a_count <= end_go ? 6'd0 : take_count;
      stage_a_literals <= take_literals;
      stage_a_match <= take_match;
      stage_a_match_stop <= match_stop;
      stage_a_second_stop <= second_stop;
      stage_a_second_match <= take_second_match;
      stage_a_distance <= current_distance;
      stage_a_second_distance <= head_token.offset;
      // distance terms of the address stage, leaving it only the bytes before each match to take off
      stage_a_reach_base <= since_restart >= POSITION_BITS'(DEPTH) ? $signed({2'b00, current_distance}) - $signed(18'(DEPTH))
                                                                : $signed({2'b00, current_distance}) - $signed({10'd0, since_restart[7:0]});
      stage_a_second_reach_base <= since_restart >= POSITION_BITS'(DEPTH) ? $signed({2'b00, head_token.offset}) - $signed(18'(DEPTH))
                                                                       : $signed({2'b00, head_token.offset}) - $signed({10'd0, since_restart[7:0]});
      stage_a_window_base <= position[15:0] - current_distance;
      stage_a_second_window_base <= position[15:0] - head_token.offset;
      stage_a_data <= literal_view;
    end
  end

  // address stage: split each match source between banks, bypass and this cycle's bytes
  always_comb begin
    reach = $signed({2'b00, stage_a_distance}) - $signed({12'd0, stage_a_literals});
    bank_reach = 19'(stage_a_reach_base) - $signed({13'd0, stage_a_literals});
    window_start = stage_a_window_base + 16'(stage_a_literals);
    first_bank = window_start[4:2];
    first_row = window_start[15:5];
    second_reach = $signed({2'b00, stage_a_second_distance}) - $signed({12'd0, stage_a_second_stop});
    second_bank_reach = 19'(stage_a_second_reach_base) - $signed({13'd0, stage_a_second_stop});
    second_window_start = stage_a_second_window_base + 16'(stage_a_second_stop);
    second_first_bank = second_window_start[4:2];
    second_first_row = second_window_start[15:5];

    address = '0;
    address.valid = stage_a_valid;
    address.last = stage_a_last;
    address.start = stage_a_position[4:0];
    address.literal_count = stage_a_literals;
    address.match_stop = stage_a_match_stop;
    address.second_stop = stage_a_second_stop;
    address.count = stage_a_count;
    address.tail_shift = 5'(6'(stage_a_position[4:0]) + stage_a_match);
    address.distance = stage_a_distance[4:0];
    address.second_distance = stage_a_second_distance[4:0];
    address.chain_distance = stage_a_distance[4:0] + stage_a_second_distance[4:0];
    address.window_slot = window_start[4:0];
    address.second_window_slot = second_window_start[4:0];
    address.forward = reach < $signed({12'd0, stage_a_match});
    address.second_forward = second_reach < $signed({12'd0, stage_a_second_match});
    address.row_slot = stage_a_row_slot;
    address.row_next = stage_a_row_slot == SLOT_BITS'(ROWS - 1) ? '0 : stage_a_row_slot + SLOT_BITS'(1);
    address.write_row = stage_a_position[15:5];
    address.literals = stage_a_data;

    if (bank_reach <= 0 || stage_a_match == 6'd0) begin
      address.bank_bytes = 6'd0;
    end else if (bank_reach >= $signed({13'd0, stage_a_match})) begin
      address.bank_bytes = stage_a_match;
    end else begin
      address.bank_bytes = bank_reach[5:0];
    end
    if (second_bank_reach <= 0 || stage_a_second_match == 6'd0) begin
      address.second_bank_bytes = 6'd0;
    end else if (second_bank_reach >= $signed({13'd0, stage_a_second_match})) begin
      address.second_bank_bytes = stage_a_second_match;
    end else begin
      address.second_bank_bytes = second_bank_reach[5:0];
    end
    word_count = 3'((7'(window_start[1:0]) + 7'(address.bank_bytes) + 7'd3) >> 2);
    second_word_count = 3'((7'(second_window_start[1:0]) + 7'(address.second_bank_bytes) + 7'd3) >> 2);
    for (int bank = 0; bank < BANKS; bank++) begin
      first_needed[bank] = address.valid && address.bank_bytes != 6'd0
                           && 3'(3'(bank) - first_bank) < word_count;
      second_needed[bank] = address.valid && address.second_bank_bytes != 6'd0
                            && 3'(3'(bank) - second_first_bank) < second_word_count;
      first_rows[bank] = 3'(bank) >= first_bank ? first_row : first_row + ROW_BITS'(1);
      second_rows[bank] = 3'(bank) >= second_first_bank ? second_first_row : second_first_row + ROW_BITS'(1);
      address_rows[bank] = first_needed[bank] ? first_rows[bank] : second_rows[bank];
      row_clash[bank] = first_rows[bank] != second_rows[bank];
    end
    address.needed = first_needed | second_needed;

    // bypass rows of each window, counted back from the row being written
    rows_back_signed = $signed({2'b00, stage_a_distance}) + 18'sd31 - $signed({12'd0, stage_a_literals}) - $signed({13'd0, stage_a_position[4:0]});
    rows_back_wide = rows_back_signed < 0 ? '0 : 17'(rows_back_signed >>> 5);
    rows_back = rows_back_wide >= 17'(ROWS) ? '0 : (SLOT_BITS+1)'(rows_back_wide);
    row_first_wide = (SLOT_BITS+1)'(stage_a_row_slot) + (SLOT_BITS+1)'(ROWS) - (SLOT_BITS+1)'(rows_back);
    if (row_first_wide >= (SLOT_BITS+1)'(ROWS)) begin
      row_first_wide = row_first_wide - (SLOT_BITS+1)'(ROWS);
    end
    address.row_first = SLOT_BITS'(row_first_wide);
    address.row_second = address.row_first == SLOT_BITS'(ROWS - 1) ? '0 : address.row_first + SLOT_BITS'(1);

    second_rows_back_signed = $signed({2'b00, stage_a_second_distance}) + 18'sd31 - $signed({12'd0, stage_a_second_stop}) - $signed({13'd0, stage_a_position[4:0]});
    second_rows_back_wide = second_rows_back_signed < 0 ? '0 : 17'(second_rows_back_signed >>> 5);
    second_rows_back = second_rows_back_wide >= 17'(ROWS) ? '0 : (SLOT_BITS+1)'(second_rows_back_wide);
    second_row_first_wide = (SLOT_BITS+1)'(stage_a_row_slot) + (SLOT_BITS+1)'(ROWS) - (SLOT_BITS+1)'(second_rows_back);
    if (second_row_first_wide >= (SLOT_BITS+1)'(ROWS)) begin
      second_row_first_wide = second_row_first_wide - (SLOT_BITS+1)'(ROWS);
    end
    address.second_row_first = SLOT_BITS'(second_row_first_wide);
    address.second_row_second = address.second_row_first == SLOT_BITS'(ROWS - 1) ? '0 : address.second_row_first + SLOT_BITS'(1);
  end

  assign stage_b_ready = !stage_b.valid || issue_go;
  assign issue_go = !(|(stage_b.needed & bank_busy));

  always_ff @(posedge clock) begin
    if (reset || flush) begin
      stage_b.valid <= 1'b0;
      stage_b.needed <= '0;
    end else if (stage_b_ready) begin
      stage_b <= address;
      stage_b_rows <= address_rows;
    end
  end

  // literals of the cycle, rotated to their lanes a stage ahead of the merge
  always_comb begin
    literal_head = 256'({256'(stage_d.literals), 256'(stage_d.literals)} << (8 * stage_d.start) >> 256);
    literal_tail = 256'({256'(stage_d.literals), 256'(stage_d.literals)} << (8 * stage_d.tail_shift) >> 256);
  end

  // issue stage: the reads leave here, a busy bank holds the cycle
  // Only the valid bits and the lane enables are reset. Every other field is read under them.
  always_ff @(posedge clock) begin
    stage_c <= stage_b;
    stage_d <= stage_c;
    stage_e <= stage_d;
    for (int slot = 0; slot < 32; slot++) begin
      slot_copy[slot] <= 6'(5'(5'(slot) - stage_d.start)) >= stage_d.literal_count
                         && 6'(5'(5'(slot) - stage_d.start)) < stage_d.match_stop;
      slot_second_copy[slot] <= 6'(5'(5'(slot) - stage_d.start)) >= stage_d.second_stop;
      slot_chain[slot] <= stage_d.second_forward
                          && 6'(5'(5'(slot) - stage_d.second_distance - stage_d.start)) >= stage_d.literal_count
                          && 6'(5'(5'(slot) - stage_d.second_distance - stage_d.start)) < stage_d.match_stop;
      slot_first_row[slot] <= 5'(slot) >= stage_d.start;
      slot_bank[slot] <= 5'(5'(slot) - stage_d.window_slot) < 5'(stage_d.bank_bytes) && stage_d.bank_bytes != 6'd0;
      slot_upper[slot] <= 5'(slot) >= stage_d.window_slot;
      slot_second_bank[slot] <= 5'(5'(slot) - stage_d.second_window_slot) < 5'(stage_d.second_bank_bytes)
                                && stage_d.second_bank_bytes != 6'd0;
      slot_second_upper[slot] <= 5'(slot) >= stage_d.second_window_slot;
      placed[slot] <= 6'(5'(5'(slot) - stage_d.start)) < stage_d.literal_count ? literal_head[8*slot+:8]
                                                                              : literal_tail[8*slot+:8];
      slot_forward[slot] <= stage_d.forward && 6'(5'(5'(slot) - stage_d.start)) < stage_d.literal_count;
      slot_second_forward[slot] <= stage_d.second_forward && 6'(5'(5'(slot) - stage_d.start)) < stage_d.second_stop;
    end
    if (reset || flush) begin
      bank_read_request <= '0;
      stage_c.valid <= 1'b0;
      stage_d.valid <= 1'b0;
      stage_e.valid <= 1'b0;
      slot_enable <= '0;
    end else begin
      bank_read_request <= stage_b.valid && issue_go ? stage_b.needed : '0;
      stage_c.valid <= stage_b.valid && issue_go;
      for (int slot = 0; slot < 32; slot++) begin
        slot_enable[slot] <= stage_d.valid && 6'(5'(5'(slot) - stage_d.start)) < stage_d.count;
      end
    end
    if (stage_b.valid && issue_go) begin
      bank_read_row <= stage_b_rows;
    end
  end

  // merge stage: history from banks or bypass, this cycle's bytes forwarded, then each
  // match as a rotation by its distance, which the schedule keeps at or above its length
  // A second-match byte whose source is a first-match byte takes the first match's source
  // at the sum of both distances, so no byte passes two rotations in series.
  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      row_pick = slot_upper[slot] ? stage_e.row_first : stage_e.row_second;
      second_row_pick = slot_second_upper[slot] ? stage_e.second_row_first : stage_e.second_row_second;
      history[slot] = '0;
      second_history[slot] = '0;
      for (int row = 0; row < ROWS; row++) begin
        if (row_pick == SLOT_BITS'(row)) begin
          history[slot] = bypass[row][slot];
        end
        if (second_row_pick == SLOT_BITS'(row)) begin
          second_history[slot] = bypass[row][slot];
        end
      end
      if (slot_bank[slot]) begin
        history[slot] = bank_read_data[slot/4][8*(slot%4)+:8];
      end
      if (slot_second_bank[slot]) begin
        second_history[slot] = bank_read_data[slot/4][8*(slot%4)+:8];
      end
      if (slot_forward[slot]) begin
        source[slot] = placed[slot];
      end else begin
        source[slot] = history[slot];
      end
      if (slot_second_forward[slot]) begin
        second_source[slot] = placed[slot];
      end else begin
        second_source[slot] = second_history[slot];
      end
    end
    for (int slot = 0; slot < 32; slot++) begin
      if (slot_copy[slot]) begin
        merged[slot] = source[5'(5'(slot) - stage_e.distance)];
      end else if (slot_second_copy[slot] && slot_chain[slot]) begin
        merged[slot] = source[5'(5'(slot) - stage_e.chain_distance)];
      end else if (slot_second_copy[slot]) begin
        merged[slot] = second_source[5'(5'(slot) - stage_e.second_distance)];
      end else begin
        merged[slot] = placed[slot];
      end
      merged_enable[slot] = slot_enable[slot];
    end
  end

  always_ff @(posedge clock) begin
    for (int slot = 0; slot < 32; slot++) begin
      if (merged_enable[slot]) begin
        bypass[slot_first_row[slot] ? stage_e.row_slot : stage_e.row_next][slot] <= merged[slot];
      end
    end
  end

  // write-back lanes and bank control
  // Row and data load in every cycle, without a reset, because the bank port reads them
  // only under bank_write_valid and its lane mask.
  always_ff @(posedge clock) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_write_row[bank] <= slot_first_row[4 * bank + 3] ? stage_e.write_row : stage_e.write_row + ROW_BITS'(1);
      bank_write_data[bank] <= {merged[4*bank+3], merged[4*bank+2], merged[4*bank+1], merged[4*bank]};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      bank_write_valid <= '0;
      bank_write_mask <= '0;
      bank_flush <= '0;
      bank_clear <= '0;
      written_position <= '0;
      checked_position <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_write_valid[bank] <= |merged_enable[4*bank+:4] && !flush;
        bank_write_mask[bank] <= merged_enable[4*bank+:4];
      end
      bank_flush <= {BANKS{stage_e.valid && stage_e.last && !flush}};
      bank_clear <= {BANKS{start_now || replay}};
      if (start_now) begin
        written_position <= '0;
        checked_position <= '0;
      end else if (replay) begin
        written_position <= restart_position;
        checked_position <= restart_position;
      end else begin
        if (stage_e.valid) begin
          written_position <= written_position + POSITION_BITS'(stage_e.count);
        end
        checked_position <= written_position;
      end
    end
  end

  // beats: a row passes once its reads have been checked and its end is known
  assign beat_free = half_edge_next && (!beat_valid || beat_ready);
  assign row_is_last = end_valid && end_position != '0 && end_row == pass_row;
  assign more_scheduled = position[POSITION_BITS-1:5] > pass_row + ROW_INDEX_BITS'(1)
                          || (position[POSITION_BITS-1:5] == pass_row + ROW_INDEX_BITS'(1) && position[4:0] != 5'd0);
  assign row_marked = !row_is_last && pending_valid && pending_row == pass_row + ROW_INDEX_BITS'(1);
  assign row_ready = row_is_last ? checked_position >= end_position
                                 : checked_position[POSITION_BITS-1:5] > pass_row && (more_scheduled || end_valid);
  assign pass_row_go = beat_free && !drop_pending && running && !replaying && !replay && !failing && !finished
                       && !start_now && !job_abort && row_ready && !((row_marked || row_is_last) && error_now);
  assign pass_end_go = beat_free && !drop_pending && running && !replaying && !replay && !failing && !finished
                       && !start_now && !job_abort && end_valid && end_position == '0 && !error_now;

  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      pass_data[8*slot+:8] = '0;
      for (int row = 0; row < ROWS; row++) begin
        if (pass_slot == SLOT_BITS'(row)) begin
          pass_data[8*slot+:8] = bypass[row][slot];
        end
      end
    end
  end

  // The data register loads on every free beat slot, not only on a passed row, to keep the
  // deep pass decision off its 256 enables. Drop and end beats carry no bytes.
  always_ff @(posedge clock) begin
    if (beat_free) begin
      beat_data <= pass_data;
    end
  end

  // The checkpoint indices follow the waiting checkpoint and are read only with
  // beat_mark or checkpoint_load, so the pass decision does not drive their enables.
  always_ff @(posedge clock) begin
    if (reset) begin
      beat_token_index <= '0;
      beat_literal_index <= '0;
      checkpoint_token_index <= '0;
      checkpoint_literal_index <= '0;
    end else begin
      if (beat_free) begin
        beat_token_index <= pending_token;
        beat_literal_index <= pending_literal;
      end
      checkpoint_token_index <= pending_token;
      checkpoint_literal_index <= pending_literal;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_bytes <= '0;
      beat_last <= 1'b0;
      beat_mark <= 1'b0;
      beat_drop <= 1'b0;
      checkpoint_load <= 1'b0;
      pass_row <= '0;
      pass_slot <= '0;
    end else begin
      checkpoint_load <= 1'b0;
      if (start_now) begin
        pass_row <= '0;
        pass_slot <= '0;
      end else if (replay) begin
        pass_row <= restart_position[POSITION_BITS-1:5];
        pass_slot <= '0;
      end else if (pass_row_go) begin
        pass_row <= pass_row + ROW_INDEX_BITS'(1);
        pass_slot <= pass_slot == SLOT_BITS'(ROWS - 1) ? '0 : pass_slot + SLOT_BITS'(1);
      end
      // a beat left over from an aborted job is withdrawn, even when the packer was in reset
      if (start_now || (job_abort && half_edge_next)) begin
        beat_valid <= 1'b0;
      end else if (beat_free) begin
        beat_valid <= 1'b0;
        if (drop_pending) begin
          beat_valid <= 1'b1;
          beat_bytes <= '0;
          beat_last <= 1'b0;
          beat_mark <= 1'b0;
          beat_drop <= 1'b1;
        end else if (pass_row_go) begin
          beat_valid <= 1'b1;
          beat_bytes <= row_is_last ? 6'(end_position - {pass_row, 5'd0}) : 6'd32;
          beat_last <= row_is_last;
          beat_mark <= row_marked;
          beat_drop <= 1'b0;
          if (row_marked) begin
            checkpoint_load <= 1'b1;
          end
        end else if (pass_end_go) begin
          beat_valid <= 1'b1;
          beat_bytes <= '0;
          beat_last <= 1'b1;
          beat_mark <= 1'b0;
          beat_drop <= 1'b0;
        end
      end
    end
  end

  // contract checks
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(take_checkpoint && pending_valid))
        else $error("copy engine: a second checkpoint while one waits for its beat");
      assert (!(|(first_needed & second_needed & row_clash)))
        else $error("copy engine: two rows of one bank in one cycle");
      assert (!(stage_e.valid && |(stage_e.needed & ~bank_read_valid)))
        else $error("copy engine: bank data missing at the merge stage");
      assert (!(literal_take != 6'd0 && queue_literal_index != literal_index + LITERAL_INDEX_BITS'(literal_count)))
        else $error("copy engine: literal window out of step");
    end
  end

endmodule
