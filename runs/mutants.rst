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

Release 1.3: draws 1 to 8
-------------------------

The bars hold on the default draw, but the check's --seed option draws other mutants, and on
several of those the bench fell under them. Each draw was run as ``signoff run
signoff/CONFIG.toml -j 4 --only mutants [--seed N]`` with its own --out, two side by side, for
both configurations (draw 1 is the default draw). A run took 9 to 13 minutes. The draws of the
two configurations hold the same mutants of release 1.1's logic, under the same numbers in most
draws, because the draw follows each expression's own text.

Before the new tests, on the bench of commit bc0aa96 (caught of drawn, all and control):

.. list-table::
   :header-rows: 1

   * - draw
     - lzd_engine, all
     - lzd_engine, control
     - lzd_engine_eco1, all
     - lzd_engine_eco1, control
   * - 1 (default)
     - 27 of 30
     - 15 of 20
     - 27 of 30
     - 16 of 20
   * - 2
     - 21 of 30
     - 13 of 20
     - 21 of 30
     - 13 of 20
   * - 3
     - 23 of 30
     - 17 of 20
     - 23 of 30
     - 17 of 20
   * - 4
     - 27 of 30
     - 14 of 20
     - 27 of 30
     - 13 of 20
   * - 5
     - 25 of 30
     - 18 of 20
     - 25 of 30
     - 17 of 20
   * - 6
     - 26 of 30
     - 15 of 20
     - 27 of 30
     - 14 of 20
   * - 7
     - 26 of 30
     - 17 of 20
     - 25 of 30
     - 17 of 20
   * - 8
     - 25 of 30
     - 15 of 20
     - 25 of 30
     - 15 of 20

The bars are 26 of 30 and 14 of 20. Each survivor was read in the RTL against the interface
chapter. Where the chapter defines an outcome that the mutant changes, a test was written from
that outcome and seen to fail with the mutant on and to pass with it off, on the mutated design
of the draw that holds it. The new cases sit in the existing runs:

