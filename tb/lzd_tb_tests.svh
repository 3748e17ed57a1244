  // block building

  // filler of short-offset sequences, which the pipeline serves without a bank read
  task automatic fill_to(int position);
    int gap;
    while (position - produced() > 72) begin
      add_sequence(4, 28, bench_uniform(16, minimum(100, produced() + 4)));
    end
    gap = position - produced();
    if (gap >= 24) begin
      add_sequence(gap - 20, 20, 8);
    end else if (gap >= 5) begin
      add_sequence(gap - 4, 4, 1);
    end else if (gap > 0) begin
      fail($sformatf("cannot pad %0d bytes to %0d", gap, position));
    end
  endtask

  // filler that ends exactly at a 16-byte input beat boundary and at the output position
  task automatic fill_to_beat(int position);
    int gap;
    int literal_count;
    int match_length;
    int size;
    while (position - produced() > 72) begin
      add_sequence(4, 28, bench_uniform(16, minimum(100, produced() + 4)));
    end
    gap = position - produced();
    for (literal_count = 0; literal_count < 16; literal_count++) begin
      match_length = gap - literal_count;
      size = 3 + literal_count + ((match_length >= 19) ? 1 : 0);
      if ((block.size() + size) % 16 == 0 && match_length >= 4) begin
        break;
      end
    end
    if (literal_count == 16) begin
      fail("cannot align the block to an input beat");
    end
    add_sequence(literal_count, match_length, 8);
  endtask

  // filler of literal-free matches at short offsets
  task automatic match_fill_to(int position);
    while (position - produced() > 40) begin
      add_sequence(0, bench_uniform(4, 12), bench_uniform(1, minimum(100, produced())));
    end
    add_sequence(0, position - produced(), 8);
  endtask

  function automatic logic [31:0] inject_value(int bank, int byte_index);
    return 32'h100 | 32'(byte_index << 4) | 32'(bank);
  endfunction

  task automatic power_on_reset();
    wait_eng(24);
    #0.013;
    rst_eng_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    wait_half(24);
    check_reset_values("after power-on reset");
  endtask

  task automatic check_reset_values(string when);
    csr_expect(STATUS, 32'h0, 32'h2F7, {"STATUS ", when});
    csr_expect(IRQ_ENABLE, 32'h0, 32'h7, {"IRQ_ENABLE ", when});
    csr_expect(IRQ_STATUS, 32'h0, 32'h7, {"IRQ_STATUS ", when});
    csr_expect(OUT_BASE_LO, 32'h0, '1, {"OUT_BASE_LO ", when});
    csr_expect(OUT_BASE_HI, 32'h0, '1, {"OUT_BASE_HI ", when});
    csr_expect(OUT_BYTES, 32'h0, '1, {"OUT_BYTES ", when});
    csr_expect(IN_BYTES, 32'h0, '1, {"IN_BYTES ", when});
    csr_expect(REPLAYS, 32'h0, '1, {"REPLAYS ", when});
    csr_expect(SCRUB_ERRORS, 32'h0, '1, {"SCRUB_ERRORS ", when});
    csr_expect(ERR_INJECT, 32'h0, 32'h137, {"ERR_INJECT ", when});
    csr_expect(VERSION, 32'h4C5A0100, '1, {"VERSION ", when});
    csr_expect(CTRL, 32'h0, 32'h3, {"CTRL ", when});
  endtask

  task automatic small_job();
    job_clear();
    generator_seed(bench_random());
    add_random_sequences(bench_uniform(100, 3000));
    run_job();
  endtask

  // workload

  task automatic test_workload();
    int unsigned digest [6];
    longint cycles;
    real idle_start;
    logic [31:0] value;

    watchdog_cycles = 120000;
    digest = '{0, 0, 0, 0, 0, 0};
    $readmemh("tests/cases/workload_digest.hex", digest);
    job_clear();
    add_workload(digest[0], int'(digest[1]));
    if (digest[2] == 0 || block.size() != int'(digest[2]) || expected.size() != int'(digest[3]) ||
        fnv1a(block) != digest[4] || fnv1a(expected) != digest[5]) begin
      fail($sformatf("workload differs from the reference model: %0d and %0d bytes, hashes %h %h",
                     block.size(), expected.size(), fnv1a(block), fnv1a(expected)));
    end
    csr_write(IRQ_ENABLE, 32'h7);
    run_job();
    cycles = out_last_cycle - out_first_cycle;
    $display("FIGURE bytes_per_kcycle %0d", longint'(job_expected.size()) * 1000 / cycles);
    $display("FIGURE sustained_start_ns %0.3f", real'(out_first_time));
    $display("FIGURE sustained_end_ns %0.3f", real'(out_last_time));
    $display("workload: %0d output bytes from %0d compressed bytes in %0d engine cycles, %0d marks",
             job_expected.size(), block.size(), cycles, out_marks);

    // scrubber pass, then the idle window
    wait_scrub_idle();
    csr_expect(IRQ_STATUS, 32'h5, 32'h7, "IRQ_STATUS after the job and its scrubber pass");
    if (!csr_irq) begin
      fail("csr_irq low with DONE and SCRUB_DONE enabled and set");
    end
    csr_write(IRQ_STATUS, 32'h7);
    wait_half(2);
    if (csr_irq) begin
      fail("csr_irq high after IRQ_STATUS was cleared");
    end
    csr_expect(SCRUB_ERRORS, 32'h0, '1, "SCRUB_ERRORS after a clean job");
    idle_start = $realtime;
    wait_eng(4000);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    csr_read(STATUS, value);
    if (value[0] || value[8] || value[9]) begin
      fail($sformatf("STATUS %h in the idle window", value));
    end
  endtask

  // random sequences with stalls

  task automatic test_random();
    int rounds;
    watchdog_cycles = 300000;
    rounds = 6;
    for (int round = 0; round < rounds; round++) begin
      job_clear();
      generator_seed(seed * 1000 + round + 1);
      add_random_sequences(bench_uniform(200, 12000));
      input_stall_percent = bench_uniform(0, 60);
      out_stall_percent = bench_uniform(0, 60);
      csr_stall_percent = bench_uniform(0, 50);
      csr_skew = 1;
      refetch_arready_percent = bench_uniform(20, 100);
      run_job();
    end
    input_stall_percent = 0;
    out_stall_percent = 0;
  endtask

  // overlapping copies

  task automatic test_offsets();
    int phase_step;
    int delta;
    int low;
    watchdog_cycles = 300000;

    // every offset up to the bypass depth + 8 at every output phase
    job_clear();
    generator_seed(seed + 11);
    add_sequence(200, 4, 1);
    for (int offset = 1; offset <= BYPASS_DEPTH + 8; offset++) begin
      phase_step = (offset <= 40) ? 1 : 4;
      for (int phase = offset % phase_step; phase < 32; phase += phase_step) begin
        delta = (phase - produced()) & 31;
        add_sequence(delta, 4 + offset + int'(generator_next() % 4), offset);
      end
      if (produced() > 120000) begin
        add_end(5);
        run_job();
        job_clear();
        add_sequence(200, 4, 1);
      end
    end
    add_end(5);
    out_stall_percent = 10;
    run_job();
    out_stall_percent = 0;

    // long matches around the loop length (DR-3)
    job_clear();
    add_sequence(300, 4, 1);
    low = 8 * lzd_pkg::COPY_BYTES - 4;
    for (int offset = low; offset <= BYPASS_DEPTH + 8; offset++) begin
      for (int phase = offset % 4; phase < 32; phase += 4) begin
        delta = (phase - produced()) & 31;
        add_sequence(delta, offset + 40, offset);
      end
      if (produced() > 120000) begin
        add_end(5);
        run_job();
        job_clear();
        add_sequence(300, 4, 1);
      end
    end
    add_end(5);
    run_job();

    // matches that need bytes of the same cycle (DR-12)
    job_clear();
    add_sequence(40, 4, 1);
    for (int round = 0; round < 2; round++) begin
      for (int phase = 0; phase < 32; phase++) begin
        delta = (phase - 2 - produced()) & 31;
        add_sequence(0, 4 + delta, 37);
        add_sequence(2, bench_uniform(7, 20), 2);
        delta = (phase - 9 - produced()) & 31;
        add_sequence(0, 4 + delta, 29);
        add_sequence(9, bench_uniform(7, 20), 1);
      end
    end
    add_end(6);
    run_job();
    input_stall_percent = 40;
    run_job();
    input_stall_percent = 0;

    test_two_sequence_offsets();
  endtask

  // literal runs

  task automatic test_literals();
    watchdog_cycles = 300000;

    // runs longer than the literal queue (DR-2)
    job_clear();
    generator_seed(seed + 21);
    add_sequence(2048, 8, 1000);
    add_sequence(2100, 20, 3000);
    add_sequence(4096, 4, 4000);
    add_sequence(8192, 30, 8000);
    add_sequence(16384, 259, 300);
    add_end(5);
    run_job();

    job_clear();
    add_sequence(65536, 16, 60000);
    add_end(7);
    out_stall_percent = 20;
    run_job();
    out_stall_percent = 0;

    // literal-free sequences behind a part-filled entry (DR-2)
    for (int round = 0; round < 2; round++) begin
      job_clear();
      add_sequence(5, 4, 5);
      for (int i = 0; i < 120; i++) begin
        add_sequence(0, bench_uniform(4, 18), bench_uniform(1, minimum(produced(), 120)));
      end
      add_end(5);
      input_stall_percent = round * 50;
      run_job();
    end

    // literal count against literal-free matches (DR-10)
    for (int round = 0; round < 2; round++) begin
      job_clear();
      add_sequence(400, 4, 100);
      add_sequence(2, 6, 50);
      for (int i = 0; i < 200; i++) begin
        add_sequence(0, 8, 300);
      end
      add_end(5);
      out_stall_percent = round * 40;
      run_job();
    end
    out_stall_percent = 0;
    input_stall_percent = 0;
  endtask

  // format errors and output lengths

  task automatic bad_tail(int code);
    int good;
    good = produced();
    case (code)
      0: begin
        // offset zero
        block.push_back(8'h13);
        block.push_back(8'h41);
        block.push_back(8'h00);
        block.push_back(8'h00);
      end
      1: begin
        // offset one beyond the output before the match
        block.push_back(8'h20);
        block.push_back(8'h41);
        block.push_back(8'h42);
        block.push_back(8'((good + 3) & 255));
        block.push_back(8'((good + 3) >> 8));
      end
      2: begin
        // ends inside the literals
        block.push_back(8'h50);
        block.push_back(8'h41);
        block.push_back(8'h42);
      end
      3: begin
        // ends inside the offset
        block.push_back(8'h14);
        block.push_back(8'h41);
        block.push_back(8'h05);
      end
      4: begin
        // ends inside the literal length
        block.push_back(8'hF0);
        block.push_back(8'hFF);
      end
      default: begin
        // ends inside the match length
        block.push_back(8'h1F);
        block.push_back(8'h41);
        block.push_back(8'h05);
        block.push_back(8'h00);
        block.push_back(8'hFF);
      end
    endcase
  endtask

  task automatic test_format();
    int good;
    int lengths [12] = '{1, 5, 31, 32, 33, 63, 64, 65, 95, 1023, 1024, 1055};
    watchdog_cycles = 200000;
    generator_seed(seed + 31);

    // errors, each followed by a good job
    for (int code = 0; code < 6; code++) begin
      job_clear();
      add_sequence(20, 12, 7);
      fill_to(bench_uniform(100, 3000));
      good = produced();
      bad_tail(code);
      if (code < 2) begin
        for (int i = 0; i < 40; i++) begin
          block.push_back(8'(bench_random()));
        end
      end
      input_stall_percent = (code % 2) * 40;
      start_job((code == 1) ? CODE_OFFSET : CODE_FORMAT, good);
      finish_job((code == 1) ? CODE_OFFSET : CODE_FORMAT, 0);
      small_job();
    end

    // an offset equal to the output so far is valid
    job_clear();
    add_sequence(30, 4, 30);
    add_sequence(3, 40, 37);
    add_end(5);
    run_job();
    far_second_offset();
    twelve_byte_lengths();

    // valid empty blocks
    job_clear();
    run_job();
    job_clear();
    block.push_back(8'h00);
    run_job();
    small_job();

    // output lengths around the beat
    foreach (lengths[i]) begin
      job_clear();
      if (lengths[i] < 12) begin
        add_end(lengths[i]);
      end else begin
        add_sequence(6, lengths[i] - 12, 3);
        add_end(6);
      end
      input_stall_percent = (i % 3) * 30;
      out_stall_percent = (i % 2) * 30;
      run_job();
    end

    // input bubbles
    for (int round = 0; round < 3; round++) begin
      job_clear();
      generator_seed(seed + 40 + round);
      add_random_sequences(8000);
      input_stall_percent = 30 + 30 * round;
      run_job();
    end
    input_stall_percent = 0;
    out_stall_percent = 0;
  endtask

  // parity errors and replay

  // the first word that the job writes to the bank gets bad parity, row 0 of that bank
  task automatic arm_and_go(int bank, int byte_index);
    csr_write(ERR_INJECT, inject_value(bank, byte_index));
    csr_expect(ERR_INJECT, inject_value(bank, byte_index), 32'h137, "ERR_INJECT armed");
    input_hold = 1'b0;
  endtask

  // a match at the position that reads the bank's row 0 word
  task automatic read_bad_word(int bank, int position, int length, int lead);
    fill_to(position);
    add_sequence(0, length, position - (4 * bank - lead));
  endtask

  task automatic parity_job(int bank, int byte_index, int position, int length, int lead,
                            int replays = 1);
    job_clear();
    add_sequence(64, 4, 1);
    read_bad_word(bank, position, length, lead);
    fill_to(produced() + 600);
    add_end(5);
    start_job(CODE_NONE, -1, 1'b1);
    arm_and_go(bank, byte_index);
    finish_job(CODE_NONE, replays);
    csr_expect(ERR_INJECT, 32'h0, 32'h100, "ERR_INJECT.ARM after use");
  endtask

  // hold each drop beat, arm the next injection, then let the drop go
  task automatic rearm_on_drops(int bank, int byte_index, int count);
    for (int i = 0; i < count; i++) begin
      while (!out_drop_presented) begin
        wait_half(1);
      end
      csr_write(ERR_INJECT, inject_value(bank, byte_index));
      out_hold_drop = 1'b0;
      while (out_drops <= i) begin
        wait_half(1);
      end
      out_hold_drop = (i + 1 < count);
    end
    out_hold_drop = 1'b0;
  endtask

  task automatic test_parity();
    int phases [8] = '{0, 4, 60, 256, 512, 900, 1000, 1016};
    watchdog_cycles = 300000;
    generator_seed(seed + 51);

    // checkpoint 0
    parity_job(3, 1, 500, 8, 0);
    parity_job(0, 0, 332, 4, 0);

    // every phase of an interval
    foreach (phases[i]) begin
      parity_job(i % 8, i % 4, 2048 + phases[i], 4 + i, 0);
    end

    // the last read before a checkpoint, and before the last beat (DR-5)
    parity_job(7, 2, 3040, 32, 28);
    parity_job(7, 3, 1024 - 32, 32, 28);
    job_clear();
    add_sequence(64, 4, 1);
    fill_to(1500);
    add_sequence(0, 32, 1500 - 0);
    add_end(5);
    start_job(CODE_NONE, -1, 1'b1);
    arm_and_go(7, 0);
    finish_job(CODE_NONE, 1);

    // replay that begins with a short-offset match (DR-4)
    job_clear();
    add_sequence(64, 4, 1);
    fill_to(2048);
    add_text_sequence("abcd", 20, 4);
    read_bad_word(2, 2048 + 400, 8, 0);
    fill_to(produced() + 300);
    add_end(5);
    start_job(CODE_NONE, -1, 1'b1);
    arm_and_go(2, 1);
    finish_job(CODE_NONE, 1);

    job_clear();
    add_text_sequence("abcd", 60, 4);
    add_sequence(40, 4, 1);
    read_bad_word(1, 700, 8, 0);
    fill_to(produced() + 300);
    add_end(5);
    start_job(CODE_NONE, -1, 1'b1);
    arm_and_go(1, 3);
    finish_job(CODE_NONE, 1);

    // A replay from a checkpoint at which every literal written so far has been used, so
    // the literal queue has nothing to read when the read pointers move back.
    job_clear();
    add_sequence(64, 4, 1);
    match_fill_to(2048 + 300);
    add_sequence(0, 8, produced() - 4 * 3);
    match_fill_to(produced() + 6000);
    add_end(5);
    start_job(CODE_NONE, -1, 1'b1);
    arm_and_go(3, 2);
    finish_job(CODE_NONE, 1, 20000);
    replay_above_literal_lap();
    full_literal_queue_replay();

    // a marked beat held by the consumer while the error hits
    out_hold_mark_at = 2048;
    out_hold_mark_cycles = 80;
    parity_job(4, 2, 2048 + 64, 8, 0);
    out_hold_mark_at = -1;
    out_hold_mark_cycles = 0;
    drop_behind_held_mark();
    drop_behind_buffered_mark();

    // two errors in two intervals
    job_clear();
    add_sequence(64, 4, 1);
    read_bad_word(5, 1024 + 500, 8, 0);
    read_bad_word(6, 3072 + 500, 8, 0);
    fill_to(produced() + 300);
    add_end(5);
    out_hold_drop = 1'b1;
    start_job(CODE_NONE, -1, 1'b1);
    fork
      rearm_on_drops(6, 0, 1);
    join_none
    arm_and_go(5, 1);
    finish_job(CODE_NONE, 2);

    // four errors in one interval (PARITY)
    job_clear();
    add_sequence(64, 4, 1);
    read_bad_word(3, 1024 + 400, 8, 0);
    fill_to(produced() + 300);
    add_end(5);
    out_hold_drop = 1'b1;
    start_job(CODE_PARITY, -1, 1'b1);
    fork
      rearm_on_drops(3, 2, 3);
    join_none
    arm_and_go(3, 2);
    finish_job(CODE_PARITY, 3);
    small_job();
    replay_in_hold();
    start_replay_after_literal_mark();

    // replays with stalls on both streams and on the refetch port
    input_stall_percent = 30;
    out_stall_percent = 30;
    refetch_arready_percent = 30;
    refetch_rvalid_percent = 40;
    parity_job(6, 3, 9000, 16, 0);
    input_stall_percent = 0;
    out_stall_percent = 0;
    refetch_arready_percent = 70;
    refetch_rvalid_percent = 70;

    test_two_sequence_parity();
  endtask

  // refetch port

  task automatic test_refetch();
    logic [31:0] value;
    watchdog_cycles = 300000;
    generator_seed(seed + 61);

    // error response in mid-burst, then a new job (DR-8)
    for (int round = 0; round < 2; round++) begin
      job_clear();
      add_sequence(64, 4, 1);
      read_bad_word(2, 9000, 8, 0);
      fill_to(produced() + 2000);
      add_end(5);
      refetch_error_beat = (round == 0) ? 3 : 200;
      refetch_rvalid_percent = 50;
      start_job(CODE_REFETCH, -1, 1'b1);
      arm_and_go(2, 0);
      finish_job(CODE_REFETCH, 1);
      refetch_error_beat = -1;
      if (!refetch_error_seen) begin
        fail("the error response was never returned");
      end
      small_job();
    end
    refetch_rvalid_percent = 70;

    // a window above 64 KiB through a consumer whose writes become visible late
    visible_delay = 400;
    job_clear();
    add_sequence(2048, 4, 1);
    while (produced() < 69000) begin
      add_sequence(8, 250, bench_uniform(300, minimum(produced(), 60000)));
    end
    fill_to_beat(70016);
    begin
      int first_part;
      first_part = block.size();
      add_sequence(20, 4, 1);
      fill_to(72000);
      add_sequence(0, 8, 72000 - (70016 + 4 * 5));
      fill_to(produced() + 500);
      add_end(5);
      start_job(CODE_NONE, -1, 1'b1);
      if (input_queue.size() * 16 < first_part) begin
        fail("input split");
      end
      // release only the beats up to the output position, then arm on the next bank 5 word
      begin
        input_beat_t rest[$];
        while (input_queue.size() > first_part / 16) begin
          rest.push_front(input_queue.pop_back());
        end
        input_hold = 1'b0;
        // the beat that ends at 70016 may be the last one, so it waits for the next token
        for (int waited = 0; out_position < 70016 - 32; waited++) begin
          wait_half(1);
          if (waited > 20000) begin
            fail($sformatf("output held at %0d while the input pauses at the end of the sequence that ends at 70016",
                           out_position));
          end
        end
        wait_half(100);
        if (out_position != 70016 - 32) begin
          fail($sformatf("output at %0d while the input pauses at 70016", out_position));
        end
        csr_write(ERR_INJECT, inject_value(5, 2));
        foreach (rest[i]) begin
          input_queue.push_back(rest[i]);
        end
      end
      finish_job(CODE_NONE, 1);
      if (refetch_start == 0 || refetch_beats != (refetch_end - refetch_start) / 32) begin
        fail($sformatf("window reload of %0d beats from %0d to %0d", refetch_beats, refetch_start,
                       refetch_end));
      end
    end
    visible_delay = 0;

    // replay while the consumer stalls its drop beat until the bytes are readable
    visible_delay = 250;
    out_stall_percent = 20;
    parity_job(0, 1, 5000, 12, 0);
    visible_delay = 0;
    out_stall_percent = 0;

    // REPLAYING while the reload waits for data
    job_clear();
    add_sequence(64, 4, 1);
    read_bad_word(4, 3000, 8, 0);
    fill_to(produced() + 300);
    add_end(5);
    refetch_hold_data = 1'b1;
    start_job(CODE_NONE, -1, 1'b1);
    arm_and_go(4, 0);
    while (bursts.size() == 0) begin
      wait_half(1);
    end
    csr_read(STATUS, value);
    if (!value[9] || !value[0]) begin
      fail($sformatf("STATUS %h during a window reload", value));
    end
    refetch_hold_data = 1'b0;
    finish_job(CODE_NONE, 1);
    small_job();
  endtask

  // resets in mid-traffic

  task automatic reset_job(int domain, bit during_refetch);
    logic [31:0] value;
    job_clear();
    generator_seed(bench_random());
    if (during_refetch) begin
      add_sequence(64, 4, 1);
      read_bad_word(1, 9000, 8, 0);
      fill_to(produced() + 3000);
      add_end(5);
    end else begin
      add_workload(bench_random(), 30000);
    end
    csr_write(IRQ_ENABLE, 32'h3);
    out_stall_percent = 20;
    refetch_rvalid_percent = 40;
    start_job(CODE_RESET_ABORT, -1, during_refetch);
    csr_write(ERR_INJECT, during_refetch ? inject_value(1, 0) : 32'h25);
    input_hold = 1'b0;
    if (during_refetch) begin
      while (refetch_beats < 40) begin
        wait_half(1);
      end
    end else begin
      while (out_position < 4000) begin
        wait_half(1);
      end
    end
    reset_pulse(3'(1 << domain), 16 + bench_uniform(0, 24));
    csr_read_now(VERSION, value);
    if (value != 32'h4C5A0100) begin
      fail($sformatf("VERSION %h in the first access after the reset", value));
    end
    if (domain == HALF) begin
      wait_half(4);
      check_reset_values("after rst_half_n alone");
      wait_half(20);
      job_active = 1'b0;
    end else begin
      finish_job(CODE_RESET_ABORT, -1);
      if (!out_error_end) begin
        fail("no drop beat with m_out_tlast after a lone reset");
      end
      csr_expect(OUT_BASE_LO, job_out_base[31:0], '1, "OUT_BASE_LO kept through the reset");
      csr_expect(OUT_BASE_HI, job_out_base[63:32], '1, "OUT_BASE_HI kept through the reset");
      csr_expect(IRQ_ENABLE, 32'h3, 32'h7, "IRQ_ENABLE kept through the reset");
      if (!during_refetch) begin
        csr_expect(ERR_INJECT, 32'h25, 32'h137, "ERR_INJECT kept through the reset");
      end
      csr_expect(IRQ_STATUS, 32'h2, 32'h7, "IRQ_STATUS.ERROR after a lone reset");
      if (!csr_irq) begin
        fail("csr_irq low with ERROR enabled and set");
      end
      csr_write(IRQ_STATUS, 32'h7);
      csr_write(ERR_INJECT, 32'h0);
    end
    out_stall_percent = 0;
    refetch_rvalid_percent = 70;
    csr_write(IRQ_ENABLE, 32'h0);
    small_job();
  endtask

  task automatic test_resets();
    watchdog_cycles = 300000;
    reset_job(ENG, 1'b0);
    reset_job(HALF, 1'b0);
    reset_job(QTR, 1'b0);
    reset_job(QTR, 1'b1);
    reset_job(ENG, 1'b1);
    reset_job(HALF, 1'b1);
    long_quarter_reset();
    outcome_reset_cases();
  endtask

  // resets at their minimum length

  task automatic min_reset(bit [2:0] which, int phase);
    int offset_ps;
    @(qtr_tick);
    wait_eng(phase);
    offset_ps = 2 * bench_uniform(0, (period_ps - 200) / 2) + 7;
    #(real'(offset_ps) / 1000.0);
    if (which[ENG]) begin
      rst_eng_n = 1'b0;
    end
    if (which[HALF]) begin
      rst_half_n = 1'b0;
    end
    if (which[QTR]) begin
      rst_qtr_n = 1'b0;
    end
    #(16.0 * real'(period_ps) / 1000.0 + 0.003);
    rst_eng_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
  endtask

  task automatic test_reset_min();
    bit [2:0] masks [5] = '{3'b001, 3'b010, 3'b100, 3'b111, 3'b101};
    bit [2:0] which;
    int wait_cycles;
    logic [31:0] value;
    watchdog_cycles = 350000;
    foreach (masks[m]) begin
      for (int phase = 0; phase < 4; phase++) begin
        which = masks[m];
        job_clear();
        add_workload(bench_random(), bench_uniform(6000, 12000));
        out_stall_percent = bench_uniform(0, 50);
        input_stall_percent = bench_uniform(0, 30);
        csr_write(IRQ_ENABLE, 32'h2);
        start_job(CODE_RESET_ABORT, -1);
        wait_cycles = bench_uniform(0, 300);
        wait_half(wait_cycles);
        min_reset(which, phase);
        csr_read_now(VERSION, value);
        if (value != 32'h4C5A0100) begin
          fail($sformatf("VERSION %h in the first access after a minimum reset", value));
        end
        if (which[HALF]) begin
          check_reset_values($sformatf("after a minimum reset %b", which));
          wait_half(8);
          job_active = 1'b0;
        end else begin
          wait_job_end(100000);
          check_buffer();
          check_status(out_error_end ? CODE_RESET_ABORT : CODE_NONE, -1);
          csr_expect(IRQ_ENABLE, 32'h2, 32'h7, "IRQ_ENABLE kept through the reset");
        end
        out_stall_percent = 0;
        input_stall_percent = 0;
        csr_write(IRQ_ENABLE, 32'h0);
        csr_write(IRQ_STATUS, 32'h7);
        small_job();
      end
    end
  endtask

  // registers

  // the write lands at a chosen distance from the edge where the last beat is accepted
  task automatic collision_trial(logic [11:0] address, int done_bit, int distance, output bit outcome,
                                 output longint write_minus_end);
    logic [31:0] value;
    job_clear();
    add_sequence(40, 30, 20);
    add_end(10);
    out_hold_last = 1'b1;
    start_job();
    while (!out_last_presented) begin
      wait_half(1);
    end
    fork
      begin
        wait_half(distance);
        csr_write(address, 32'(1 << done_bit));
      end
      begin
        wait_half(6);
        out_hold_last = 1'b0;
      end
    join
    wait_job_end(1000);
    write_minus_end = write_edge - out_last_cycle;
    wait_half(10);
    csr_read(address, value);
    outcome = value[done_bit];
  endtask

  task automatic collision_sweep(logic [11:0] address, int done_bit, string name);
    bit outcome;
    longint distance_edges;
    bit seen_set;
    bit seen_clear;
    bit last_outcome;
    longint last_set_distance;
    seen_set = 1'b0;
    seen_clear = 1'b0;
    last_outcome = 1'b1;
    last_set_distance = -1000;
    for (int distance = 0; distance < 10; distance++) begin
      collision_trial(address, done_bit, distance, outcome, distance_edges);
      if (outcome && !last_outcome) begin
        fail($sformatf("%s: a clear after the event leaves the bit set", name));
      end
      if (outcome) begin
        seen_set = 1'b1;
        last_set_distance = distance_edges;
      end else begin
        seen_clear = 1'b1;
      end
      last_outcome = outcome;
    end
    if (!seen_set || !seen_clear) begin
      fail($sformatf("%s: the sweep did not cross the hardware update", name));
    end
    $display("%s: last write that kept the bit landed %0d engine edges after the last beat", name,
             last_set_distance);
    if (last_set_distance < 0) begin
      fail($sformatf("%s: a write before the job's end cleared the new event", name));
    end
  endtask

  // plant times of the two rows, in half cycles after CTRL.SCRUB
  localparam int SCRUB_PLANT [2] = '{150, 1000};

  task automatic wait_since(longint started, int half_cycles);
    while (eng_cycle - started < 2 * longint'(half_cycles)) begin
      wait_half(1);
    end
  endtask

  task automatic wait_injection_used();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      csr_read(ERR_INJECT, value);
      polls++;
      if (polls > 50) begin
        fail("ERR_INJECT.ARM stays set while the scrubber writes every bank");
      end
    end while (value[8]);
  endtask

  task automatic test_csr();
    logic [31:0] value;
    logic [11:0] unlisted [6] = '{12'h030, 12'h034, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};
    watchdog_cycles = 350000;
    generator_seed(seed + 71);
    csr_stall_percent = 30;
    csr_skew = 1;

    // constant and unlisted addresses
    csr_write(VERSION, 32'h0);
    csr_expect(VERSION, 32'h4C5A0100, '1, "VERSION after a write");
    csr_write(IRQ_ENABLE, 32'h5);
    csr_write(OUT_BASE_LO, 32'h12345660);
    csr_write(OUT_BASE_HI, 32'h9ABCDEF0);
    csr_write(ERR_INJECT, 32'h23);
    foreach (unlisted[i]) begin
      csr_expect(unlisted[i], 32'h0, '1, "unlisted address");
      csr_write(unlisted[i], 32'hFFFFFFFF);
    end
    csr_expect(IRQ_ENABLE, 32'h5, 32'h7, "IRQ_ENABLE after unlisted writes");
    csr_expect(OUT_BASE_LO, 32'h12345660, '1, "OUT_BASE_LO after unlisted writes");
    csr_expect(OUT_BASE_HI, 32'h9ABCDEF0, '1, "OUT_BASE_HI after unlisted writes");
    csr_expect(ERR_INJECT, 32'h23, 32'h137, "ERR_INJECT after unlisted writes");
    csr_expect(STATUS, 32'h0, 32'h2F7, "STATUS after unlisted writes");
    csr_expect(CTRL, 32'h0, '1, "CTRL reads zero");

    // byte strobes
    csr_write(OUT_BASE_LO, 32'hFFFFFFFF, 4'b0010);
    csr_expect(OUT_BASE_LO, 32'h1234FF60, '1, "OUT_BASE_LO after a byte 1 write");
    csr_write(OUT_BASE_LO, 32'hFFFFFFFF, 4'b0001);
    csr_expect(OUT_BASE_LO, 32'h1234FFE0, '1, "OUT_BASE_LO bits 4:0 read as zero");
    csr_write(OUT_BASE_HI, 32'h00000000, 4'b1000);
    csr_expect(OUT_BASE_HI, 32'h00BCDEF0, '1, "OUT_BASE_HI after a byte 3 write");
    csr_write(OUT_BASE_HI, 32'h11223344, 4'b0101);
    csr_expect(OUT_BASE_HI, 32'h0022DE44, '1, "OUT_BASE_HI after bytes 0 and 2");
    csr_write(IRQ_ENABLE, 32'h0, 4'b0000);
    csr_expect(IRQ_ENABLE, 32'h5, 32'h7, "IRQ_ENABLE after a write without strobes");
    csr_write(IRQ_ENABLE, 32'h2, 4'b1110);
    csr_expect(IRQ_ENABLE, 32'h5, 32'h7, "IRQ_ENABLE after a write to its upper bytes");
    csr_write(ERR_INJECT, 32'h000, 4'b0010);
    csr_expect(ERR_INJECT, 32'h23, 32'h137, "ERR_INJECT after a byte 1 write of zero");
    csr_write(ERR_INJECT, 32'h000, 4'b0001);
    csr_expect(ERR_INJECT, 32'h00, 32'h137, "ERR_INJECT cleared");
    csr_write(IRQ_ENABLE, 32'h0);

    // read-only registers
    small_job();
    csr_read(OUT_BYTES, value);
    csr_write(OUT_BYTES, 32'h0);
    csr_write(IN_BYTES, 32'h0);
    csr_write(REPLAYS, 32'h55);
    csr_expect(OUT_BYTES, 32'(out_bytes), '1, "OUT_BYTES after a write");
    csr_expect(IN_BYTES, 32'(input_bytes), '1, "IN_BYTES after a write");
    csr_expect(REPLAYS, 32'h0, '1, "REPLAYS after a write");
    csr_write(STATUS, 32'h301);
    csr_expect(STATUS, 32'h2, 32'h2F7, "STATUS after writing its read-only bits");
    csr_write(STATUS, 32'h2);
    csr_expect(STATUS, 32'h0, 32'h7, "STATUS.DONE cleared by a write of 1");

    // interrupts
    csr_write(IRQ_ENABLE, 32'h1);
    small_job();
    wait_half(4);
    if (!csr_irq) begin
      fail("csr_irq low after a job with DONE enabled");
    end
    csr_expect(IRQ_STATUS, 32'h1, 32'h3, "IRQ_STATUS after a job");
    csr_write(IRQ_ENABLE, 32'h2);
    wait_half(3);
    if (csr_irq) begin
      fail("csr_irq high with only ERROR enabled after a normal job");
    end
    wait_scrub_idle();
    csr_expect(IRQ_STATUS, 32'h5, 32'h7, "IRQ_STATUS after the scrubber pass");
    csr_write(IRQ_ENABLE, 32'h4);
    wait_half(3);
    if (!csr_irq) begin
      fail("csr_irq low with SCRUB_DONE enabled and set");
    end
    csr_write(IRQ_STATUS, 32'h4);
    wait_half(3);
    if (csr_irq) begin
      fail("csr_irq high after SCRUB_DONE was cleared");
    end
    csr_expect(IRQ_STATUS, 32'h1, 32'h7, "IRQ_STATUS after clearing SCRUB_DONE alone");
    csr_write(IRQ_ENABLE, 32'h0);

    // SCRUB alone, START during a pass, SCRUB while busy, START and SCRUB together
    csr_write(IRQ_STATUS, 32'h7);
    csr_write(CTRL, 32'h2);
    wait_half(8);
    csr_expect(STATUS, 32'h100, 32'h101, "STATUS.SCRUBBING after CTRL.SCRUB");
    csr_write(CTRL, 32'h2);
    wait_scrub_idle();
    csr_expect(IRQ_STATUS, 32'h4, 32'h7, "SCRUB_DONE after a pass");
    csr_write(IRQ_STATUS, 32'h7);
    csr_write(CTRL, 32'h2);
    wait_half(40);
    job_clear();
    add_sequence(100, 100, 50);
    add_end(5);
    start_job();
    csr_expect(STATUS, 32'h001, 32'h101, "STATUS after START during a pass");
    csr_expect(IRQ_STATUS, 32'h0, 32'h4, "SCRUB_DONE after START ended the pass");
    csr_write(CTRL, 32'h2);
    csr_expect(STATUS, 32'h001, 32'h101, "STATUS after SCRUB while a job runs");
    finish_job();
    csr_expect(IRQ_STATUS, 32'h0, 32'h4, "SCRUB_DONE during the job's own pass");
    wait_scrub_idle();
    csr_write(IRQ_STATUS, 32'h7);
    scrub_at_pass_end();

    job_clear();
    add_sequence(100, 100, 50);
    add_end(5);
    job_expected = expected;
    job_sequence_end = sequence_end;
    job_sequence_tokens = sequence_tokens;
    expected_code = CODE_NONE;
    good_length = expected.size();
    exact_job = 1'b1;
    consumer_clear();
    load_input();
    csr_write(STATUS, 32'h6);
    job_out_base = 64'h40;
    csr_write(OUT_BASE_LO, 32'h40);
    csr_write(OUT_BASE_HI, 32'h0);
    job_active = 1'b1;
    csr_write(CTRL, 32'h3);
    csr_expect(STATUS, 32'h001, 32'h101, "STATUS after START and SCRUB together");
    finish_job();

    // ERROR interrupt of a failed job
    job_clear();
    add_sequence(10, 4, 3);
    block.push_back(8'h10);
    block.push_back(8'h41);
    block.push_back(8'h00);
    block.push_back(8'h00);
    csr_write(IRQ_ENABLE, 32'h2);
    start_job(CODE_FORMAT, 14);
    finish_job(CODE_FORMAT, 0);
    wait_half(4);
    if (!csr_irq) begin
      fail("csr_irq low after a failed job with ERROR enabled");
    end
    csr_write(IRQ_STATUS, 32'h7);
    csr_write(IRQ_ENABLE, 32'h0);

    // START while a job runs
    job_clear();
    add_workload(bench_random(), 6000);
    start_job();
    while (out_position < 1000) begin
      wait_half(1);
    end
    csr_write(CTRL, 32'h1);
    csr_expect(STATUS, 32'h001, 32'h001, "STATUS after START during a job");
    finish_job();

    // OUT_BASE written while a job runs keeps the latched address for the refetch
    job_clear();
    add_sequence(64, 4, 1);
    read_bad_word(6, 2600, 8, 0);
    fill_to(produced() + 300);
    add_end(5);
    start_job(CODE_NONE, -1, 1'b1);
    csr_write(OUT_BASE_LO, 32'hFFFF0000);
    csr_write(OUT_BASE_HI, 32'h77);
    arm_and_go(6, 1);
    finish_job(CODE_NONE, 1);
    csr_expect(OUT_BASE_LO, 32'hFFFF0000, '1, "OUT_BASE_LO written during the job");

    // SCRUB_ERRORS counts a bad word that no match read, and clears on any write. The reload
    // of the job before rewrote its bad word, so the pass still running counts nothing.
    csr_write(SCRUB_ERRORS, 32'h1234);
    csr_expect(SCRUB_ERRORS, 32'h0, '1, "SCRUB_ERRORS after a write");
    job_clear();
    add_sequence(64, 4, 1);
    fill_to(2000);
    add_end(5);
    start_job(CODE_NONE, -1, 1'b1);
    arm_and_go(2, 3);
    finish_job();
    wait_scrub_idle();
    csr_expect(SCRUB_ERRORS, 32'h1, '1, "SCRUB_ERRORS after one bad word");

    // An injection armed while idle hits the first write of the pass. The other seven banks
    // get a bad word each while it runs, so the next pass counts one word in every bank.
    csr_stall_percent = 0;
    csr_skew = 0;
    csr_write(ERR_INJECT, inject_value(4, 0));
    csr_write(CTRL, 32'h2);
    for (int bank = 0; bank < 8; bank++) begin
      if (bank != 4) begin
        wait_injection_used();
        csr_write(ERR_INJECT, inject_value(bank, bank % 4));
      end
    end
    wait_injection_used();
    wait_scrub_idle();
    csr_expect(SCRUB_ERRORS, 32'h1, '1, "SCRUB_ERRORS after a pass over a rewritten window");
    csr_expect(ERR_INJECT, 32'h0, 32'h100, "ERR_INJECT.ARM after a scrubber write");

    // SCRUB_ERRORS write against the scrubber's count. Bad words planted at fixed times of
    // one pass are counted at fixed times of the next. Two rows take turns, so every pass
    // counts one word and plants the other.
    begin
      longint started;
      int count_at [2];
      int distance;
      int word;
      bit outcome;
      bit seen_zero;
      bit seen_one;
      bit last_outcome;

      csr_write(CTRL, 32'h2);
      started = eng_cycle;
      wait_since(started, SCRUB_PLANT[0]);
      csr_write(ERR_INJECT, inject_value(0, 1));
      wait_scrub_idle();
      csr_expect(SCRUB_ERRORS, 32'h9, '1, "SCRUB_ERRORS after a bad word in each bank");

      // count times of both rows, each polled from its own plant time on
      for (word = 0; word < 2; word++) begin
        csr_write(SCRUB_ERRORS, 32'h0);
        csr_write(CTRL, 32'h2);
        started = eng_cycle;
        if (word == 1) begin
          wait_since(started, SCRUB_PLANT[0]);
          csr_write(ERR_INJECT, inject_value(0, 1));
        end
        wait_since(started, SCRUB_PLANT[word] - SCRUB_PLANT[0]);
        do begin
          csr_read(SCRUB_ERRORS, value);
        end while (value == 0 && eng_cycle - started < 6000);
        count_at[word] = int'((eng_cycle - started) / 2);
        if (value != 1) begin
          fail($sformatf("SCRUB_ERRORS did not count the word planted at %0d half cycles",
                         SCRUB_PLANT[word]));
        end
        if (word == 0) begin
          wait_since(started, SCRUB_PLANT[1]);
          csr_write(ERR_INJECT, inject_value(0, 1));
        end
        wait_scrub_idle();
      end

      // The last pass plants no row but arms twice at its start, the second write on the
      // edge where the first injection is used, for the next check.
      seen_zero = 1'b0;
      seen_one = 1'b0;
      last_outcome = 1'b1;
      for (int trial = 0; trial < 8; trial++) begin
        word = trial % 2;
        distance = count_at[word] - 15 + 3 * trial;
        csr_write(SCRUB_ERRORS, 32'h5);
        if (trial == 7) begin
          csr_write(ERR_INJECT, inject_value(0, 2));
        end
        csr_write(CTRL, 32'h2);
        started = eng_cycle;
        if (trial == 7) begin
          csr_write(ERR_INJECT, inject_value(0, 2));
        end else if (word == 1) begin
          wait_since(started, SCRUB_PLANT[0]);
          csr_write(ERR_INJECT, inject_value(0, 1));
        end
        wait_since(started, (distance > 0) ? distance : 0);
        csr_write(SCRUB_ERRORS, 32'h0);
        if (word == 0 && trial != 7) begin
          wait_since(started, SCRUB_PLANT[1]);
          csr_write(ERR_INJECT, inject_value(0, 1));
        end
        wait_scrub_idle();
        csr_read(SCRUB_ERRORS, value);
        if (value > 1) begin
          fail($sformatf("SCRUB_ERRORS %0d after a pass over one bad word", value));
        end
        outcome = value[0];
        $display("SCRUB_ERRORS clear %0d half cycles after CTRL.SCRUB, %0d before the count: %0d",
                 distance, count_at[word] - distance, value);
        if (outcome && !last_outcome) begin
          fail("SCRUB_ERRORS: a clear after the count leaves it counted");
        end
        seen_zero |= !outcome;
        seen_one |= outcome;
        last_outcome = outcome;
      end
      if (!seen_zero || !seen_one) begin
        fail($sformatf("SCRUB_ERRORS sweep around %0d and %0d half cycles did not cross the count",
                       count_at[0], count_at[1]));
      end
    end

    // ERR_INJECT written again just after its injection was used arms a new one
    csr_expect(ERR_INJECT, 32'h0, 32'h100, "ERR_INJECT.ARM after the second injection");
    csr_write(SCRUB_ERRORS, 32'h0);
    csr_write(CTRL, 32'h2);
    wait_scrub_idle();
    csr_read(SCRUB_ERRORS, value);
    if (value != 1 && value != 2) begin
      fail($sformatf("SCRUB_ERRORS %0d after two injections", value));
    end
    last_word_injection();
    csr_stall_percent = 30;
    csr_skew = 1;

    // STATUS and IRQ_STATUS clears against the hardware's DONE
    csr_write(IRQ_ENABLE, 32'h1);
    collision_sweep(STATUS, 1, "STATUS.DONE clear");
    csr_write(IRQ_ENABLE, 32'h0);
    csr_write(IRQ_STATUS, 32'h7);
    collision_sweep(IRQ_STATUS, 0, "IRQ_STATUS.DONE clear");
    inject_write_during_use(16, 34);
    inject_order_cases();
    inject_review_cases();
    outcome_csr_cases();
    csr_stall_percent = 0;
  endtask

  // divider alignment

  task automatic test_phase();
    watchdog_cycles = 250000;
    sync_enable = 1'b0;
    edge_check_enable = 1'b0;
    phase_offset = 1;
    wait_eng(24);
    #0.013;
    rst_eng_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    wait_eng(40);

    for (int round = 0; round < 4; round++) begin
      sync_enable = 1'b1;
      sync_every = (round == 3) ? 3 : 1;
      wait_eng(16 * sync_every);
      edge_check_enable = 1'b1;
      if (round == 0) begin
        check_reset_values("after the first clk_sync pulse");
      end
      csr_stall_percent = 20;
      input_stall_percent = 20;
      out_stall_percent = 20;
      small_job();
      parity_job(round, 1, 3000 + 100 * round, 8, 0);
      sync_enable = 1'b0;
      small_job();
      wait_scrub_idle();

      // move the bench's own phase while idle; the next pulse must realign the divider
      wait_half(4);
      edge_check_enable = 1'b0;
      @(eng_tick);
      phase_offset = phase_offset + 1 + round;
      wait_eng(12);
    end
    sync_enable = 1'b1;
    sync_every = 1;
    wait_eng(16);
    edge_check_enable = 1'b1;
    small_job();
    aligned_release();
    scan_clock_in_func();
    scan_root_jobs();
    engine_clock_in_scan();
    outcome_phase_cases();
  endtask

  // With scan_mode at 1 and scan_en at 0 the root is scan_clk, the gates follow their
  // enables and the resets pass the synchronizers by the bypass. The engine must then
  // decode and replay as it does on clk_eng.
  task automatic scan_root_jobs();
    wait_scrub_idle();
    edge_check_enable = 1'b0;
    wait_eng(2);
    #0.013;
    rst_eng_n = 1'b0;
    rst_half_n = 1'b0;
    rst_qtr_n = 1'b0;
    wait_eng(8);
    scan_request = 1'b1;
    wait_eng(24);
    #0.013;
    rst_eng_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    wait_half(24);
    edge_check_enable = 1'b1;
    if (!scan_mode || scan_en || clk_eng) begin
      fail("the bench did not move the root to scan_clk");
    end
    check_reset_values("after a reset with scan_clk at the root");
    csr_stall_percent = 0;
    input_stall_percent = 0;
    out_stall_percent = 0;
    small_job();
    parity_job(5, 2, 2600, 8, 0);
  endtask

  // bank access patterns

  task automatic test_banks();
    int offset;
    int length;
    int source;
    watchdog_cycles = 300000;
    generator_seed(seed + 81);

    // two back-to-back bank-sourced matches at every pair of source alignments (DR-11)
    job_clear();
    add_sequence(4096, 4, 1);
    for (int first = 0; first < 32; first++) begin
      for (int second = first % 2; second < 32; second += 2) begin
        length = 12 + int'(generator_next() % 12);
        source = produced() - 300 - int'(generator_next() % 3000);
        source = source - ((source - first) & 31);
        add_sequence(0, length, produced() - source);
        length = 12 + int'(generator_next() % 12);
        if (second % 4 == 0) begin
          source = source + 256 + (second - first);
        end else begin
          source = produced() - 300 - int'(generator_next() % 3000);
        end
        source = source - ((source - second) & 31);
        add_sequence(0, length, produced() - source);
      end
      add_sequence(int'(generator_next() % 8), 4, 1);
    end
    add_end(5);
    run_job();
    out_stall_percent = 30;
    run_job();
    out_stall_percent = 0;

    // row 0 of each bank read just after another row of the same bank, and before it
    job_clear();
    add_sequence(700, 4, 1);
    for (int round = 0; round < 2; round++) begin
      for (int bank = 0; bank < 8; bank++) begin
        source = 32 * bench_uniform(1, 15) + 4 * bank;
        if (round == 0) begin
          add_sequence(0, 4, produced() - source);
          add_sequence(0, 4, produced() - 4 * bank);
        end else begin
          add_sequence(0, 4, produced() - 4 * bank);
          add_sequence(0, 4, produced() - source);
        end
        add_sequence(bench_uniform(1, 40), 4, 1);
      end
    end
    add_end(5);
    run_job();

    // a row rewritten after its word was last read, then read again
    for (int shift = 0; shift < 2; shift++) begin
      job_clear();
      add_sequence(2048, 4, 1);
      while (produced() < 64000) begin
        add_sequence(0, 259, bench_uniform(300, 2000));
      end
      fill_to(65600 + 4 * shift);
      offset = 65535;
      add_sequence(0, 4, offset);
      add_sequence(200, 8, 204);
      add_sequence(3, 12, 207 + shift);
      add_end(5);
      run_job();
    end

    test_two_sequence_banks();
  endtask

  // two sequences per copy cycle and bank port timing

  // engine cycles at which the consumer's output first reached each position
  int stretch_marks[$];
  longint stretch_cycles[$];

  task automatic run_job_timed();
    int waited;
    start_job();
    stretch_cycles.delete();
    waited = 0;
    foreach (stretch_marks[i]) begin
      while (out_position < stretch_marks[i] && !out_done) begin
        wait_half(1);
        waited++;
        if (waited > 400000) begin
          fail($sformatf("output held at %0d before %0d", out_position, stretch_marks[i]));
        end
      end
      stretch_cycles.push_back(eng_cycle);
    end
    finish_job();
  endtask

  // a source address at least distance bytes back that starts at this bank and lane
  function automatic int bank_source(int distance, int bank, int lane);
    int source;
    source = produced() - distance;
    return source - ((source - (4 * bank + lane)) & 31);
  endfunction

  task automatic add_bank_match(int literal_count, int length, int source);
    add_sequence(literal_count, length, produced() + literal_count - source);
  endtask

  // a literal-free bypass match that moves the pairing of the tokens after it by one
  task automatic maybe_shift(bit shift);
    if (shift) begin
      add_sequence(0, 8, bench_uniform(17, 64));
    end
  endtask

  // long history of random literals and long matches up to a position
  task automatic history_to(int position);
    add_sequence(2048, 4, 1);
    while (produced() < position - 400) begin
      add_sequence(8, 259, bench_uniform(300, minimum(produced() + 8, 60000)));
    end
    fill_to(position);
  endtask

  // overlapping and forwarded matches, run from test_offsets

  task automatic test_two_sequence_offsets();
    int gap;
    int first_length;
    int first_offset;
    int literal_first;
    int literal_second;
    int reach;
    int low;
    int high;
    longint cycles;

    // 16-byte matches at offsets 1 to 15 after a 16-byte literal run, at every output phase
    job_clear();
    stretch_marks.delete();
    add_sequence(64, 4, 1);
    for (int offset = 1; offset <= 15; offset++) begin
      stretch_marks.push_back((produced() + 31) & ~31);
      for (int phase = 0; phase < 32; phase++) begin
        gap = (phase - 16 - produced()) & 31;
        if (gap < 8) begin
          gap += 32;
        end
        add_sequence(gap - 8, 8, 24);
        add_sequence(16, 16, offset);
        for (int i = 0; i < 6; i++) begin
          add_sequence(0, 16, offset);
        end
      end
      stretch_marks.push_back(produced() & ~31);
    end
    add_end(5);
    run_job_timed();
    for (int offset = 1; offset <= 15; offset++) begin
      cycles = stretch_cycles[2 * offset - 1] - stretch_cycles[2 * offset - 2];
      $display("offset %0d: 224 matches of 16 bytes, %0d output bytes in %0d engine cycles",
               offset, stretch_marks[2 * offset - 1] - stretch_marks[2 * offset - 2], cycles);
    end

    // second match sourced in the first match or in either literal run of the cycle
    job_clear();
    add_sequence(400, 4, 1);
    for (int pair = 0; pair < 1600; pair++) begin
      maybe_shift(chance(50));
      literal_first = bench_uniform(0, 3);
      first_length = bench_uniform(4, 8);
      case (bench_uniform(0, 2))
        0: first_offset = bench_uniform(1, 8);
        1: first_offset = bench_uniform(9, 96);
        default: first_offset = bench_uniform(300, minimum(produced(), 5000));
      endcase
      add_sequence(literal_first, first_length, first_offset);
      literal_second = bench_uniform(0, 3);
      reach = literal_first + first_length + literal_second;
      add_sequence(literal_second, bench_uniform(4, 16), bench_uniform(1, reach));
    end
    add_end(6);
    run_job();

    // second match whose source word may still be in its write buffer
    job_clear();
    add_sequence(300, 4, 1);
    low = 5 * lzd_pkg::COPY_BYTES;
    high = BYPASS_DEPTH + 8;
    for (int offset = low; offset <= high; offset++) begin
      for (int phase = 0; phase < 16; phase++) begin
        maybe_shift(bench_uniform(0, 3) == 0);
        add_sequence(0, 4 + phase, bench_uniform(300, minimum(produced(), 3000)));
        add_sequence(bench_uniform(0, 2), bench_uniform(4, 12), offset);
      end
    end
    add_end(5);
    run_job();
  endtask

  // bank conflicts, reuse words and forced write-backs, run from test_banks

  task automatic test_two_sequence_banks();
    int start;
    int source;
    int row_first;
    int row_second;
    int length;
    int lane;
    longint cycles;

    // the review's four sequences 64 times from a checkpoint
    job_clear();
    stretch_marks.delete();
    start = 97 * 1024;
    history_to(start);
    for (int round = 0; round < 64; round++) begin
      add_sequence(6, 8, 1000);
      add_sequence(0, 16, 3086);
      add_sequence(8, 8, 200);
      add_sequence(6, 8, 5000);
    end
    stretch_marks.push_back(start + 32);
    stretch_marks.push_back(start + 64 * 60);
    add_end(5);
    run_job_timed();
    cycles = stretch_cycles[1] - stretch_cycles[0];
    $display("four sequences 64 times: %0d output bytes in %0d engine cycles, %0d per 1,000",
             64 * 60 - 32, cycles, longint'(64 * 60 - 32) * 1000 / cycles);

    // one bank read for one row, another row, then the first row again, with and without
    // forced write-backs of that bank before, and two matches on one word
    job_clear();
    add_sequence(4096, 4, 1);
    for (int bank = 0; bank < 8; bank++) begin
      for (int variant = 0; variant < 8; variant++) begin
        if (variant[0]) begin
          for (int i = 0; i < 12; i++) begin
            add_bank_match(0, 8, bank_source(bench_uniform(300, 4000), bank, 0));
          end
        end
        maybe_shift(variant[1]);
        row_first = bank_source(bench_uniform(300, 4000), bank, 0);
        row_second = bank_source(bench_uniform(300, 4000), bank, 0);
        if (variant[2]) begin
          add_bank_match(0, 8, row_first);
          add_bank_match(0, 4, row_second);
          add_bank_match(0, 4, row_second);
        end else begin
          add_bank_match(0, 8, row_second);
          add_bank_match(0, 4, row_first);
          add_bank_match(0, 4, row_second);
        end
        add_sequence(bench_uniform(1, 12), 4, 1);
      end
    end
    add_end(5);
    run_job();

    // one bank read in every cycle for many cycles: new rows, one row, and 16-byte windows
    job_clear();
    add_sequence(4096, 4, 1);
    for (int bank = 0; bank < 8; bank++) begin
      row_first = bank_source(bench_uniform(300, 4000), bank, 0);
      for (int i = 0; i < 48; i++) begin
        add_bank_match(0, 8, bank_source(bench_uniform(300, 4000), bank, bench_uniform(0, 3)));
      end
      for (int i = 0; i < 48; i++) begin
        add_bank_match(0, 8, row_first + bench_uniform(0, 3));
      end
      for (int i = 0; i < 32; i++) begin
        add_bank_match(0, 16, bank_source(bench_uniform(300, 4000), bank, bench_uniform(0, 3)));
      end
      add_sequence(bench_uniform(1, 12), 4, 1);
    end
    add_end(5);
    run_job();
    out_stall_percent = 30;
    run_job();
    out_stall_percent = 0;

    // 16-byte matches 512 + 48k bytes back from a row boundary, so banks 0 to 3 are read in
    // every cycle and take a forced write-back every other cycle
    for (int round = 0; round < 2; round++) begin
      job_clear();
      add_sequence(1024, 4, 1);
      fill_to(1024 + 32 * (round + 1));
      for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
        for (int k = 0; k < 16; k++) begin
          add_sequence(0, 16, 512 + 48 * k);
        end
      end
      add_end(5);
      run_job();
    end

    // windows of 18 to 20 bytes at every source alignment, back to back
    job_clear();
    add_sequence(4096, 4, 1);
    for (int first = 0; first < 32; first++) begin
      for (int second = 0; second < 32; second++) begin
        maybe_shift(second % 2 == 1);
        length = bench_uniform(18, 24);
        source = produced() - 300 - bench_uniform(0, 3000);
        add_bank_match(0, length, source - ((source - first) & 31));
        length = bench_uniform(18, 24);
        source = produced() - 300 - bench_uniform(0, 3000);
        add_bank_match(0, length, source - ((source - second) & 31));
      end
    end
    add_end(5);
    run_job();

    // a match at offset 65,535 and in the same cycle one at offsets 1 to 15, at every
    // output phase of the join
    job_clear();
    history_to(65600);
    for (int offset = 1; offset <= 15; offset++) begin
      for (int phase = 0; phase < 32; phase++) begin
        length = 16 + ((phase - produced() - 16) & 31);
        add_sequence(0, length, 65535);
        add_sequence(0, 16, offset);
        lane = bench_uniform(0, 2);
        if (lane != 0) begin
          add_sequence(lane, 4, 1);
        end
      end
    end
    add_end(5);
    run_job();
  endtask

  // parity errors while the token slots are full, run from test_parity

  // literal-free 8-byte matches at offset 300 between 6-literal ones, up to a position
  task automatic slot_fill_to(int position);
    while (position - produced() > 40) begin
      add_sequence(0, 8, 300);
      add_sequence(6, 8, 300);
    end
    add_sequence(0, position - produced(), 300);
  endtask

  task automatic test_two_sequence_parity();
    int first_bank;
    int second_bank;
    int first_delay;
    int second_lead;

    // one bad read just after the checkpoint at 2,048, one just before the one at 3,072
    for (int round = 0; round < 6; round++) begin
      first_bank = round % 4;
      second_bank = first_bank + 4;
      first_delay = 16 * round;
      second_lead = 16 + 16 * (round % 3);
      job_clear();
      add_sequence(64, 4, 1);
      add_sequence(0, 259, 64);
      add_sequence(0, 16, 64);
      slot_fill_to(2048 + first_delay);
      add_bank_match(0, 8, 4 * first_bank);
      slot_fill_to(3072 - second_lead);
      add_bank_match(0, 8, 4 * second_bank);
      slot_fill_to(produced() + 600);
      add_end(5);
      out_stall_percent = 50;
      out_hold_drop = 1'b1;
      start_job(CODE_NONE, -1, 1'b1);
      fork
        rearm_on_drops(second_bank, round % 4, 1);
      join_none
      arm_and_go(first_bank, 3 - round % 4);
      finish_job(CODE_NONE, 2);
      out_stall_percent = 0;
    end
  endtask
