  // outcomes of scan capture, aborted refetch drains and orphaned scrub requests

  int outcome_lead = 0;
  string outcome_misses = "";

  task automatic outcome_miss(string message);
    $display("outcome miss: %s (engine cycle %0d)", message, eng_cycle);
    outcome_misses = {outcome_misses, (outcome_misses == "") ? "" : "; ", message};
  endtask

  function automatic string edge_list(longint edges[$]);
    string text;
    text = "";
    foreach (edges[i]) begin
      text = {text, (i == 0) ? "" : ", ", $sformatf("%0d", edges[i])};
    end
    return (text == "") ? "no edge" : text;
  endfunction

  // engine edges from a clk_half edge to the handshake of an unstalled write queued there
  task automatic outcome_measure_lead();
    longint call_edge;
    csr_stall_percent = 0;
    csr_skew = 0;
    wait_half(1);
    call_edge = eng_cycle;
    csr_write(IRQ_STATUS, 32'h7);
    outcome_lead = int'(write_edge - call_edge);
  endtask

  // CTRL.START after a lone rst_eng_n release

  // The pin rises 13 ps after the drive point of edge release_edge, and START is taken on
  // the first clk_half edge from which the engine domain is out of reset by the next edge,
  // or on the clk_half edge before that one. The reset also ends the scrubber pass of the
  // job before, so the case need not wait for it.
  task automatic start_after_engine_release(bit release_on_half, bit early);
    int saved_stall;
    int saved_skew;
    int code;
    int settle;
    longint release_edge;
    longint start_edge;
    logic [63:0] base;

    saved_stall = csr_stall_percent;
    saved_skew = csr_skew;
    outcome_measure_lead();

    job_clear();
    generator_seed(bench_random());
    add_random_sequences(bench_uniform(300, 900));
    code = early ? CODE_RESET_ABORT : CODE_NONE;
    job_expected = expected;
    job_sequence_end = sequence_end;
    job_sequence_tokens = sequence_tokens;
    expected_code = code;
    good_length = expected.size();
    exact_job = !early;
    consumer_clear();
    input_hold = 1'b1;
    load_input();
    csr_write(STATUS, 32'h6);
    csr_write(IRQ_STATUS, 32'h7);
    base = {24'h0, 8'(bench_random()), bench_random()};
    base[4:0] = 5'd0;
    job_out_base = base;
    csr_write(OUT_BASE_LO, base[31:0]);
    csr_write(OUT_BASE_HI, base[63:32]);

    // edges from the pin to the engine domain: two retiming stages in scan capture, two
    // more synchronizer stages in mode func
    settle = scan_root ? 1 : 3;
    wait_half(1);
    release_edge = eng_cycle + 40 + (release_on_half ? 0 : 1);
    start_edge = release_edge + settle;
    if (!is_half(start_edge)) begin
      start_edge++;
    end
    if (early) begin
      start_edge -= 2;
    end
    #0.013;
    rst_eng_n = 1'b0;

    job_active = 1'b1;
    fork
      begin
        while (eng_cycle < release_edge) begin
          @(eng_tick);
        end
        #0.013;
        rst_eng_n = 1'b1;
      end
      write_on_edge(CTRL, 32'h1, start_edge, outcome_lead);
    join
    input_hold = 1'b0;
    $display("rst_eng_n released after engine edge %0d, CTRL.START taken on edge %0d (%0s), expecting code %0d",
             release_edge, start_edge, scan_root ? "scan_clk at the root" : "mode func", code);
    finish_job(code, early ? -1 : 0);
    if (early && !out_error_end) begin
      fail("no drop beat with m_out_tlast after a START that rst_eng_n aborted");
    end

    csr_stall_percent = saved_stall;
    csr_skew = saved_skew;
  endtask

  task automatic engine_release_cases();
    for (int variant = 0; variant < 4; variant++) begin
      start_after_engine_release(variant[0], variant[1]);
    end
    small_job();
  endtask

  // aborted window reloads

  localparam int DRAIN_HALF = 0;
  localparam int DRAIN_ENG = 1;
  localparam int DRAIN_FORMAT = 2;

  // A replay from 8,192 reloads 256 beats in two bursts. The job is aborted early in the
  // reload and an injection is armed while the drain still runs, with the consumer holding
  // the end beat so that no scrubber pass can follow the job. No source may write a bank
  // word until the injection is disarmed, so ARM must still read 1 after the drain.
  task automatic drain_after_abort(int cause);
    input_beat_t rest[$];
    int code;
    int good;
    int tail_beat;
    int beats_armed;
    int waited;
    string what;

    case (cause)
      DRAIN_HALF: what = "rst_half_n alone";
      DRAIN_ENG: what = "rst_eng_n alone";
      default: what = "a format error";
    endcase
    code = (cause == DRAIN_FORMAT) ? CODE_FORMAT : CODE_RESET_ABORT;

    job_clear();
    generator_seed(bench_random());
    add_sequence(64, 4, 1);
    read_bad_word(1, 9000, 8, 0);
    good = -1;
    tail_beat = 0;
    if (cause == DRAIN_FORMAT) begin
      fill_to(produced() + 200);
      good = produced();
      tail_beat = block.size() / 16;
      block.push_back(8'h13);
      block.push_back(8'h41);
      block.push_back(8'h00);
      block.push_back(8'h00);
      for (int i = 0; i < 40; i++) begin
        block.push_back(8'(bench_random()));
      end
    end else begin
      fill_to(produced() + 3000);
      add_end(5);
    end
    refetch_rvalid_percent = 40;
    start_job(code, good, 1'b1);
    if (cause == DRAIN_FORMAT) begin
      while (input_queue.size() > tail_beat) begin
        rest.push_front(input_queue.pop_back());
      end
    end
    csr_write(ERR_INJECT, inject_value(1, 0));
    input_hold = 1'b0;

    waited = 0;
    while (refetch_beats < 24) begin
      wait_half(1);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("no window reload for the drain after %s", what));
      end
    end
    out_stall_percent = 100;
    case (cause)
      DRAIN_HALF: begin
        reset_pulse(3'b010, 20);
        wait_half(6);
      end
      DRAIN_ENG: begin
        reset_pulse(3'b001, 20);
        wait_half(6);
      end
      default: begin
        foreach (rest[i]) begin
          input_queue.push_back(rest[i]);
        end
        waited = 0;
        while (!(m_out_tvalid && m_out_tlast && m_out_tuser[1])) begin
          wait_half(1);
          waited++;
          if (waited > 2000) begin
            fail("no end beat after a format error during the window reload");
          end
        end
      end
    endcase
    if (bursts.size() == 0) begin
      fail($sformatf("the window reload had ended when %s aborted it", what));
    end

    csr_write(ERR_INJECT, inject_value(6, 2));
    beats_armed = refetch_beats;
    waited = 0;
    while (bursts.size() > 0) begin
      wait_half(1);
      waited++;
      if (waited > 8000) begin
        fail($sformatf("the drain after %s does not end", what));
      end
    end
    wait_half(8);
    if (refetch_beats - beats_armed < 8) begin
      fail($sformatf("only %0d beats of the drain after %s came after the injection was armed",
                     refetch_beats - beats_armed, what));
    end
    $display("drain after %s: %0d of %0d reload beats after the injection was armed", what,
             refetch_beats - beats_armed, refetch_beats);
    csr_expect(ERR_INJECT, inject_value(6, 2), 32'h137,
               $sformatf("ERR_INJECT after the drain of a reload aborted by %s", what));
    csr_write(ERR_INJECT, 32'h0);

    out_stall_percent = 0;
    if (cause == DRAIN_HALF) begin
      job_active = 1'b0;
    end else begin
      finish_job(code, 1);
      if (!out_error_end) begin
        fail($sformatf("no drop beat with m_out_tlast after %s during the window reload", what));
      end
    end
    refetch_rvalid_percent = 70;
  endtask

  // CTRL.SCRUB around the end of a pass left running by rst_half_n

  // back is the distance in clk_half edges from the write to the end of the orphaned pass,
  // which would set SCRUB_DONE had the register block not been reset. The request is served
  // by that pass from three edges before its end, and by a new pass of its own after that.
  task automatic scrub_after_half_reset(int back, longint length);
    longint origin;
    longint orphan_end;
    longint scrub_edge;
    longint stop;
    longint rises[$];
    bit served;
    logic [31:0] status;
    logic [31:0] interrupts;
    string what;

    served = back >= 3;
    what = $sformatf("CTRL.SCRUB %0d clk_half edges before the end of a pass left by rst_half_n", back);
    csr_write(IRQ_STATUS, 32'h7);
    csr_write(CTRL, 32'h2);
    origin = write_edge;
    orphan_end = origin + length;
    wait_half(100);
    reset_pulse(3'b010, 20);
    wait_half(6);
    csr_write(IRQ_ENABLE, 32'h4);
    csr_expect(STATUS, 32'h0, 32'h101, "STATUS after rst_half_n alone during a pass");
    csr_expect(IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS after rst_half_n alone during a pass");

    scrub_edge = orphan_end - 2 * back;
    stop = (served ? orphan_end : scrub_edge + length) + 40;
    fork
      begin
        bit last;
        last = csr_irq;
        while (eng_cycle < stop) begin
          @(half_tick);
          if (csr_irq && !last) begin
            rises.push_back(eng_cycle);
          end
          last = csr_irq;
        end
      end
      begin
        write_on_edge(CTRL, 32'h2, scrub_edge, outcome_lead);
        if (back >= 8) begin
          csr_read(STATUS, status);
          if (!status[8]) begin
            outcome_miss($sformatf("%s: STATUS %h, SCRUBBING clear after the request", what, status));
          end
        end
        while (eng_cycle < orphan_end + 40) begin
          wait_half(1);
        end
        if (!served) begin
          csr_read(STATUS, status);
          csr_read(IRQ_STATUS, interrupts);
          if (!status[8]) begin
            outcome_miss($sformatf("%s: STATUS %h, SCRUBBING clear while its new pass runs", what, status));
          end
          // cleared so that a later SCRUB_DONE shows on csr_irq again
          if (interrupts[2]) begin
            csr_write(IRQ_STATUS, 32'h4);
          end
        end
      end
    join

    if (served) begin
      if (rises.size() != 1 || rises[0] != orphan_end) begin
        outcome_miss($sformatf("%s: SCRUB_DONE set on %s, expected only on edge %0d where that pass ends",
                               what, edge_list(rises), orphan_end));
      end
      expect_no_pass(what);
    end else begin
      if (rises.size() != 1 || rises[0] != scrub_edge + length) begin
        outcome_miss($sformatf("%s: SCRUB_DONE set on %s, expected only on edge %0d where the new pass ends (the pass left by the reset ends on %0d)",
                               what, edge_list(rises), scrub_edge + length, orphan_end));
      end
      csr_read(STATUS, status);
      if (status[8] || status[0]) begin
        outcome_miss($sformatf("%s: STATUS %h after the new pass", what, status));
      end
      csr_write(IRQ_STATUS, 32'h7);
    end
    csr_write(IRQ_ENABLE, 32'h0);
  endtask

  localparam int SCRUB_BACKS [5] = '{40, 3, 2, 1, 0};

  task automatic orphan_scrub_cases();
    int saved_stall;
    int saved_skew;
    longint scrub_edge;
    longint length;

    saved_stall = csr_stall_percent;
    saved_skew = csr_skew;
    if (watchdog_cycles < eng_cycle + 70000) begin
      watchdog_cycles = eng_cycle + 70000;
    end
    wait_scrub_idle();
    outcome_measure_lead();

    // edges from CTRL.SCRUB to SCRUB_DONE of an undisturbed pass
    csr_write(IRQ_STATUS, 32'h7);
    csr_write(IRQ_ENABLE, 32'h4);
    csr_write(CTRL, 32'h2);
    scrub_edge = write_edge;
    watch_pass_end(3000);
    wait_pass_end("the pass before the rst_half_n cases");
    length = pass_end_edge - scrub_edge;
    $display("SCRUB_DONE %0d engine edges after CTRL.SCRUB", length);
    if (length != 2 * (2 + 2050)) begin
      outcome_miss($sformatf("pass ended %0d engine edges after CTRL.SCRUB, not at P + 2,050", length));
    end
    csr_write(IRQ_ENABLE, 32'h0);

    foreach (SCRUB_BACKS[i]) begin
      scrub_after_half_reset(SCRUB_BACKS[i], length);
    end
    if (outcome_misses != "") begin
      fail(outcome_misses);
    end
    csr_stall_percent = saved_stall;
    csr_skew = saved_skew;
  endtask

  task automatic outcome_csr_cases();
    orphan_scrub_cases();
  endtask

  task automatic outcome_reset_cases();
    engine_release_cases();
    drain_after_abort(DRAIN_HALF);
    drain_after_abort(DRAIN_ENG);
    drain_after_abort(DRAIN_FORMAT);
    small_job();
  endtask

  task automatic outcome_phase_cases();
    if (!scan_root) begin
      fail("the scan capture cases need scan_clk at the root");
    end
    engine_release_cases();
  endtask