.. list-table::
   :header-rows: 1

   * - case (file)
     - run
     - what it checks
     - survivors it catches (draw, number)
   * - scan_clock_in_func, engine_clock_in_scan (lzd_tb_clk.svh)
     - phase
     - the clock that is not at the root running and standing high has no effect (section
       "Mode pins")
     - 2: 12, 3: 12, 4: 13
   * - aligned_release (lzd_tb_clk.svh)
     - phase
     - all three resets released in the clk_eng cycle that ends at a clk_qtr edge, with no
       clk_sync pulse after it: outputs change only after their own clock's edges (sections
       "Clocks and phase" and "Resets")
     - 2: 10, 3: 10, 5: 9, 7: 8
   * - long_quarter_reset (lzd_tb_clk.svh)
     - resets
     - rst_qtr_n held past its aborted job and the pass after it, then a clean job
     - 5: 5
   * - last_word_injection (lzd_tb_bank.svh)
     - csr
     - an injection armed for a bank whose only word of the job is its last partial word is
       found by the next pass
     - 6: 106, 7: 104 (numbers of lzd_engine_eco1's draws)
   * - replay_in_hold, start_replay_after_literal_mark (lzd_tb_bank.svh)
     - parity
     - output bytes after a replay while the issue stage is held for a forced write-back, and
       after a replay from the job start once a checkpoint fell inside a literal run
     - 6: 93, 8: 97
   * - far_second_offset, twelve_byte_lengths (lzd_tb_ctl.svh)
     - format
     - a far offset in the second of two sequences of one input beat, and length fields of
       eleven 255 bytes and a last byte
     - 2: 4, 8: 5
   * - full_literal_queue_replay, replay_above_literal_lap, drop_behind_held_mark
       (lzd_tb_ctl.svh)
     - parity
     - replays that read back a full literal queue, that start above 2,048 literals, and a
       drop beat behind a marked beat that the consumer holds
     - 2: 22, 3: 0, 5: 106 and 6: 99 (lzd_engine_eco1)
   * - scrub_at_pass_end (lzd_tb_ctl.svh)
     - csr
     - CTRL.SCRUB on the edge at which a pass ends is ignored, and one on a later edge starts a
       pass (new row of the table of requests that meet on one register)
     - 3: 23
   * - inject_write_during_use (lzd_tb_ctl.svh)
     - csr
     - a write of 0 to ERR_INJECT swept over the edges around the use of its armed injection
       leaves at most one bad word
     - 5: 3

The interface chapter gained what these tests needed: the release latency of a reset in
clk_eng edges, a reset that is still asserted when its aborted job ends, that the clock which is
not at the root has no effect, the bank and row of each output byte and the write of a job's last
partial word, and the CTRL.SCRUB row above.

Design fault found
~~~~~~~~~~~~~~~~~~

inject_write_during_use fails with no mutant on. ERR_INJECT is armed for bank 0, byte 1, while
the job's input is held, and written to 0 a swept number of engine edges after the input is
released. A write 24 edges after the release leaves two bad words, where the chapter lets the
written value stand and one armed injection marks one word. 22 edges or less leave none and 26
or more leave one::

   BENCH FAIL: 2 bad words after one armed injection and a clear 24 engine edges after the input release (test csr, engine cycle 127104, 119858000)

From reading lzd_csr (not traced in a waveform), the write lands one clk_half edge before the
register block sees the injection's done toggle move, after the one-edge re-apply of the written
value, so the request stays at the old toggle and arms a second injection. The RTL stays as it is
in this release. The case is the last of the csr run, and it stays in, failing, with its row in
signoff/pending (the sign-off takes one list of open items). With it the bench check fails on the
csr run, and the coverage and mutants checks measure nothing, because they need every run to
pass with no mutant on.

After the new tests
~~~~~~~~~~~~~~~~~~~

The same sixteen runs were made again on the bench of commit 989402a, the release commit of 1.3,
with one line taken out: the call of inject_write_during_use at the end of the csr run, which
fails with no mutant on (section "Design fault found"). With that call in, the check draws
nothing. A run took 8 to 13 minutes on 3 threads, two side by side beside the release run. The
pending row of the mutants check then had nothing under it, which the check reports as a failed
item. The all and control items are those below.

.. list-table::
   :header-rows: 1

   * - draw
     - lzd_engine, all
     - lzd_engine, control
     - lzd_engine_eco1, all
     - lzd_engine_eco1, control
   * - 1 (default)
     - 27 of 30
     - 15 of 20
     - 27 of 30
     - 16 of 20
   * - 2
     - 25 of 30 (under)
     - 13 of 20 (under)
     - 25 of 30 (under)
     - 13 of 20 (under)
   * - 3
     - 27 of 30
     - 17 of 20
     - 27 of 30
     - 17 of 20
   * - 4
     - 28 of 30
     - 14 of 20
     - 28 of 30
     - 13 of 20 (under)
   * - 5
     - 27 of 30
     - 17 of 20
     - 27 of 30
     - 17 of 20
   * - 6
     - 26 of 30
     - 17 of 20
     - 27 of 30
     - 16 of 20
   * - 7
     - 27 of 30
     - 18 of 20
     - 26 of 30
     - 18 of 20
   * - 8
     - 26 of 30
     - 16 of 20
     - 26 of 30
     - 16 of 20

Both bars now hold on 13 of the 16 draws. Draw 2 stays under both bars in both configurations
(25 of 30, with survivors 2, 9, 18, 27 and 29, and 13 of 20, with survivors 91, 92, 94, 95, 102,
104 and 105), and draw 4 of lzd_engine_eco1 stays under the control bar (13 of 20, with survivors
94, 97, 100, 102, 103, 104 and 106 of that draw). Each of those survivors has a row below.

One mutant went the other way. Mutant 106 of draw 5 of lzd_engine (``mark_keep[1]`` stuck at 0 in
the packer's mark count) was caught by the parity run before and survives after, while the same
mutant in lzd_engine_eco1's draw 5 survived before and is caught after, by drop_behind_held_mark.
The parity run's random jobs follow the new cases placed ahead of them, so the stream that caught
it before is no longer drawn, and drop_behind_held_mark meets the mutant's condition in one bench
and not in the other. No check was loosened, but the catch of this mutant rests on chance in both
configurations until a case is written for the packer's mark count. The
same bench gives 99.19% of lines and 98.34% of branches in the coverage check of lzd_engine
(``--only lock,design,bench,coverage`` on the same checkout), and its twelve runs took 6.1 s
together in the sign-off's build.

Survivors of draws 1 to 8
~~~~~~~~~~~~~~~~~~~~~~~~~

Each row below was run against every bench run by the mutants check itself, and its reason comes
from reading the RTL against the interface chapter. A reason marked proved rests on a machine
check of the RTL (SymbiYosys k-induction, a Yosys SAT check or ABC pdr on a miter), whose
deliberately false variant was seen to fail. Release 1.3 ran those proofs outside the project;
from release 1.4 they are committed in model/proofs/ and run from the repository with ``make
proofs`` (every proof must pass) and ``make proofs-false`` (every false variant must fail), both
outside CI, as the rows below cite them. Six rows, covering eight mutants, rest on them; the
README of release 1.3 counted seven. Every other reason is argued only. Numbers are per draw; a number without a draw is one of the default draw.
Rows of the earlier table above still stand where a row here names them.

Clock and reset unit, and the unit enables:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test reaches it
   * - seed 3, 9 and seed 6, 11
     - test enable of the scrubber's clock gate inverted (``~scan_en`` at pin SE)
     - in mode func and with scan_mode at 1 and scan_en at 0, clock_scrub passes every root
       edge. The scrubber changes state only on scrub_start, job_start and the results of its
       own reads, and none of them comes between passes, so only power changes. In mode shift
       the gate would follow enable_scrub instead of opening, which breaks the chains through
       the scrubber, but the chains exist only in the netlist.
   * - seed 2, 9
     - ``hold_count != 5'd0`` stuck at 1, so hold_open is always high
     - every branch gate passes every edge of its own clock (the divided ones still follow the
       phase). A unit whose enable is low is idle, with its valids and requests low, and none
       of its registers moves without a start, a request or an input valid, none of which
       comes between jobs. Only power changes.
   * - seed 2, 92 and seed 8, 106
     - enable of the queue read side's clock gate stuck at 1 (92), or enable_queue_read stuck
       at 1 (106)
     - the read side moves only on copy engine reads, packer releases, job_start and replay
       steering, which all fall inside a job, where enable_queue_read is high anyway. Only
       power changes.
   * - seed 2, 27
     - ``active | active_next`` stuck at 1 in enable_refetch
     - the refetch unit leaves IDLE only on refetch_request, which the copy engine raises only
       in a job. In IDLE it only copies drop_toggle on job_abort or job_start, and DONE and FAIL
       are kept until refetch_request falls or the next start, clocked or not. Only power
       changes.
   * - seed 2, 94
     - hold_open inverted in the parser gate's enable (``enable_parser | ~hold_open``)
     - outside a reset hold the parser is clocked on every clk_half edge, which changes only
       power. In a hold it is clocked only while enable_parser is high. A lone reset during a
       job or a pass finds enable_parser high at the clk_half edge where reset_half first
       acts, because the parser and enable_parser take reset_half on the same edge and the
       gate samples the enable before it. With no job and no pass the parser is in IDLE or
       DONE, and every register that its reset clears is also cleared by job_start, so the
       next job starts the same. Only a power-up with enable_parser at 0 would leave the
       parser out of its first reset. The bench starts the design from all ones and cannot
       set its initial state.
   * - seed 8, 8
     - test enable of the copy gate stuck at 1
     - clock_copy passes every root edge. The copy engine and the bank ports move only on
       job_start, queue entries, refetch writes and scrubber accesses, and the macros are
       accessed only on their enables, so between jobs and passes nothing changes. Only power
       changes. In mode shift the gate is open anyway.
   * - seed 8, 10 and seed 4, 100
     - ``enable_packer | hold_open`` stuck at 1 in the packer gate (10), or active stuck at 1
       in enable_packer (100)
     - the packer is clocked on every clk_half edge. Its beat FIFO, marks and release take
       only beats from the copy engine and the m_out handshake, and the copy engine offers no
       beat between jobs, so only power changes.

Bank ports and copy engine:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test reaches it
   * - 9
     - chip enable of the bank 6 macro stuck at 1
     - the macro also reads in cycles without an access. The bank port loads its output
       register only in the cycle after a copy or scrubber read, whose enable was high
       anyway, so the extra read data is never taken. Only power changes. Proved for the port:
       k-induction (smtbmc, z3) on lzd_bank_port with its macro, model/proofs/bank_enable.sby,
       shows that the output register loads only after a cycle with the enable high, that no
       write comes without the enable, and, through the testbench's model of the macro, that
       the mutated macro keeps the same contents. Its false variant, a macro that also writes
       every cycle, fails at step 1; the false claim of release 1.3 that the register never
       loads fails at step 2 (in release 1.3, step 3). The sign-off set this mutant aside.
   * - 90
     - one write mask bit of bank 7 stuck at 1 in the lane merge
     - unchanged from the earlier round: lane 3 is a word's last lane in output order, so
       its true byte always arrives last, and only a word flushed at the job's end keeps a
       wrong byte, past the job's output, with matching parity. Argued. A probe counted 14
       flushed bank 7 words without lane 3 over the twelve runs and no complete word whose lane
       3 came before another lane.
   * - 93
     - refetch priority of the bank 4 write buffer stuck at 1
     - unchanged from the earlier round: a buffered word is lost only under a refetch write.
       Refetch writes come after the drop beat is accepted, many cycles after bank_clear has
       emptied the buffers. The last one is taken in the clk_eng cycle that ends at the clk_qtr
       edge where refetch_done rises, and the copy engine leaves its replay one clk_qtr
       period later at the earliest.
       Argued. A probe found no cycle of the twelve runs, in any bank, with a refetch write
       and a buffered word.
   * - 102, 107
     - reuse word of bank 3 (102) or bank 5 (107) disabled
     - unchanged from the earlier round: the reads that the reuse word would serve go to the
       macro and return the same word, and busy follows the read, so only stalls change.
       Argued. A probe counted about 3,700 reuse hits in each bank over the twelve runs, so
       the mutants are reached and the runs pass with them.
   * - 2 (seed 2)
     - reset value of the bank 5 reuse flag inverted, so the flag is set after every reset
       and bank_clear with row 0
     - the wrong flag is left at the first copy read, the first write to row 0 or the first
       scrubber read. A job reads bank 5 row 0 (output bytes 20 to 23 of each 64 KiB) only
       after writing it, and after a replay the reload writes row 0 before the copy engine
       resumes (or the replay starts at 0 and rewrites it). The stale word is never
       returned. Argued. A probe of the mutant's condition (a copy read of row 0 before that
       event) found it in no bank in the twelve runs.
   * - 91 (seed 2)
     - reuse compare of bank 0 ignored in the read arbitration
     - every copy read goes to the macro, which holds the same word as the reuse register,
       since any write to that row drops the reuse word. busy is worked out after the
       arbitration, so forced write-backs still come in time. Only stalls change, as for 102
       and 107. Argued.
   * - 105 (seed 2)
     - age compare of the oldest buffered word of bank 1 stuck at 1
     - bank 1 reports busy whenever a word waits and the cycle's access does not write it.
       The issue stage holds one cycle and the word is written as a forced write-back in the
       next, so only stalls change. The interface chapter fixes no latency. Argued.
   * - 95 (seed 2)
     - ``!finished`` taken out of the copy engine's row pass condition
     - after the last row has passed, the pass row is one past the end row and the checked
       position cannot exceed the end position, so no row is ready until START restarts the
       job. After an end beat both are zero. The condition is redundant. Argued. A probe
       found no cycle of the twelve runs in which the rest of the condition holds after the
       job has finished. A k-induction with helper invariants did not close, because the
       32-bit positions wrap in a free start state.
   * - 18 (seed 2)
     - bit 0 of the token take count stuck at 0 in the compare for the second token
     - the take count is never 3, so ``token_take == 2`` and its bit 1 agree. Proved: a SAT
       check of the take count's logic, cut at its registers, finds no input and no register
       state that gives 3 (model/proofs/take_count.ys), and its false variant finds one that
       gives 2.
   * - 105 (seed 3)
     - ``!stage_b.valid`` stuck at 0 in the copy engine's issue stage ready
     - the issue stage never holds a needed bank without a valid cycle, so the ready term is
       redundant. Proved: k-induction (SymbiYosys, smtbmc with z3 and --stbv) of that
       invariant and of the mutated term itself on the copy engine alone, with free inputs and
       reset in the first cycle (model/proofs/issue_ready.sby). The false claim that no bank is
       ever needed fails there at step 6 (step 7 in release 1.3, with yices).
   * - 100 (seed 3)
     - ``job_abort || failing`` stuck at 0 in the copy engine's token and position register
       block
     - on an abort or a fourth parity error the current token and the waiting checkpoint stay
       valid, and the block may still move for one cycle. running falls at the same edge, so
       nothing reads those registers until START reloads every one of them. Argued. A probe
       found 15 cycles of the twelve runs (format, parity, csr and reset_min) in which the
       mutant's branch acts, and every run passes with the mutant on.
   * - 20 (seed 3)
     - one constant bit in the copy engine's near-checkpoint test, 92 match entries instead
       of 94
     - cycles stop crossing row boundaries two entries earlier. Checkpoints are still taken
       at the first boundary after 96 entries, so only the rate changes. Argued.
   * - 90 (seed 3)
     - reset lost in the copy engine's job and replay register block
     - a lone reset during a job is followed by job_abort, which the register block holds
       from the reset to the job's end and which clears running, replaying, drop_pending and
       need_request. Outside a job the block is left finished or stopped, and START clears
       the rest. The replay toggle that is not reset is read only as a change. Argued.
   * - 103 (seed 4), 24 (seed 7)
     - busy of bank 6 with the age compare of the second entry stuck at 1 (103), or of bank 0
       with the first entry's age read for the second (24)
     - both raise busy in a popping cycle where it is not needed (the first entry is never
       younger than the second), so the issue stage holds a cycle and the word is forced out
       early. Only stalls change, as for 105 (seed 2). Argued.
   * - 3 (seed 4)
     - reset and bank_clear taken out of the bank 4 write buffer
     - words buffered at a clear or a reset are still written, within four cycles. Each
       holds correct output bytes with matching parity, and its row is written again before
       any read of it, by the reload and the replayed output after a replay, or by the next
       job. Words left in the buffer by a random power-on start have good parity too, since
       the port computes it on the write. Argued.
   * - 102 (seed 4)
     - reset value of one bank 3 buffer age inverted
     - the age of an empty entry is never read and is set again at the next edge, to 0, or
       to 0 by the push that fills the entry. Argued. The sign-off set it aside in the base
       configuration.
   * - 28 (seed 8), 94 (seed 4)
     - reuse compare of bank 5 disabled (28), or the reuse word of bank 3 dropped whenever
       the port's output register holds a word with bad parity (94)
     - the reads that the reuse word would serve go to the macro and return the same word.
       Only stalls change, as for 102 and 107. Argued.
   * - 97 (seed 4)
     - forced write-back taken out of the bank 0 scrubber read arbitration
     - a forced write-back never meets a scrubber read: the pass starts only after the job
       has ended, when every write buffer has drained, and START ends the pass before the
       job writes. Argued.
   * - 10 (seed 7), 94 and 104 (seed 6)
     - chip enable of the bank 0 macro stuck at 1 (10), or the enable of bank 2 or bank 5
       held high (94, 104)
     - as for 9: extra macro reads whose data the port never takes. Proved by the same
       k-induction (model/proofs/bank_enable.sby). The sign-off set them aside.
   * - 106 (seed 4)
     - ``pass_end_go`` inverted in the copy engine's beat byte count
     - the count keeps its value at an end beat and clears on a free beat slot without a
       beat instead. An end beat comes only in a job with no output, after several free
       slots since START, so the count is zero at every end beat in both designs. Argued.
   * - 108 (seed 7, 109 in the ECO's draw)
     - ``!row_is_last`` taken out of the copy engine's checkpoint mark
     - a checkpoint is taken only in a schedule cycle that starts at its position and puts
       out a byte there, so no checkpoint can wait at the row after the job's last row.
       Argued.
   * - 9 (ECO, seed 7)
     - bit 0 inverted at the input of the scrubber's bad row report register
     - between two clk_half edges the register loads twice, once with bit 0 of the row
       inverted and once with its own bit 0 inverted, so at every clk_half edge, where the
       register block reads it, it holds the true row. Argued.

Parser, token queue, register block, packer and refetch unit:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test reaches it
   * - 3 (seed 3)
     - replay_stage inverted in the register block
     - every reader sees the inverted stage, so replay_seen takes the inverted value too and
       replay_event is unchanged, except on the first edge after rst_half_n is released, where
       both hold replay_toggle. On that edge job_busy is 0, because csr_awready was cleared by
       the reset, and the event is not counted. Proved: ABC pdr on a miter of lzd_csr against
       the mutated copy, every input free and the flops from zero, proves the outputs equal
       in about 18 s (model/proofs/replay_stage.sby, on the frozen lzd_csr; the copies patched
       by the ECOs passed in runs outside the repository). The same miter with replay_seen left
       unmutated fails in frame 5.
   * - 104 (seed 2)
     - rst_half_n taken out of the clear of parser_error
     - the flag keeps its value from a reset to the next job_start. The register block reads
       it only through job_end, the error latch and STATUS.CODE, all gated by job_monitor,
       which rises on the job_start edge that clears the flag. In the parser it only feeds
       halted, which holds an IDLE parser that offers nothing. Argued. ABC pdr on the parser
       and the register block together, other inputs free, was undecided after 800 s.
   * - 102 (seed 2)
     - item_valid stuck at 1 in the parser's item_consumed
     - with item_valid low the item register holds no token and no format error, because it
       loads on every such edge and tokens come only with an item that sets item_valid.
       After a halted edge halted stays high, which blocks the position and flag update,
       except at a job's end, when the parser is in DONE and loads nothing. Argued. ABC pdr
       with the parser's and the register block's other inputs free found a difference in
       frame 17, which was not traced. Free inputs allow an end beat before the END token,
       so that result decides nothing.
   * - 29 (seed 2)
     - state_next[2] stuck at 1 in the refetch unit's STATE_SETUP compare for refetch_busy
     - refetch_busy rises one clk_qtr cycle later, with STATE_READ. A job cannot end in that
       cycle, because the reload starts only with job_abort low and the end beat follows
       refetch_done. REPLAYING stays high, as replay_pending is cleared by refetch_busy and
       so one cycle later. The clock enables are held by the running job. Argued.
   * - 100 (seed 1)
     - job_start stuck at 1 in the packer's last_taken
     - row 100 stands. The copy engine sets finished with the beat that carries beat_last,
       and no beat (row, end or drop, since a replay needs error_seen with finished low)
       follows it before job_start. Argued.
   * - 29 (seed 1)
     - job_start taken out of the parser's head clear
     - row 26 stands. Argued.
   * - 10 (seed 1)
     - write enable of the low literal RAM stuck at 1
     - row 10 stands. Proved: k-induction (model/proofs/literal_write.sby) shows that the token
       queue leaves the low mask zero whenever the low enable is low, in any state, and that a
       pair of literal RAM models, one with its write enable held high, then keep the same
       contents. Its false variant, without the mask-zero condition, fails at step 1.
   * - 0 (seed 1)
     - ``~token_read[0]`` stuck at 1 in the token queue
     - row 1 stands. Argued.
   * - 7 (seed 6)
     - ``push & beat_last`` stuck at 0 in the packer's last_taken_next
     - last_taken is never set, the same change as mutant 100 of seed 1, so row 100 stands.
       Argued.
   * - 100 (seed 8), 91 (seed 5)
     - ``~job_abort`` stuck at 1 in the packer's beat_ready
     - beat_ready can differ only while job_abort is high. From the clk_half edge after
       job_abort rises, the copy engine withdraws beat_valid on every clk_half edge and
       loads no beat, so the extra ready takes nothing. The beat that can be pushed on that
       first edge meets the ready registered before job_abort rose, in both designs, and
       abort_active drops it. job_abort falls at job_end, at START or while idle, and by then
       running is low, so beat_ready is low in both. Argued.
   * - 92 (seed 6), 93 (seed 7)
     - ``~far_0`` or ``~zero_0`` stuck at 1 in the parser's keep_0
     - the first token of the item is passed to the token queue although its offset is
       zero or too far. error_found still sees the bad offset, so parser_error is set on the
       edge that writes the token and job_abort follows on the next edge. A token that the
       copy engine starts in that time can add only bytes after the bad sequence. The job
       still ends with the drop end beat and its code, and the consumer discards every byte
       after its last mark. Argued. A mark after the error point is the only case that would
       reach a port. A trial with a long match at offset 0 and at offset 0xFFFF starting 8
       bytes before the checkpoint at 1,024 gave no such mark with mutant 93 of seed 7.
   * - 99 (seed 6)
     - the constant of ``item_valid <= 1'b0`` inverted, so the parser's item_valid is set
       under reset, job_start and halted
     - the item register loads on every edge on which item_valid is low or the item is
       consumed. Under reset and at job_start the parser is in IDLE or DONE, which load no
       token, no literal and no format error, and such an item is consumed at once with no
       effect. While halted, token_valid and literal_valid are gated and the position and
       error do not move. halted falls only at job_start, or at job_end with the parser in
       DONE, which again loads the empty item. Argued.
   * - 93 (seed 5)
     - the parser's literal_valid stuck at 1
     - with item_valid high and not halted, literal_count is zero whenever the true
       literal_valid is low, so the queue takes no byte. An item left with a literal count
       after halted rises can write bytes into the literal queue of a job that is already
       aborted, and job_start clears the queue's write side before the next job. Argued.
   * - 95 (seed 8)
     - slot_valid[0] stuck at 1 in the parser's retire_0
     - with slot 0 empty, available is zero, so take is zero and head_sum equals head.
       head is cleared with the slots and stays below 16 unless slot 0 holds the last
       beat, so retire_0 stays low. Argued.
   * - 4 (seed 5)
     - token_valid stuck at 1 in the parser's item_consumed
     - an item with no token and no literal waits for the queue's ready, which the next
       item needs anyway, and a halted item is cleared by halted. A format error item is
       taken one or more cycles later. Only the time of s_in_tready and of the error end
       changes, which the chapter leaves free. Argued.
   * - 98 (seed 8)
     - ``state_next == STATE_SETUP`` stuck at 0 in the refetch unit's refetch_busy
     - refetch_busy misses STATE_SETUP, the same change as mutant 29 of seed 2, so that row
       stands. Argued.
   * - 103 (seed 6)
     - ``~job_abort`` stuck at 1 in the refetch unit's start
     - with job_abort high, STATE_WAIT still goes to STATE_IDLE. start then only moves
       drop_seen one clk_qtr cycle early, which STATE_IDLE does anyway while job_abort is
       high, and clears aborting and response_error and loads position, which the next real
       start loads again before STATE_READ. Argued.
   * - 27 (seed 6)
     - bit 25 of the refetch unit's position (byte position bit 30) stuck at 0
     - reached only by a replay after more than 2^30 output bytes in one job. At 32 bytes
       a clk_half cycle that job takes about 67 million clk_eng cycles, far beyond the time
       limit of the twelve runs. Argued.
   * - 13 (seed 7)
     - read enable of the high literal RAM stuck at 1
     - its read data is used only in the cycle after literal_issue_fire (flight_valid),
       and that read was enabled at the same address in both designs. The extra reads
       change only power. Argued.
   * - 30 (seed 5)
     - bit 1 of the constant 8 inverted in the token queue's issue_count_1 (so > 10)
     - a read with 9 or 10 bytes left takes none from its second half, and the next read
       starts at that half and takes them. Only literal latency changes. Argued.
   * - 28 (seed 7)
     - bit 3 of the token queue's token_released stuck at 0
     - token_used reads up to 8 entries high, so the queue refuses tokens 8 entries early.
       The entries needed before the next release stay below that bound by the 96-entry
       checkpoint rule, so only the time of s_in_tready changes. Argued.

Three survivors stay open, for want of a defined outcome rather than of a test. Mutant 13 of draw 8
(the engine synchronizer's bypass stuck at 0) delays a lone rst_eng_n release in the scan capture
setting by two scan_clk cycles, which only a START written right after that release could show,
and the chapter does not say from which edge such a START must not be aborted. Mutant 0 of draw 6
(``~aborting`` stuck at 1 in the refetch unit's bank writes) lets the drain of an aborted reload
write the banks, and the chapter does not say whether that drain writes them. Mutant 104 of draw
4 (``~scrub_done`` stuck at 1) differs only when CTRL.SCRUB is taken as a pass left running by a
lone rst_half_n ends. From reading the register block and the scrubber (not simulated), the
design drops SCRUBBING while the pass that CTRL.SCRUB started is still running, which the mutant
does not, so a test written from the chapter would fail the design and not the mutant. That case
was not written in this release.

Release 1.4: lzd_engine_eco2
----------------------------

From release 1.4 the mutants and coverage checks run on lzd_engine_eco2, the one configuration whose bench passes whole, on the full bench with no case taken out: ``signoff run signoff/lzd_engine_eco2.toml -j 3 --only lock,design,bench,mutants,coverage --seed N``, each draw with its own --out, on a clean clone of the release commit 635f590 beside the project. The default draw is the release run's own. Coverage is the same on every draw: 99.315% of lines (1,739 of 1,751) and 98.777% of branches (727 of 736).

.. list-table::
   :header-rows: 1

   * - draw
     - all (26 of 30)
     - control (14 of 20)
     - survivors
   * - default
     - 27 of 30 (1 proved equivalent, 1 set aside)
     - 16 of 20
     - all: 0, 10, 29; control: 90, 93, 99, 106
   * - 2
     - 25 of 30 (2 more proved equivalent), under the bar
     - 13 of 20, under the bar
     - all: 2, 9, 18, 27, 29; control: 91, 92, 94, 95, 102, 104, 105
   * - 3
     - 28 of 30 (1 proved equivalent, 1 set aside)
     - 17 of 20
     - all: 3, 20; control: 90, 100, 105
   * - 4
     - not measured
     - not measured
     - the run was stopped at 29 of its 50 mutants to free memory for the release run
   * - 5
     - 28 of 30 (2 proved equivalent)
     - 18 of 20 (1 proved equivalent)
     - all: 3, 29; control: 91, 93
   * - 6
     - 27 of 30
     - 17 of 20 (1 proved equivalent, 2 set aside)
     - all: 7, 11, 27; control: 92, 102, 106
   * - 7
     - 26 of 30 (1 proved equivalent, 1 set aside)
     - 18 of 20
     - all: 9, 13, 24, 28; control: 93, 109
   * - 8
     - not run
     - not run
     - no time was left in this release

The RTL check of the branch clock rule (specification, section on the branch clocks, and the assertions in the second ECO's patch of lzd_clock_reset) catches every power-only survivor of the table "Clock and reset unit, and the unit enables" in RTL runs: each of the nine mutants, made by hand in a copy of the second ECO's RTL, fails all twelve runs at the first idle edge after the power-on hold, and every run passes without a mutant. The sign-off's mutants check reads the RTL without assertions (its Yosys script ignores them and removes formal cells), so these survivors still stand in its draws: 9, 27, 92 and 94 hold draw 2 under both bars, as they did in release 1.3. Their reasons in the tables above stand, and the check is the test that answers them in the project's own RTL runs. Mutant 106 of draw 5 in release 1.3 (``mark_keep[1]`` stuck at 0 in the packer) now has a case of its own in the parity run (drop_behind_buffered_mark): it fails with the mutant and passes without, in all three configurations, by hand in copies of the RTL.

The survivors of draws 3, 5, 6 and 7 on lzd_engine_eco2 were not compared with the rows above in this release, since mutant numbers follow each configuration's RTL; those draws meet both bars, and their survivors are listed here without a reason of their own. Where one is the same change as a row above (draw 3, 3 and 105: the register block's replay_stage and the copy engine's stage_b ready, both proved), that row's reason applies.

Mutant 104 of draw 4 in release 1.3 (``~scrub_done`` stuck at 1 in the register block's
pass_running_next) was answered by the case of CTRL.SCRUB around the end of a pass left by a lone
rst_half_n, which failed the design with no mutant on and led to the second ECO's pass-end fix.
With that fix, the ``~pass_done`` term in pass_running_next is redundant with pass_end, because
scrub_done and scrub_busy are never high together, so the mutant changes no output of
lzd_engine_eco2 and only irq_set strictly needs the new gate. Argued, not proved; draw 4 of
lzd_engine_eco2 did not run to its end in this release.
