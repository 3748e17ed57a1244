  // drop beats behind a buffered checkpoint mark

  int mark_hold_at = -1;
  int mark_hold_cycles = 0;
  int mark_hold_done = 0;

  // The consumer holds the beat that starts at mark_hold_at, so the beats behind it up to the
  // marked one stay in the engine while the drop beat queues behind them.
  task automatic hold_before_mark();
    while (mark_hold_done < mark_hold_cycles && job_active && out_drops == 0) begin
      @(half_tick);
      if (m_out_tvalid && !m_out_tuser[1] && out_position == mark_hold_at) begin
        m_out_tready = 1'b0;
        mark_hold_done++;
      end
    end
  endtask

  // The match just after the checkpoint at 1,024 reads a bad word while the consumer holds the
  // beat at 896, 928 or 960, so the marked beat waits third, second or first behind the held
  // one. Every beat up to the mark must come ahead of the drop beat, and the stream resumes at
  // the mark. With the hold at 928 the marked beat is the younger of two buffered beats, which
  // at least one trial must reach: the error taken during the hold (STATUS.REPLAYING) and the
  // mark at 1,024 delivered before the drop beat.
  task automatic drop_behind_buffered_mark();
    int hold_starts [3] = '{1024 - 128, 1024 - 96, 1024 - 64};
    int read_offsets [2] = '{0, 16};
    logic [31:0] value;
    int mark_at_drop;
    bit replaying_in_hold;
    bit reached;

    reached = 1'b0;
    foreach (hold_starts[i]) begin
      foreach (read_offsets[j]) begin
        job_clear();
        add_sequence(64, 4, 1);
        read_bad_word(2, 1024 + read_offsets[j], 8, 0);
        fill_to(produced() + 600);
        add_end(5);
        start_job(CODE_NONE, -1, 1'b1);
        mark_hold_at = hold_starts[i];
        mark_hold_cycles = 200;
        mark_hold_done = 0;
        fork
          hold_before_mark();
        join_none
        arm_and_go(2, 1);

        // the error must come while the beat is still held
        while (mark_hold_done < 150 && job_active && out_drops == 0) begin
          wait_half(1);
        end
        csr_read(STATUS, value);
        replaying_in_hold = value[9] && mark_hold_done < mark_hold_cycles;

        mark_at_drop = -1;
        while (out_drops == 0 && job_active) begin
          wait_half(1);
        end
        if (out_drops > 0) begin
          mark_at_drop = out_mark;
        end
        finish_job(CODE_NONE, 1);
        $display("drop_behind_buffered_mark: beat at %0d held %0d cycles, bad read at %0d, replaying in the hold %0d, last mark %0d at the drop",
                 hold_starts[i], mark_hold_done, 1024 + read_offsets[j], replaying_in_hold, mark_at_drop);
        if (mark_hold_done == 0) begin
          fail($sformatf("drop_behind_buffered_mark: the beat at %0d was never presented to be held", hold_starts[i]));
        end
        reached |= (hold_starts[i] == 1024 - 96) && replaying_in_hold && (mark_at_drop == 1024);
        mark_hold_at = -1;
        mark_hold_cycles = 0;
      end
    end
    if (!reached) begin
      fail("drop_behind_buffered_mark: no trial met the error with the marked beat second behind the held beat");
    end
  endtask
