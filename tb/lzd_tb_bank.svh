  // history banks

  // The only bank 7 word of a 29-byte job is its last, partial word, which the bank port
  // writes when the job ends. An injection armed for bank 7 must land there, so the job's
  // own scrubber pass finds it. Had the word stayed unwritten, the pass would take the
  // injection with its first bank 7 write and find nothing.
  task automatic last_word_injection();
    wait_scrub_idle();
    csr_write(SCRUB_ERRORS, 32'h0);
    job_clear();
    add_end(29);
    start_job(CODE_NONE, -1, 1'b1);
    arm_and_go(7, 0);
    finish_job();
    wait_scrub_idle();
    csr_expect(SCRUB_ERRORS, 32'h1, '1, "SCRUB_ERRORS after a job whose last word took the injection");
  endtask

  // A replay while the issue stage is held for a forced write-back. The 16-byte matches at
  // 512 + 48k bytes keep banks 0 to 3 busy every other cycle, and one of them reads the bad
  // word at row 0 of bank 0. Moving that match by one sequence and the stream by one row
  // puts the replay on both phases of the hold.
  task automatic replay_in_hold();
    for (int round = 0; round < 2; round++) begin
      for (int slot = 0; slot < 4; slot++) begin
        job_clear();
        add_sequence(1024, 4, 1);
        fill_to(1024 + 32 * (round + 1));
        for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
          for (int k = 0; k < 16; k++) begin
            if (repeat_count == 1 && k == 4 + slot) begin
              add_sequence(0, 16, produced());
            end else begin
              add_sequence(0, 16, 512 + 48 * k);
            end
          end
        end
        add_end(5);
        start_job(CODE_NONE, -1, 1'b1);
        arm_and_go(0, slot);
        finish_job(CODE_NONE, 1);
      end
    end
  endtask

  // A replay from the start of a job, after a job whose last passed checkpoint fell inside a
  // literal run. The restart point of the new job is its start, with no literal done.
  task automatic start_replay_after_literal_mark();
    job_clear();
    add_sequence(4, 4, 1);
    add_end(2500);
    run_job();
    parity_job(0, 2, 332, 4, 0);
  endtask
