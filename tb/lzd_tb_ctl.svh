  // control and stream cases

  // CTRL.SCRUB around the end of a pass

  longint pass_end_edge = -1;
  bit pass_end_watch = 1'b0;

  // engine edge after which csr_irq rises, with only SCRUB_DONE enabled
  task automatic watch_pass_end(int limit_half_cycles);
    pass_end_edge = -1;
    pass_end_watch = 1'b1;
    fork
      begin
        for (int waited = 0; !csr_irq && waited < limit_half_cycles; waited++) begin
          @(half_tick);
        end
        if (csr_irq) begin
          pass_end_edge = eng_cycle;
        end
        pass_end_watch = 1'b0;
      end
    join_none
  endtask

  task automatic wait_pass_end(string what);
    while (pass_end_watch) begin
      wait_half(1);
    end
    if (pass_end_edge < 0) begin
      fail($sformatf("%s: SCRUB_DONE never set", what));
    end
  endtask

  // a register write whose handshake falls on the given engine edge
  task automatic write_on_edge(logic [11:0] address, logic [31:0] data, longint at_edge, int lead);
    while (eng_cycle + lead < at_edge) begin
      wait_half(1);
    end
    csr_write(address, data);
    if (write_edge != at_edge) begin
      fail($sformatf("write to %h taken on engine edge %0d, placed for %0d", address, write_edge, at_edge));
    end
  endtask

  // No pass may run after an ignored CTRL.SCRUB, so nothing writes the banks and an armed
  // injection stays armed.
  task automatic expect_no_pass(string what);
    logic [31:0] value;
    csr_expect(STATUS, 32'h0, 32'h101, {"STATUS after ", what});
    csr_write(ERR_INJECT, inject_value(2, 1));
    wait_half(24);
    csr_read(ERR_INJECT, value);
    if (!value[8]) begin
      fail($sformatf("ERR_INJECT.ARM cleared with no job or pass running, after %s", what));
    end
    csr_write(ERR_INJECT, 32'h0);
    csr_expect(IRQ_STATUS, 32'h4, 32'h7, {"IRQ_STATUS after ", what});
    csr_write(IRQ_STATUS, 32'h7);
  endtask

  task automatic scrub_at_pass_end();
    int saved_stall;
    int saved_skew;
    longint call_edge;
    longint scrub_edge;
    longint restart_edge;
    int lead;
    longint length;

    saved_stall = csr_stall_percent;
    saved_skew = csr_skew;
    csr_stall_percent = 0;
    csr_skew = 0;
    csr_write(IRQ_STATUS, 32'h7);
    csr_write(IRQ_ENABLE, 32'h4);

    // handshake lead of an unstalled write and the edge count from CTRL.SCRUB to SCRUB_DONE
    wait_half(1);
    call_edge = eng_cycle;
    csr_write(CTRL, 32'h2);
    lead = int'(write_edge - call_edge);
    scrub_edge = write_edge;
    watch_pass_end(3000);
    wait_pass_end("first pass");
    length = pass_end_edge - scrub_edge;
    csr_write(IRQ_STATUS, 32'h7);

    // two edges after the end: a new pass starts
    wait_half(4);
    csr_write(CTRL, 32'h2);
    scrub_edge = write_edge;
    watch_pass_end(3000);
    write_on_edge(CTRL, 32'h2, scrub_edge + length + 2, lead);
    restart_edge = write_edge;
    wait_pass_end("second pass");
    if (pass_end_edge != scrub_edge + length) begin
      fail($sformatf("pass ended %0d engine edges after CTRL.SCRUB, the first one after %0d",
                     pass_end_edge - scrub_edge, length));
    end
    csr_expect(STATUS, 32'h100, 32'h101, "STATUS after CTRL.SCRUB on the edge after the pass end");
    csr_write(IRQ_STATUS, 32'h7);

    // the edge before the end, where the pass still runs
    scrub_edge = restart_edge;
    watch_pass_end(3000);
    write_on_edge(CTRL, 32'h2, scrub_edge + length - 2, lead);
    wait_pass_end("third pass");
    expect_no_pass("CTRL.SCRUB on the edge before the pass end");

    // the edge of the end itself
    csr_write(CTRL, 32'h2);
    scrub_edge = write_edge;
    watch_pass_end(3000);
    write_on_edge(CTRL, 32'h2, scrub_edge + length, lead);
    wait_pass_end("fourth pass");
    expect_no_pass("CTRL.SCRUB on the edge at which the pass ended");

    csr_write(IRQ_ENABLE, 32'h0);
    csr_stall_percent = saved_stall;
    csr_skew = saved_skew;
  endtask

  // the second sequence of a decoded pair with an offset beyond the output

  task automatic far_second_offset();
    // both short sequences sit in the first input beat, so they are decoded as one pair
    job_clear();
    add_sequence(4, 8, 1);
    add_sequence(1, 4, 13);
    add_end(5);
    run_job();

    job_clear();
    add_sequence(4, 8, 1);
    block.push_back(8'h10);
    block.push_back(8'h5A);
    block.push_back(8'd14);
    block.push_back(8'h00);
    add_end(5);
    start_job(CODE_OFFSET, 12);
    finish_job(CODE_OFFSET, 0);
    small_job();
  endtask

  // replays that read back literals from a queue that has gone round

  // The consumer holds the output inside a long match at offset 600 until the literals
  // behind it fill the literal queue. An injection armed then makes the match read a bad
  // word, and the replay reads those literals back from the queue.
  task automatic full_literal_queue_replay();
    int stall_at;

    job_clear();
    add_sequence(64, 4, 1);
    match_fill_to(1100);
    add_sequence(0, 2400, 600);
    add_sequence(2600, 4, 1);
    add_end(5);
    start_job(CODE_NONE, -1);
    while (out_marks == 0 || out_mark < 1200) begin
      wait_half(1);
    end
    out_stall_percent = 100;
    wait_half(2);
    stall_at = out_position;
    wait_half(600);
    if (input_last_seen) begin
      fail("the whole block was taken while the output was held, so the literal queue never filled");
    end
    if (out_position != stall_at) begin
      fail("output moved while the consumer held m_out_tready low");
    end
    csr_write(ERR_INJECT, inject_value(5, 2));
    out_stall_percent = 0;
    finish_job(CODE_NONE, 1);
  endtask

  // more than 2,048 literals before the checkpoint, and every literal written so far used
  task automatic replay_above_literal_lap();
    job_clear();
    add_sequence(1000, 4, 1);
    add_sequence(1000, 4, 1);
    add_sequence(200, 4, 1);
    match_fill_to(4096 + 300);
    add_sequence(0, 8, produced() - 4 * 3);
    match_fill_to(produced() + 6000);
    add_end(5);
    start_job(CODE_NONE, -1, 1'b1);
    arm_and_go(3, 2);
    finish_job(CODE_NONE, 1, 20000);
  endtask

  // ERR_INJECT written on the edge that uses the armed injection

  // A job held at its start keeps the banks unwritten, so an injection armed then goes to
  // its first write of bank 0. That write follows the release of the input at a fixed
  // distance, and a disarming write is swept across it. It either cancels the injection or
  // comes too late and stands, so the window gets at most one bad word, and the sweep must
  // see both outcomes. The write to IRQ_ENABLE leaves bit 8 set in the last other write,
  // which must not arm anything.
  task automatic inject_write_during_use(int first, int last);
    int saved_stall;
    int saved_skew;
    longint call_edge;
    longint write_at;
    longint release_at;
    int lead;
    logic [31:0] value;
    bit seen_zero;
    bit seen_one;

    saved_stall = csr_stall_percent;
    saved_skew = csr_skew;
    csr_stall_percent = 0;
    csr_skew = 0;
    seen_zero = 1'b0;
    seen_one = 1'b0;
    wait_half(1);
    call_edge = eng_cycle;
    csr_write(SCRUB_ERRORS, 32'h0);
    lead = int'(write_edge - call_edge);

    for (int distance = last; distance >= first; distance -= 2) begin
      job_clear();
      add_sequence(64, 4, 1);
      fill_to(600);
      add_end(5);
      start_job(CODE_NONE, -1, 1'b1);
      csr_write(IRQ_ENABLE, 32'h100);
      csr_write(ERR_INJECT, inject_value(0, 1));
      write_at = eng_cycle + lead + 40;
      release_at = write_at - distance;
      fork
        begin
          while (eng_cycle < release_at) begin
            wait_half(1);
          end
          input_hold = 1'b0;
        end
      join_none
      write_on_edge(ERR_INJECT, 32'h0, write_at, lead);
      finish_job();
      wait_scrub_idle();
      csr_read(SCRUB_ERRORS, value);
      $display("ERR_INJECT cleared %0d engine edges after the input release: %0d bad words", distance, value);
      if (value > 1) begin
        fail($sformatf("%0d bad words after one armed injection and a clear %0d engine edges after the input release",
                       value, distance));
      end
      seen_zero |= (value == 0);
      seen_one |= (value == 1);
      csr_write(SCRUB_ERRORS, 32'h0);
    end
    if (!seen_zero || !seen_one) begin
      fail("ERR_INJECT clears after the input release did not cross the first bank write");
    end

    csr_write(IRQ_ENABLE, 32'h0);
    csr_stall_percent = saved_stall;
    csr_skew = saved_skew;
  endtask

  // a drop beat queued behind a marked beat that has not been presented

  // The consumer stops with the beat at 928 presented, so the marked beat that ends at the
  // checkpoint at 1,024 waits inside the engine while the match right after it reads a bad
  // word. The drop beat must come after the marked beat, and the replay starts from there.
  task automatic drop_behind_held_mark();
    int saved_stall;

    saved_stall = out_stall_percent;
    job_clear();
    add_sequence(64, 4, 1);
    read_bad_word(2, 1024, 8, 0);
    fill_to(produced() + 600);
    add_end(5);
    start_job(CODE_NONE, -1, 1'b1);
    arm_and_go(2, 1);
    while (out_position < 1024 - 96) begin
      wait_half(1);
    end
    out_stall_percent = 100;
    wait_half(200);
    out_stall_percent = saved_stall;
    finish_job(CODE_NONE, 1);
    if (out_mark != 1024) begin
      fail($sformatf("drop_behind_held_mark: last checkpoint mark at %0d, placed at 1024", out_mark));
    end
  endtask

  // length fields of eleven 255 bytes and a last byte, so the last one is the twelfth byte scanned

  task automatic twelve_byte_lengths();
    job_clear();
    add_sequence(16, 4, 8);
    for (int literal_count = 0; literal_count < 8; literal_count++) begin
      add_sequence(literal_count, 19 + 11 * 255 + 37 + literal_count, 1 + literal_count);
    end
    for (int shift = 0; shift < 3; shift++) begin
      add_sequence(15 + 11 * 255 + 37 + shift, 4 + shift, 7);
    end
    add_end(5);
    run_job();
  endtask
