  // ERR_INJECT cases of the fix's review: resets and re-arms around a use

  // the base bench has no SCRUB_FIRST name, which comes with the first ECO's bench patch
  localparam logic [11:0] FIRST_BAD_ROW = 12'h030;

  string review_misses = "";
  int review_write_lead = 0;
  int review_read_lead = 0;

  task automatic review_miss(string message);
    $display("review miss: %s (engine cycle %0d)", message, eng_cycle);
    review_misses = {review_misses, (review_misses == "") ? "" : "; ", message};
  endtask

  // edge placement

  task automatic review_measure_leads();
    longint call_edge;
    logic [31:0] value;
    csr_stall_percent = 0;
    csr_skew = 0;
    wait_half(1);
    call_edge = eng_cycle;
    csr_write(IRQ_STATUS, 32'h0);
    review_write_lead = int'(write_edge - call_edge);
    wait_half(1);
    call_edge = eng_cycle;
    csr_read(VERSION, value);
    review_read_lead = int'(read_edge - call_edge);
  endtask

  task automatic review_read_on_edge(logic [11:0] address, longint at_edge, output logic [31:0] value);
    while (eng_cycle + review_read_lead < at_edge) begin
      wait_half(1);
    end
    csr_read(address, value);
    if (read_edge != at_edge) begin
      fail($sformatf("read of %h taken on engine edge %0d, placed for %0d", address, read_edge, at_edge));
    end
  endtask

  // The register server needs ten engine edges from a request to its handshake, so a write
  // six edges after the last one is presented on the port here, with the server idle. The
  // master drops its valids at every clk_half drive point while the rst_half_n pin is low,
  // so they are driven again up to the handshake of a write that meets a falling pin.
  task automatic review_write_on_port(logic [11:0] address, logic [31:0] data, longint at_edge);
    while (eng_cycle < at_edge - 6) begin
      @(half_tick);
    end
    if (eng_cycle != at_edge - 6 || csr_awvalid || csr_wvalid || csr_commands.size() > 0) begin
      fail($sformatf("write to %h for engine edge %0d cannot be presented at edge %0d", address,
                     at_edge, eng_cycle));
    end
    while (eng_cycle < at_edge) begin
      csr_awaddr = address;
      csr_wdata = data;
      csr_wstrb = 4'hF;
      csr_awvalid = 1'b1;
      csr_wvalid = 1'b1;
      @(half_tick);
    end
    if (write_edge != at_edge) begin
      fail($sformatf("write to %h taken on engine edge %0d, placed for %0d", address, write_edge, at_edge));
    end
  endtask

  // rst_half_n pin low from 300 ps after the given edge
  task automatic review_half_reset(longint at_edge, int cycles);
    while (eng_cycle < at_edge) begin
      @(eng_tick);
    end
    if (eng_cycle != at_edge) begin
      fail($sformatf("rst_half_n for engine edge %0d is due after edge %0d", at_edge, eng_cycle));
    end
    #0.2;
    rst_half_n = 1'b0;
    wait_eng(cycles);
    #0.2;
    rst_half_n = 1'b1;
  endtask

  // counting

  task automatic review_counted_pass(output logic [31:0] errors, output logic [31:0] first);
    csr_write(SCRUB_ERRORS, 32'h0);
    csr_write(CTRL, 32'h2);
    wait_scrub_idle();
    csr_read(SCRUB_ERRORS, errors);
    csr_read(FIRST_BAD_ROW, first);
  endtask

  function automatic logic [31:0] review_bad_row(int row, logic [7:0] banks);
    return {1'b1, 7'd0, banks, 5'd0, 11'(row)};
  endfunction

  task automatic review_expect_inject(logic [31:0] value, string what);
    logic [31:0] seen;
    csr_read(ERR_INJECT, seen);
    if ((seen & 32'h137) != value) begin
      review_miss($sformatf("%s: ERR_INJECT %h, expected %h", what, seen, value));
    end
  endtask

  // rst_half_n alone at the report of a scrubber use

  // Bank 3 armed at edge E in the middle of a pass is used by the next row written (W = E + 2
  // or E + 3) and reported at W + 2. The first register-block edge in reset (R) is taken from
  // csr_irq, which SCRUB_DONE holds high until the reset. Each trial may leave the same bank 3
  // word marked or none, and must leave it marked once R falls after the report (E + 6).
  task automatic half_reset_at_scrubber_use();
    int shifts [7] = '{-4, -3, -2, -1, 0, 1, -3};
    int lengths [7] = '{16, 16, 16, 16, 16, 16, 48};
    bit placed [int];
    int marked_row;
    longint scrub_edge;
    longint arm_edge;
    longint reset_edge;
    logic [31:0] errors;
    logic [31:0] first;
    string what;

    marked_row = -1;
    foreach (shifts[trial]) begin
      csr_write(IRQ_ENABLE, 32'h4);
      wait_half(2);
      if (!csr_irq) begin
        fail("csr_irq low before a rst_half_n trial, so the reset edge cannot be seen");
      end
      csr_write(CTRL, 32'h2);
      scrub_edge = write_edge;
      arm_edge = scrub_edge + 400;
      reset_edge = -1;
      fork
        review_write_on_port(ERR_INJECT, inject_value(3, 1), arm_edge);
        review_half_reset(arm_edge + shifts[trial], lengths[trial]);
        while (reset_edge < 0 && eng_cycle < arm_edge + 40) begin
          @(half_tick);
          if (!csr_irq) begin
            reset_edge = eng_cycle;
          end
        end
      join
      what = $sformatf("rst_half_n of %0d cycles from edge E %s %0d, registers in reset from E + %0d",
                       lengths[trial], (shifts[trial] < 0) ? "-" : "+",
                       (shifts[trial] < 0) ? -shifts[trial] : shifts[trial], reset_edge - arm_edge);
      if (reset_edge < 0) begin
        fail($sformatf("%s: csr_irq never fell", what));
      end
      placed[int'(reset_edge - arm_edge)] = 1'b1;
      review_expect_inject(32'h0, what);

      // the pass goes on through the reset to its last row
      while (eng_cycle < scrub_edge + 4 + 2 * (2047 + 4) + 40) begin
        wait_half(1);
      end
      review_counted_pass(errors, first);
      $display("%s: %0d marked words, SCRUB_FIRST %h", what, errors, first);
      if (errors > 1 || (errors == 0 && reset_edge >= arm_edge + 6)) begin
        review_miss($sformatf("%s: %0d words marked for one injection, SCRUB_FIRST %h", what, errors, first));
      end else if (errors == 1) begin
        if ((first & 32'hFFFF0000) != review_bad_row(0, 8'h08) ||
            (marked_row >= 0 && int'(first[10:0]) != marked_row)) begin
          review_miss($sformatf("%s: the marked word is at SCRUB_FIRST %h, not at bank 3%s", what, first,
                                (marked_row >= 0) ? $sformatf(" row %0d", marked_row) : ""));
        end
        marked_row = int'(first[10:0]);
      end
    end
    csr_write(IRQ_ENABLE, 32'h0);
    if (!placed.exists(2) || !placed.exists(4) || !placed.exists(6)) begin
      fail("the rst_half_n trials did not put the first register-block edge at E + 2, E + 4 and E + 6");
    end
  endtask

  // rst_half_n alone at the report of a refetch row use

  // start_job without its IRQ_STATUS clear, so SCRUB_DONE keeps csr_irq high
  task automatic review_start_keeping_interrupts();
    job_expected = expected;
    job_sequence_end = sequence_end;
    job_sequence_tokens = sequence_tokens;
    expected_code = CODE_RESET_ABORT;
    good_length = expected.size();
    exact_job = 1'b0;
    wait_half(1);
    consumer_clear();
    input_hold = 1'b1;
    load_input();
    csr_write(STATUS, 32'h6);
    job_out_base = 64'h10000;
    csr_write(OUT_BASE_LO, 32'h10000);
    csr_write(OUT_BASE_HI, 32'h0);
    job_active = 1'b1;
    csr_write(CTRL, 32'h1);
  endtask

  // A match at 1,100 reads the marked row 0 word of bank 2, and the replay reloads rows 0 to
  // 31 below the checkpoint at 1,024. Bank 5 is armed while the drop beat is held, so refetch
  // row 0 uses it. The drop beat goes at a clk_qtr edge D and the refetch slave answers at
  // once, which fixes the reload's edges after D.
  task automatic refetch_reset_trial(int shift, output logic [31:0] errors, output logic [31:0] first,
                                     output longint first_beat, output longint reset_edge);
    longint drop_edge;
    string what;

    job_clear();
    add_sequence(64, 4, 1);
    read_bad_word(2, 1100, 8, 0);
    fill_to(produced() + 300);
    add_end(5);
    refetch_rvalid_percent = 100;
    refetch_arready_percent = 100;
    csr_write(IRQ_ENABLE, 32'h4);
    review_start_keeping_interrupts();
    csr_write(ERR_INJECT, inject_value(2, 1));
    out_hold_drop = 1'b1;
    input_hold = 1'b0;
    while (!out_drop_presented) begin
      wait_half(1);
    end
    csr_write(ERR_INJECT, inject_value(5, 2));
    if (!csr_irq) begin
      fail("csr_irq low before a rst_half_n trial, so the reset edge cannot be seen");
    end
    while (!is_qtr(eng_cycle)) begin
      wait_half(1);
    end
    drop_edge = eng_cycle;
    out_hold_drop = 1'b0;
    first_beat = -1;
    reset_edge = -1;
    fork
      review_half_reset(drop_edge + shift, 16);
      begin
        while (refetch_beats == 0) begin
          @(eng_tick);
        end
        first_beat = eng_cycle;
      end
      while (reset_edge < 0) begin
        @(half_tick);
        if (!csr_irq) begin
          reset_edge = eng_cycle;
        end
      end
    join
    what = $sformatf("rst_half_n of 16 cycles from edge D + %0d, registers in reset from %0d engine edges after the first refetch beat",
                     shift, reset_edge - first_beat);
    review_expect_inject(32'h0, what);

    // the aborted job drains its burst, and a pass counts what is left
    while (bursts.size() > 0) begin
      wait_half(1);
    end
    wait_half(8);
    wait_scrub_idle();
    csr_write(CTRL, 32'h2);
    wait_scrub_idle();
    csr_read(SCRUB_ERRORS, errors);
    csr_read(FIRST_BAD_ROW, first);
    $display("%s: %0d marked words, SCRUB_FIRST %h", what, errors, first);
    refetch_rvalid_percent = 70;
    refetch_arready_percent = 70;
    csr_write(IRQ_ENABLE, 32'h0);
  endtask

  // Only row 0 of bank 2 (the job's write) and of bank 5 (refetch row 0) may be marked. The
  // trials must see the bank 5 injection both used and dropped by the reset.
  task automatic half_reset_at_refetch_use();
    logic [31:0] errors;
    logic [31:0] first;
    longint first_beat;
    longint reset_edge;
    bit used;
    bit dropped;

    used = 1'b0;
    dropped = 1'b0;
    csr_write(CTRL, 32'h2);
    wait_scrub_idle();
    for (int shift = 18; shift <= 28; shift += 2) begin
      refetch_reset_trial(shift, errors, first, first_beat, reset_edge);
      if ((errors != 0 && (first[10:0] != 11'd0 || !first[31])) || (first[23:16] & 8'hDB) != 8'h0 ||
          errors != 32'(ones({24'h0, first[23:16]}))) begin
        review_miss($sformatf("rst_half_n from %0d engine edges after the first refetch beat: %0d words marked, SCRUB_FIRST %h, where only row 0 of banks 2 and 5 may be",
                              reset_edge - first_beat, errors, first));
      end
      used |= first[21];
      dropped |= !first[21];
    end
    if (!used || !dropped) begin
      fail("the rst_half_n trials at the refetch use did not cross the use of the bank 5 injection");
    end
  endtask

  // a second arm on the edge of a scrubber use

  // Bank 3 armed while idle is used by row 0 of the next pass. With CTRL.SCRUB taken at S,
  // row 0 is read from S + 4 and written from S + 5 on, and ARM 0 written at E = S + 6 still
  // leaves it marked, so W lies within E - 1 .. E + 1. The pass writes row r of every bank at
  // W + 2r, so bank 6 armed at E must skip row 1 and mark row 2 (W + 4). A clear on the edge
  // at which the next pass takes row 1 (S + 12) drops row 0, and SCRUB_FIRST shows row 2.
  task automatic rearm_at_scrubber_use();
    longint scrub_edge;
    logic [31:0] errors;
    logic [31:0] first;

    csr_write(SCRUB_ERRORS, 32'h0);
    csr_write(ERR_INJECT, inject_value(3, 1));
    wait_half(1);
    scrub_edge = eng_cycle + 8;
    review_write_on_port(CTRL, 32'h2, scrub_edge);
    review_write_on_port(ERR_INJECT, 32'h013, scrub_edge + 6);
    wait_scrub_idle();
    review_expect_inject(32'h013, "ARM 0 written on the edge of a scrubber use");

    csr_write(SCRUB_ERRORS, 32'h0);
    csr_write(ERR_INJECT, inject_value(3, 1));
    wait_half(1);
    scrub_edge = eng_cycle + 8;
    review_write_on_port(CTRL, 32'h2, scrub_edge);
    review_write_on_port(ERR_INJECT, inject_value(6, 2), scrub_edge + 6);
    wait_scrub_idle();
    csr_read(SCRUB_ERRORS, errors);
    csr_read(FIRST_BAD_ROW, first);
    $display("ARM 0 on the edge of a scrubber use: %0d marked words, SCRUB_FIRST %h", errors, first);
    if (errors != 1 || first != review_bad_row(0, 8'h08)) begin
      review_miss($sformatf("ARM 0 written on the edge of the row 0 use: %0d words, SCRUB_FIRST %h, expected bank 3 row 0 alone",
                            errors, first));
    end
    review_expect_inject(32'h026, "second arm on the edge of a scrubber use, after the pass");

    csr_write(SCRUB_ERRORS, 32'h0);
    csr_write(ERR_INJECT, inject_value(3, 1));
    wait_half(1);
    scrub_edge = eng_cycle + 8;
    review_write_on_port(CTRL, 32'h2, scrub_edge);
    review_write_on_port(ERR_INJECT, inject_value(6, 2), scrub_edge + 6);
    review_write_on_port(SCRUB_ERRORS, 32'h0, scrub_edge + 12);
    wait_scrub_idle();
    csr_read(SCRUB_ERRORS, errors);
    csr_read(FIRST_BAD_ROW, first);
    $display("second arm on the edge of a scrubber use, rows from 1 on: %0d marked words, SCRUB_FIRST %h", errors, first);
    if (errors != 1 || first != review_bad_row(2, 8'h40)) begin
      review_miss($sformatf("second arm on the edge of the row 0 use: rows from 1 on hold %0d words, SCRUB_FIRST %h, expected bank 6 row 2 alone",
                            errors, first));
    end

    review_counted_pass(errors, first);
    $display("second arm on the edge of a scrubber use, all rows: %0d marked words, SCRUB_FIRST %h", errors, first);
    if (errors != 2 || first != review_bad_row(0, 8'h08)) begin
      review_miss($sformatf("second arm on the edge of the row 0 use: %0d words, SCRUB_FIRST %h, expected bank 3 row 0 and one more word",
                            errors, first));
    end
  endtask

  // a second arm at a copy use on an odd engine edge

  // Every job here starts with the same 600 bytes, so its copy writes fall at fixed distances
  // from the release of its input. The job's own pass counts the marked words.
  task automatic release_trial(int length, logic [31:0] armed, int distance, logic [31:0] value,
                               output logic [31:0] errors, output logic [31:0] first,
                               output logic [31:0] after, input int read_distance = -1);
    longint write_at;
    longint release_at;
    logic [31:0] read_value;

    job_clear();
    add_sequence(64, 4, 1);
    while (produced() + 40 < 600) begin
      add_sequence(4, 28, 20);
    end
    fill_to(length - 5);
    add_end(5);
    csr_write(SCRUB_ERRORS, 32'h0);
    start_job(CODE_NONE, -1, 1'b1);
    csr_write(ERR_INJECT, armed);
    write_at = eng_cycle + review_write_lead + 40;
    release_at = write_at - ((distance >= 0) ? distance : 20);
    fork
      begin
        while (eng_cycle < release_at) begin
          wait_half(1);
        end
        input_hold = 1'b0;
      end
    join_none
    if (read_distance >= 0) begin
      review_read_on_edge(ERR_INJECT, release_at + read_distance, read_value);
    end else begin
      write_on_edge(ERR_INJECT, value, write_at, review_write_lead);
    end
    finish_job();
    wait_scrub_idle();
    csr_read(SCRUB_ERRORS, errors);
    csr_read(FIRST_BAD_ROW, first);
    csr_read(ERR_INJECT, after);
    if (read_distance >= 0) begin
      after = read_value;
    end
  endtask

  // Bank 4 armed before the release is used by the job's first bank 4 word, row 0. ARM 0
  // written at a growing distance finds the first E whose E + 1 reaches that use, and the
  // second arm goes two edges later, so the use falls at E - 2 or E - 1. In this job it falls
  // at E - 1, between clk_half edges. The second injection must mark the bank 2 word that
  // bank 2 armed alone at E and at E + 2 both mark. SCRUB_FIRST shows it only once row 0 of
  // bank 4 is written again, by a job of 65,560 bytes.
  task automatic rearm_at_copy_use();
    logic [31:0] errors;
    logic [31:0] first;
    logic [31:0] after;
    int distance;
    int rows [2];

    distance = 20;
    forever begin
      release_trial(600, inject_value(4, 1), distance, 32'h014, errors, first, after);
      $display("ARM 0 written %0d engine edges after the release: %0d marked words, SCRUB_FIRST %h",
               distance, errors, first);
      if (errors != 0 && distance == 20) begin
        fail("ARM 0 written 20 engine edges after the release still meets the first bank 4 word");
      end
      if (errors != 0) begin
        break;
      end
      if (distance >= 40) begin
        fail("ARM 0 written up to 40 engine edges after the release never meets the first bank 4 word");
      end
      distance += 2;
    end
    if (errors != 1 || first != review_bad_row(0, 8'h10)) begin
      review_miss($sformatf("ARM 0 at the first bank 4 use: %0d words, SCRUB_FIRST %h, expected bank 4 row 0 alone",
                            errors, first));
    end

    // ARM read with csr_rvalid at E + 2 and E + 4 of that first E
    for (int i = 1; i <= 2; i++) begin
      release_trial(600, inject_value(4, 1), -1, 32'h0, errors, first, after, distance + 2 * i);
      $display("ERR_INJECT read %0d engine edges after the release: %h", distance + 2 * i, after);
      if (after[8] != (i == 1)) begin
        review_miss($sformatf("ERR_INJECT read on edge E + %0d of the first E whose E + 1 reaches the bank 4 use: ARM %0d",
                              2 * i, after[8]));
      end
    end
    distance += 2;

    for (int i = 0; i < 2; i++) begin
      release_trial(600, 32'h0, distance + 2 * i, inject_value(2, 2), errors, first, after);
      rows[i] = int'(first[10:0]);
      if (errors != 1 || (first & 32'hFFFF0000) != review_bad_row(0, 8'h04)) begin
        fail($sformatf("bank 2 armed alone %0d engine edges after the release: %0d words, SCRUB_FIRST %h",
                       distance + 2 * i, errors, first));
      end
    end
    if (rows[0] != rows[1]) begin
      fail($sformatf("bank 2 armed alone %0d and %0d engine edges after the release marks rows %0d and %0d",
                     distance, distance + 2, rows[0], rows[1]));
    end

    release_trial(600, inject_value(4, 1), distance, inject_value(2, 2), errors, first, after);
    $display("second arm one edge after an odd-edge copy use: %0d marked words, SCRUB_FIRST %h, ERR_INJECT %h",
             errors, first, after);
    if (errors != 2 || first != review_bad_row(0, 8'h10) || (after & 32'h137) != 32'h022) begin
      review_miss($sformatf("second arm one edge after the bank 4 use: %0d words, SCRUB_FIRST %h, ERR_INJECT %h, expected bank 4 row 0, one bank 2 word and ARM 0",
                            errors, first, after));
    end

    release_trial(65560, inject_value(4, 1), distance, inject_value(2, 2), errors, first, after);
    $display("second arm one edge after an odd-edge copy use, row 0 written again: %0d marked words, SCRUB_FIRST %h",
             errors, first);
    if (errors != 1 || first != review_bad_row(rows[0], 8'h04)) begin
      review_miss($sformatf("second arm one edge after the bank 4 use, row 0 written again: %0d words, SCRUB_FIRST %h, expected bank 2 row %0d alone",
                            errors, first, rows[0]));
    end
  endtask

  // an injection armed while idle and through a job that writes no word of its bank

  // 28 output bytes fill row 0 of banks 0 to 6, so bank 7 stays armed until the job's own
  // pass writes its row 0
  task automatic armed_through_idle_and_job();
    logic [31:0] errors;
    logic [31:0] first;

    csr_write(SCRUB_ERRORS, 32'h0);
    csr_write(ERR_INJECT, inject_value(7, 3));
    wait_eng(5000);
    review_expect_inject(inject_value(7, 3), "after 5,000 idle engine cycles");

    job_clear();
    add_end(28);
    out_hold_last = 1'b1;
    start_job();
    while (!out_last_presented) begin
      wait_half(1);
    end
    review_expect_inject(inject_value(7, 3), "with the last beat of a job that writes no bank 7 word held");
    out_hold_last = 1'b0;
    finish_job();
    wait_scrub_idle();
    review_expect_inject(32'h037, "after the pass of a job that wrote no bank 7 word");
    review_counted_pass(errors, first);
    if (errors != 1 || first != review_bad_row(0, 8'h80)) begin
      review_miss($sformatf("injection armed through a job that wrote no bank 7 word: %0d words, SCRUB_FIRST %h, expected bank 7 row 0",
                            errors, first));
    end
  endtask

  task automatic inject_review_cases();
    int saved_stall;
    int saved_skew;

    saved_stall = csr_stall_percent;
    saved_skew = csr_skew;
    if (watchdog_cycles < eng_cycle + 250000) begin
      watchdog_cycles = eng_cycle + 250000;
    end
    wait_scrub_idle();
    review_measure_leads();

    // disarmed and scrubbed, so earlier cases leave no marked word behind
    csr_write(ERR_INJECT, 32'h0);
    csr_write(CTRL, 32'h2);
    wait_scrub_idle();
    csr_write(SCRUB_ERRORS, 32'h0);

    half_reset_at_scrubber_use();
    half_reset_at_refetch_use();
    rearm_at_scrubber_use();
    rearm_at_copy_use();
    armed_through_idle_and_job();

    csr_write(IRQ_STATUS, 32'h7);
    if (review_misses != "") begin
      fail(review_misses);
    end
    csr_stall_percent = saved_stall;
    csr_skew = saved_skew;
  endtask
