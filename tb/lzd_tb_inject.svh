  // ERR_INJECT writes ordered against the injection's use

  localparam logic [11:0] SCRUB_FIRST_REGISTER = 12'h030;
  localparam int ORDER_MAX_DISTANCE = 96;

  // The sweep job opens with 64 literals, so row 0 of banks 0 to 3 is written on one edge
  // and row 0 of banks 4 to 7 on the next. Bank 0 and bank 4 put the use on both phases of
  // clk_half.
  int order_bank [2] = '{0, 4};

  int order_write_lead = 0;
  int order_read_lead = 0;
  int order_gap = 0;
  bit order_first_present = 1'b0;
  int order_threshold [2][2];
  int order_saved_stall = 0;
  int order_saved_skew = 0;

  typedef struct {
    int distance;
    bit arm_before;
    bit arm_after;
    int marked;
    logic [31:0] first;
    logic [31:0] afterwards;
  } order_result_t;

  function automatic logic [31:0] order_first_value(int row, int bank);
    return {1'b1, 7'd0, 8'(1 << bank), 5'd0, 11'(row)};
  endfunction

  function automatic string order_quarter_name(bit on_quarter);
    return on_quarter ? "on a clk_qtr edge" : "between clk_qtr edges";
  endfunction

  function automatic string order_domain_name(int domain);
    case (domain)
      ENG: return "rst_eng_n";
      HALF: return "rst_half_n";
      default: return "rst_qtr_n";
    endcase
  endfunction

  // edge placement

  task automatic order_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                              longint at_edge, output logic [31:0] result);
    longint queue_at;
    longint landed;
    queue_at = at_edge - longint'(write ? order_write_lead : order_read_lead);
    if (eng_cycle > queue_at) begin
      fail($sformatf("register access to %h for engine edge %0d is due before edge %0d", address,
                     at_edge, eng_cycle));
    end
    while (eng_cycle < queue_at) begin
      wait_half(1);
    end
    csr_access(write, address, data, strobe, 1'b1, 1'b0, '0, "", result);
    landed = write ? write_edge : read_edge;
    if (landed != at_edge) begin
      fail($sformatf("register access to %h landed on engine edge %0d, placed for %0d", address,
                     landed, at_edge));
    end
  endtask

  task automatic order_read_at(logic [11:0] address, longint at_edge, output logic [31:0] value);
    order_access(1'b0, address, '0, 4'h0, at_edge, value);
  endtask

  task automatic order_write_at(logic [11:0] address, logic [31:0] data, longint at_edge,
                                logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    order_access(1'b1, address, data, strobe, at_edge, unused);
  endtask

  // first clk_half edge from the given one, on a clk_qtr edge or between two
  function automatic longint order_edge(longint from, bit on_quarter);
    longint at;
    at = from;
    while (!is_half(at) || is_qtr(at) != on_quarter) begin
      at++;
    end
    return at;
  endfunction

  // The forked process reads the edge from a module variable, not from the task's argument:
  // the simulator keeps a module whose fork takes an argument apart from the top routine,
  // where the sign-off's build no longer sets the long processes aside for a plain compile.
  longint order_release_edge = 0;

  task automatic order_release(longint release_at);
    order_release_edge = release_at;
    fork
      begin
        while (eng_cycle < order_release_edge) begin
          wait_half(1);
        end
        if (eng_cycle != order_release_edge) begin
          fail($sformatf("input released on engine edge %0d, placed for %0d", eng_cycle, order_release_edge));
        end
        input_hold = 1'b0;
      end
    join_none
  endtask

  // jobs and counts

  // 581 bytes in rows 0 to 18, with no bank read
  task automatic order_job();
    job_clear();
    add_sequence(64, 4, 1);
    while (produced() < 560) begin
      add_sequence(4, 28, 24);
    end
    add_end(5);
  endtask

  task automatic order_start(int code = CODE_NONE);
    order_job();
    start_job(code, -1, 1'b1);
    csr_write(SCRUB_ERRORS, 32'h0);
  endtask

  task automatic order_empty_job();
    job_clear();
    start_job(CODE_NONE, -1);
    finish_job(CODE_NONE, 0);
  endtask

  // The pass after a job has counted rows 0 to 18 within 48 engine edges. The count is read
  // there, and the next START ends the pass, to keep each trial short.
  task automatic order_count(output int marked, output logic [31:0] first);
    logic [31:0] value;
    wait_half(24);
    csr_read(SCRUB_ERRORS, value);
    marked = int'(value);
    first = '0;
    if (order_first_present) begin
      csr_read(SCRUB_FIRST_REGISTER, first);
    end
  endtask

  task automatic order_expect_count(int marked, int bank, string what);
    int count;
    logic [31:0] first;
    order_count(count, first);
    if (count != marked) begin
      fail($sformatf("%s: %0d bad words, expected %0d", what, count, marked));
    end
    if (order_first_present && first !== ((marked > 0) ? order_first_value(0, bank) : 32'h0)) begin
      fail($sformatf("%s: SCRUB_FIRST %h, expected row 0 of bank %0d", what, first, bank));
    end
  endtask

  // sweep

  // ARM is read at E - order_gap, ERR_INJECT is written at E = R + distance, where R is the
  // input release, and ARM is read again right after the write.
  task automatic order_trial(int target, bit on_quarter, bit arm, int distance,
                             output order_result_t result);
    longint release_at;
    longint write_at_edge;
    logic [31:0] value;
    int bank;

    bank = order_bank[target];
    order_start();
    csr_write(ERR_INJECT, inject_value(bank, 1));
    release_at = order_edge(eng_cycle + 2 + maximum(0, order_read_lead + order_gap - distance), on_quarter);
    write_at_edge = release_at + distance;
    order_release(release_at);

    result.distance = distance;
    order_read_at(ERR_INJECT, write_at_edge - order_gap, value);
    result.arm_before = value[8];
    order_write_at(ERR_INJECT, arm ? inject_value(bank, 2) : (inject_value(bank, 2) & ~32'h100), write_at_edge);
    order_read_at(ERR_INJECT, write_at_edge + 2 + order_read_lead, value);
    result.arm_after = value[8];

    finish_job(CODE_NONE, 0);
    order_count(result.marked, result.first);
    csr_read(ERR_INJECT, result.afterwards);
    if (arm ? (result.marked < 1 || result.marked > 2) : (result.marked > 1)) begin
      fail($sformatf("%0d bad words after an ERR_INJECT write of ARM %0d %0d engine edges after the input release, bank %0d",
                     result.marked, arm, distance, bank));
    end
  endtask

  // The reads before the writes give T, the first even distance from R at which ARM reads 0.
  // The use is then at R + T - 4 or R + T - 3, and either way a write at E finds the word
  // written by E + 1 exactly when E >= R + T - 4.
  task automatic order_sweep(int target, bit on_quarter);
    order_result_t cleared [ORDER_MAX_DISTANCE / 2 + 2];
    order_result_t armed [ORDER_MAX_DISTANCE / 2 + 2];
    order_result_t result;
    int count;
    int stop;
    int threshold;
    int wanted;
    int bank;
    string cleared_marks;
    string armed_marks;

    bank = order_bank[target];
    stop = -1;
    count = 0;
    for (int distance = 0; stop < 0 || distance <= stop; distance += 2) begin
      if (distance > ORDER_MAX_DISTANCE) begin
        fail($sformatf("ERR_INJECT.ARM still reads 1 %0d engine edges after the input release of a job with bank %0d armed",
                       distance - order_gap, bank));
      end
      order_trial(target, on_quarter, 1'b0, distance, result);
      cleared[count] = result;
      count++;
      if (stop < 0 && !result.arm_before) begin
        stop = distance + 2;
      end
    end
    for (int i = 0; i < count; i++) begin
      order_trial(target, on_quarter, 1'b1, cleared[i].distance, result);
      armed[i] = result;
    end

    threshold = cleared[count - 2].distance - order_gap;
    order_threshold[target][on_quarter] = threshold;
    cleared_marks = "";
    armed_marks = "";
    for (int i = 0; i < count; i++) begin
      cleared_marks = {cleared_marks, $sformatf("%0d", cleared[i].marked)};
      armed_marks = {armed_marks, $sformatf("%0d", armed[i].marked)};
    end
    $display("ERR_INJECT sweep, bank %0d, release %s: ARM reads 0 from %0d engine edges after the release; bad words for writes at 0, 2, .. %0d edges: ARM 0 %s, ARM 1 %s",
             bank, order_quarter_name(on_quarter), threshold, cleared[count - 1].distance,
             cleared_marks, armed_marks);

    for (int i = 0; i < count; i++) begin
      for (int mode = 0; mode < 2; mode++) begin
        result = (mode == 1) ? armed[i] : cleared[i];
        if (result.arm_before != (result.distance - order_gap < threshold)) begin
          fail($sformatf("ERR_INJECT.ARM reads %0d %0d engine edges after the input release of bank %0d, and 0 at %0d",
                         result.arm_before, result.distance - order_gap, bank, threshold));
        end
        wanted = mode + ((result.distance >= threshold - 4) ? 1 : 0);
        if (result.marked != wanted) begin
          fail($sformatf("%0d bad words after an ERR_INJECT write of ARM %0d %0d engine edges after the input release, expected %0d with ARM reading 0 from %0d, bank %0d",
                         result.marked, mode, result.distance, wanted, threshold, bank));
        end
        if (mode == 0 && result.arm_after) begin
          fail($sformatf("ERR_INJECT.ARM reads 1 after a write of ARM 0 %0d engine edges after the input release, bank %0d",
                         result.distance, bank));
        end
        // one injection left in the job, which clears ARM at its use
        if (mode == 1 && wanted == 1 &&
            result.arm_after != (result.distance + 2 + order_read_lead < threshold)) begin
          fail($sformatf("ERR_INJECT.ARM reads %0d %0d engine edges after the input release, after a write of ARM 1 at %0d before the use, bank %0d",
                         result.arm_after, result.distance + 2 + order_read_lead, result.distance, bank));
        end
        if (order_first_present && result.first !== ((wanted > 0) ? order_first_value(0, bank) : 32'h0)) begin
          fail($sformatf("SCRUB_FIRST %h after an ERR_INJECT write of ARM %0d %0d engine edges after the input release, %0d bad words",
                         result.first, mode, result.distance, wanted));
        end
        if ((result.afterwards & 32'h137) != (inject_value(bank, 2) & 32'h037)) begin
          fail($sformatf("ERR_INJECT %h after the job of a write of ARM %0d %0d engine edges after the input release",
                         result.afterwards, mode, result.distance));
        end
      end
    end
  endtask

  // second arm, BANK and BYTE

  task automatic order_second_arm();
    order_start();
    csr_write(ERR_INJECT, inject_value(3, 2));
    csr_write(ERR_INJECT, inject_value(3, 2));
    csr_expect(ERR_INJECT, inject_value(3, 2), 32'h137, "ERR_INJECT armed twice");
    input_hold = 1'b0;
    finish_job(CODE_NONE, 0);
    order_expect_count(1, 3, "two ERR_INJECT writes of ARM 1 before the job's writes");
    csr_expect(ERR_INJECT, 32'h0, 32'h100, "ERR_INJECT.ARM after two arms and a job");
  endtask

  task automatic order_bank_change();
    order_start();
    csr_write(ERR_INJECT, inject_value(2, 1));
    csr_write(ERR_INJECT, inject_value(5, 3), 4'b0001);
    csr_expect(ERR_INJECT, inject_value(5, 3), 32'h137, "ERR_INJECT after a byte 0 write while armed");
    input_hold = 1'b0;
    finish_job(CODE_NONE, 0);
    order_expect_count(1, 5, "BANK moved from 2 to 5 by a byte 0 write while armed");

    order_start();
    csr_write(ERR_INJECT, inject_value(2, 1));
    csr_write(ERR_INJECT, inject_value(6, 0));
    csr_expect(ERR_INJECT, inject_value(6, 0), 32'h137, "ERR_INJECT armed again for another bank");
    input_hold = 1'b0;
    finish_job(CODE_NONE, 0);
    order_expect_count(1, 6, "ARM written again with BANK moved from 2 to 6");
  endtask

  // BANK moved from 0 to 4 by a byte 0 write at E around the bank 0 use. With T of both
  // banks from the sweep, the bank 0 word keeps the injection when E >= R + T - 4, and the
  // bank 4 word of row 0 takes it when E <= R + T - 6.
  task automatic order_bank_move(bit on_quarter);
    int threshold;
    int moved_threshold;
    longint release_at;
    longint write_at_edge;
    int count;
    logic [31:0] first;
    bit old_bank;

    threshold = order_threshold[0][on_quarter];
    moved_threshold = order_threshold[1][on_quarter];
    for (int distance = threshold - 8; distance <= threshold - 2; distance += 2) begin
      order_start();
      csr_write(ERR_INJECT, inject_value(0, 1));
      release_at = order_edge(eng_cycle + 2 + maximum(0, order_write_lead - distance), on_quarter);
      write_at_edge = release_at + distance;
      order_release(release_at);
      order_write_at(ERR_INJECT, inject_value(4, 3), write_at_edge, 4'b0001);
      finish_job(CODE_NONE, 0);
      order_count(count, first);
      old_bank = (distance >= threshold - 4);
      if (count != 1) begin
        fail($sformatf("%0d bad words after BANK moved from 0 to 4 %0d engine edges after the input release",
                       count, distance));
      end
      if (order_first_present && (first[31] != 1'b1 || first[23:16] != (old_bank ? 8'h01 : 8'h10) ||
                                  ((old_bank || distance <= moved_threshold - 6) && first[10:0] != 11'd0))) begin
        fail($sformatf("SCRUB_FIRST %h after BANK moved from 0 to 4 %0d engine edges after the input release, ARM reading 0 from %0d and %0d",
                       first, distance, threshold, moved_threshold));
      end
      csr_expect(ERR_INJECT, inject_value(4, 3) & ~32'h100, 32'h137, "ERR_INJECT after BANK moved during the job");
    end
  endtask

  // A 20-byte job writes banks 0 to 4 only, so a bank 7 injection outlasts it. The job's
  // pass takes it at row 0 after reading that row, and only the next pass finds it.
  task automatic order_unused_job();
    logic [31:0] value;
    int polls;

    job_clear();
    add_end(20);
    out_hold_last = 1'b1;
    start_job(CODE_NONE, -1, 1'b1);
    csr_write(SCRUB_ERRORS, 32'h0);
    csr_write(ERR_INJECT, inject_value(7, 2));
    input_hold = 1'b0;
    while (!out_last_presented) begin
      wait_half(1);
    end
    csr_expect(ERR_INJECT, inject_value(7, 2), 32'h137, "ERR_INJECT.ARM with the output of a job without a bank 7 word done");
    out_hold_last = 1'b0;
    finish_job(CODE_NONE, 0);
    polls = 0;
    do begin
      csr_read(ERR_INJECT, value);
      polls++;
      if (polls > 20) begin
        fail("ERR_INJECT.ARM stays set in the pass after a job without a bank 7 word");
      end
    end while (value[8]);
    order_expect_count(0, 7, "the pass that used a bank 7 injection left by its job");
    order_empty_job();
    order_expect_count(1, 7, "the pass after a bank 7 injection that a job left to its pass");
  endtask

  // resets at their minimum length

  task automatic order_pin(int domain, logic level);
    case (domain)
      ENG: rst_eng_n = level;
      HALF: rst_half_n = level;
      default: rst_qtr_n = level;
    endcase
  endtask

  // called at the drive point after edge N, so the pin falls 300 ps after N
  task automatic order_reset(int domain);
    #0.2;
    order_pin(domain, 1'b0);
    #(16.0 * real'(period_ps) / 1000.0 + 0.003);
    order_pin(domain, 1'b1);
  endtask

  // No job or pass runs here. The reset reaches the logic by N + 5 and leaves it at N + 20,
  // so an access at N + 12 lands inside it.
  task automatic order_idle_resets();
    longint start_edge;
    logic [31:0] value;

    wait_scrub_idle();
    csr_write(SCRUB_ERRORS, 32'h0);

    csr_write(ERR_INJECT, inject_value(1, 2));
    wait_half(1);
    start_edge = eng_cycle;
    fork
      order_reset(ENG);
      order_read_at(ERR_INJECT, start_edge + 12, value);
    join
    if ((value & 32'h137) != (inject_value(1, 2) & ~32'h100)) begin
      fail($sformatf("ERR_INJECT %h read inside rst_eng_n with bank 1 armed", value));
    end
    wait_half(16);
    csr_expect(ERR_INJECT, inject_value(1, 2) & ~32'h100, 32'h137, "ERR_INJECT after rst_eng_n with an injection armed");

    wait_half(1);
    start_edge = eng_cycle;
    fork
      order_reset(ENG);
      order_write_at(ERR_INJECT, inject_value(6, 3), start_edge + 12);
    join
    wait_half(16);
    csr_expect(ERR_INJECT, inject_value(6, 3) & ~32'h100, 32'h137, "ERR_INJECT written with ARM 1 inside rst_eng_n");

    csr_write(ERR_INJECT, inject_value(3, 1));
    wait_half(1);
    order_reset(HALF);
    wait_half(24);
    check_reset_values("after rst_half_n with an injection armed");

    csr_write(ERR_INJECT, inject_value(5, 2));
    wait_half(1);
    order_reset(QTR);
    wait_half(24);
    csr_expect(ERR_INJECT, inject_value(5, 2), 32'h137, "ERR_INJECT after rst_qtr_n with an injection armed");

    // only the injection kept through rst_qtr_n is left
    order_start();
    input_hold = 1'b0;
    finish_job(CODE_NONE, 0);
    order_expect_count(1, 5, "a job after the idle resets");
    csr_expect(ERR_INJECT, 32'h0, 32'h100, "ERR_INJECT.ARM after the job that followed the idle resets");
  endtask

  // The pin falls after edge R + T - lead of a sweep job, so the reset reaches the logic
  // before, at and after the use at W (R + T - 4 or R + T - 3) and its report at W + 2.
  // rst_qtr_n leaves ERR_INJECT, so an injection that the aborted job did not use goes to
  // the row 0 write of its pass.
  task automatic order_use_resets(int domain);
    int threshold;
    longint release_at;
    longint fall_at;
    int count;
    int total;
    logic [31:0] first;
    string what;

    threshold = order_threshold[0][1];
    for (int lead = 8; lead >= 2; lead -= 2) begin
      what = $sformatf("%s falling %0d engine edges after the input release, ARM reading 0 from %0d",
                       order_domain_name(domain), threshold - lead, threshold);
      order_start(CODE_RESET_ABORT);
      csr_write(ERR_INJECT, inject_value(0, 1));
      release_at = order_edge(eng_cycle + 2, 1'b1);
      fall_at = release_at + threshold - lead;
      order_release(release_at);
      while (eng_cycle < fall_at) begin
        wait_half(1);
      end
      if (eng_cycle != fall_at) begin
        fail($sformatf("reset placed after engine edge %0d, reached at %0d", fall_at, eng_cycle));
      end
      order_reset(domain);
      if (domain == HALF) begin
        wait_half(4);
        check_reset_values({"after ", what});
        wait_half(20);
        job_active = 1'b0;
      end else begin
        finish_job(CODE_RESET_ABORT, -1);
        csr_write(IRQ_STATUS, 32'h7);
        csr_expect(ERR_INJECT, inject_value(0, 1) & ~32'h100, (domain == ENG) ? 32'h137 : 32'h037,
                   {"ERR_INJECT after ", what});
      end

      // the aborted job's pass and the next one, counted together
      order_empty_job();
      order_count(count, first);
      $display("ERR_INJECT armed, %s: %0d bad words", what, count);
      total = count;
      if (count > 1 || (domain == QTR && count != 1) || (domain == ENG && lead == 2 && count != 1)) begin
        fail($sformatf("%0d bad words after %s", count, what));
      end
      if (order_first_present && first !== ((count > 0) ? order_first_value(0, 0) : 32'h0)) begin
        fail($sformatf("SCRUB_FIRST %h after %s", first, what));
      end
      csr_expect(ERR_INJECT, 32'h0, 32'h100, {"ERR_INJECT.ARM after the passes that followed ", what});

      // nothing left for the next job
      order_job();
      start_job(CODE_NONE, -1);
      finish_job(CODE_NONE, 0);
      order_count(count, first);
      if (count != total) begin
        fail($sformatf("%0d bad words after a job that followed %s, %0d before it", count, what, total));
      end
    end
  endtask

  task automatic inject_order_cases();
    longint queued;
    longint started;
    logic [31:0] value;

    started = eng_cycle;
    if (watchdog_cycles < eng_cycle + 150000) begin
      watchdog_cycles = eng_cycle + 150000;
    end
    order_saved_stall = csr_stall_percent;
    order_saved_skew = csr_skew;
    csr_stall_percent = 0;
    csr_skew = 0;

    // handshake leads, from a clk_half drive point
    wait_half(1);
    queued = eng_cycle;
    csr_access(1'b1, 12'h100, 32'h0, 4'hF, 1'b1, 1'b0, '0, "", value);
    order_write_lead = int'(write_edge - queued);
    wait_half(1);
    queued = eng_cycle;
    csr_access(1'b0, VERSION, '0, '0, 1'b1, 1'b0, '0, "", value);
    order_read_lead = int'(read_edge - queued);
    order_first_present = (value[7:0] != 8'h00);
    order_gap = 2 + order_write_lead;

    // a clean window
    wait_scrub_idle();
    csr_write(CTRL, 32'h2);
    wait_scrub_idle();
    csr_write(SCRUB_ERRORS, 32'h0);

    for (int target = 0; target < 2; target++) begin
      order_sweep(target, 1'b1);
      order_sweep(target, 1'b0);
    end
    order_second_arm();
    order_bank_change();
    order_bank_move(1'b1);
    order_bank_move(1'b0);
    order_unused_job();
    order_use_resets(ENG);
    order_use_resets(HALF);
    order_use_resets(QTR);
    order_idle_resets();

    wait_scrub_idle();
    csr_write(ERR_INJECT, 32'h0);
    csr_write(SCRUB_ERRORS, 32'h0);
    csr_stall_percent = order_saved_stall;
    csr_skew = order_saved_skew;
    $display("ERR_INJECT order cases: %0d engine cycles", eng_cycle - started);
  endtask
