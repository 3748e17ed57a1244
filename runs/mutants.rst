Mutants
=======

The sign-off's mutants check draws 30 mutants over all modules and 20 more in control logic.
The last two rounds were run as ``signoff run signoff/lzd_engine.toml -j 4 --only
lock,design,bench,mutants,coverage``, the first as ``--only mutants -j 6``, each on the bench
of the commit that adds its row. The draw did not move between the runs, so the survivors are
the same mutants by number.

.. list-table::
   :header-rows: 1

   * - bench
     - all (bar 85%)
     - control (bar 70%)
   * - before the early-mark, scrubber and literal replay checks
     - 24 of 30
     - 13 of 20
   * - with those checks
     - 26 of 30 (86.7%)
     - 14 of 20 (70%)
   * - with the job on scan_clk
     - 27 of 30 (90%)
     - 14 of 20 (70%)

The control bar is still met with no margin. Design, bench and coverage passed in the last two rounds.

Job on scan_clk
---------------

Survivor 11 held the quarter domain in reset whenever scan_mode was set, because the
synchronizer's bypass arm gave a constant low. No run set scan_mode, and the sign-off's bench
check noted that no run toggled scan_clk. The phase run now ends with a reset, a small job and a
parity replay with scan_mode at 1, scan_en at 0 and scan_clk at 10 ns as the root, with clk_eng
stopped. The interface chapter, section "Mode pins", now states that every port then behaves as
in mode func. The mutant aborts the first job with RESET_ABORT, and the phase run fails:

.. code-block:: text

   BENCH FAIL: job ended with a drop beat and STATUS 00000154 after 0 bytes, 0 replays, 0 reload beats (test phase, engine cycle 29793, 31726000)

The bench check now reads ``period_ns is 10.0; the runs applied 10.0 ns`` for scan_clk, whose
period in design.json was null before. The bench has no run in mode shift itself (scan_en at 1).
At RTL the chains do not exist (they are stitched in the layout and scan_out is tied low), so
such a run has no outcome to check. The chains are shifted on the final netlist by the
project's own scan shift check instead.

The twelve runs took 4.4 s together in the last round, 0.39 s of it in the phase run, against
3.3 s in the earlier round on a machine with other work.

Checks of the earlier round
---------------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - check that catches it
   * - 103
     - start_now inverted in the copy engine's checkpoint entry count
     - every checkpoint mark less than 1,024 bytes after the previous one must follow 96
       entries of one queue; the mutant marks 32 bytes after the previous mark with at most 13
       match queue entries between them
   * - 29
     - scrub_valid inverted in a bank port's scrub error flag
     - a bad word in every bank during one pass, then SCRUB_ERRORS read exactly (9; the mutant
       gives 8)
   * - 25
     - one bit of restart_literal inverted in the token queue's literal issue pointer
     - a parity replay whose checkpoint has used every literal written so far; the mutant's job
       never ends and meets the run's 20,000 clk_half cycle limit

The twelve runs took 47 s together before that round and 3.3 s after. Most of that time went
into one trigger per inlined wait on an expression in the CSR access task. Shared events replace
those waits, and the csr run drops idle scrubber passes that checked nothing (131 to 74 us
simulated).

Survivors
---------

Each survivor was run against every bench run. The reasons below come from reading the RTL
against the specification, and none of them was proved. None changes a byte, a flag or a
register value that the specification defines. Four (1, 102, 107 and 109) change only when
beats appear at the ports, and the specification fixes no latency, so no test written from it
can fail them.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test reaches it
   * - 1
     - ``~token_read[0]`` stuck at 1 in the token queue
     - the second token of the only buffered entry is offered one cycle late, after the first
       is popped. The bytes and their order are the same, and with one entry buffered the
       parser's one entry per clk_half cycle limits the rate anyway. Only latency changes.
   * - 10
     - write enable of the low literal RAM stuck at 1
     - the extra writes carry an all-zero bit mask, so no stored bit changes. On a real macro a
       read of the same entry on that edge would be undefined, which the model cannot show.
   * - 26
     - job_start taken out of the parser's head clear
     - START is taken only with the parser in DONE or, after rst_half_n, in IDLE. DONE clears
       the head on every edge, the START edge included, and IDLE is reached only through the
       reset, which clears it.
   * - 90
     - one write mask bit of bank 7 stuck at 1
     - lane 3 of a word under assembly takes whatever stands on the write bus. Output is
       written in order and lane 3 is a word's last lane, so its true byte always arrives
       last. Only a word flushed at the job's end keeps the wrong byte, past the job's output,
       with matching parity, and no later read reaches that word before a job writes it again.
   * - 93
     - the refetch priority of a bank port stuck at 1
     - a buffered word would be lost under a refetch write, but refetch writes happen only
       between a replay, whose bank_clear empties the buffers, and refetch_done, before which
       the copy engine writes nothing.
   * - 100
     - job_start stuck at 1 in the packer's last_taken
     - beat_ready may rise again after the last beat, but the copy engine offers no beat after
       its last one before the next job start.
   * - 102, 107
     - the reuse word of bank 3 (102) or bank 5 (107) disabled
     - the copy engine takes one match a cycle, whose source spans at most five consecutive
       banks, so a cycle never needs two rows of one bank. The reads that the reuse word would
       serve go to the macro and return the same word, and only stalls change.
   * - 109
     - buffer_age of bank 2 cleared when a word moves up the buffer
     - the next forced write comes at most a cycle later, which the 49-byte margin of the
       148-byte bypass covers. The bank port's assertion against a read of a buffered row
       never fired.

The early-mark check catches marks that come clearly too early, not those a few entries early.
