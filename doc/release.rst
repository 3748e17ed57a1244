Release 1.6
===========

Release 1.6 of lzd_engine mends the next job after a lone rst_half_n that falls into a window reload (chapter "lzd_engine interface", section "Resets"). In every earlier release the refetch unit went on draining the aborted burst while the register block, out of its reset, took the next START; a drop beat of that job accepted during the drain was lost, so its reload never started and the job hung, and a job with no replay read REPLAYING and BUSY until the drain ended. The fix is a third RTL patch (eco/eco3_rtl.patch) with its testbench cases (eco/eco3_tb.patch), a scripted ECO stage on the routed database of release 1.4 (eco/eco3.tcl, configuration lzd_engine_eco3, the new 1.06 GHz hand-off), and a new layout of the speed grade from the RTL under the three patches. It also corrects the reason of the shift-mode reset exception, and the interface chapter and the specification where they were false or unclear (specification, section "Third functional ECO"; run records "Third functional ECO" and "Speed grade 1160 layout", run 6).

Release 1.6 is not signed off. lzd_engine_eco3 and lzd_engine_1160, the two configurations that it changes, end SIGNOFF OPEN in its release run with only the throughput goal open on its row (section "Release run"), and the project's own checks pass 7 of 7 on both layouts. Release 1.6 is commit 0a6b5ec, on which the release run was made, and later commits change documents and run records only.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - check
     - result in the release run of 1.6
   * - sign-off of lzd_engine_eco3 (the 1.06 GHz hand-off)
     - SIGNOFF OPEN: 28 checks pass; open: goals (bench_bytes_per_kcycle 14,674 against 16,000, on its row). lock, frozen 5 of 5 (23 cells added, 0 moved, 46 nets rerouted), equiv 6 of 6, rtl 6 of 6, bench 16 of 16, gatesim 24 of 24, coverage 99.317% of lines and 98.782% of branches, mutants 27 of 30 and 16 of 20, setup +12.5 ps (func SS), hold +10.5 ps (shift FF), slack 42 of 42, clocks 16 of 16, sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3, routing 6 of 6, drc 3 of 3 with 0 violations on the default draw, lvs 7 of 7, drop 1.59% and 1.90%, power 103.9 mW; 5,332 s with 5 threads, peak 23.4 GiB
   * - sign-off of lzd_engine_1160 (the speed grade)
     - SIGNOFF OPEN: 27 checks pass; open: goals (bench_bytes_per_kcycle 14,674 against 16,000, on its row; throughput_mbytes_per_s 17,022 passes). lock, equiv 6 of 6, rtl 7 of 7, bench 16 of 16 at 0.862 ns, gatesim 24 of 24, coverage 99.317% and 98.782%, mutants 27 of 30 and 16 of 20, setup +13.3 ps (func SS, clk_sync), hold +6.6 ps (func FF, clk_sync), slack 42 of 42, clocks 16 of 16, sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3, routing 6 of 6, drc 3 of 3 with 0 violations on the default draw, lvs 7 of 7, drop 1.99% and 2.06%, power 110.3 mW; 5,805 s with 5 threads, peak 20.3 GiB
   * - project's own checks on the third ECO's layout
     - 7 of 7 pass (clock report, clock slew, idle power 3.42%, SLVT share 19.64%, utilization, four-state, scan shift), run by make signoff after the sign-offs
   * - project's own checks on the speed grade's layout
     - 7 of 7 pass (idle power 3.32%, SLVT share 11.57%), run by make signoff beside those of the third ECO
   * - own equivalence of the third ECO
     - make eco3-equiv (development build): RTL under the three patches against its synthesis (mode replace) and that netlist against the ECO'd one register by register (mode strict), both EQUIVALENT
   * - final DEF files
     - the release run's equal the development build's byte for byte: 1.1 layout 79b3f5d4..., ECO 1 9b0eab0b..., ECO 2 46aa9920... (also equal to releases 1.4 and 1.5), ECO 3 d65620d1..., grade be4b34bc... (sha256)
   * - landing checks (.ci/run on a clean clone, empty HOME)
     - passed in 1,080 s on commit 80385e3
   * - sign-off of lzd_engine, lzd_engine_eco1 and lzd_engine_eco2
     - not run in this release: their sources and layouts are those of release 1.5

The new cases fail on the RTL of releases 1.4 and 1.5 (the RTL under the first two patches, with the testbench under the three patches and its VERSION check set to 0x4C5A0102): the resets run ends with ``BENCH FAIL: job after rst_half_n in a reload: STATUS 00000201, REPLAYING set with no replay of the running job, 96 drain beats owed (test resets, engine cycle 45442)``, the first check that the fault breaks. On the RTL under the three patches all twelve runs pass.

Release run
-----------

The release run started at 05:17 from a clean clone of commit 0a6b5ec with an empty HOME, with the locked files beside the checkout and nothing else running on the machine but a free-memory sampler, and ended at 08:08 (10,291 s). make built every level, the three released layouts, the three ECOs, the speed grade and the views of the third ECO's and the grade's layouts in 52 minutes, and then ran the two sign-offs side by side with 5 threads each (the batch asked for 44 GiB and found 46 GiB free), and the two own checks after them. Peak memory over each run's process tree and its time are in the table above (build/signoff_peaks.txt). Both peaks lie above make signoff's figures of 22 and 19 GiB, and the free memory, read every 30 s, fell to 4.8 GiB of 47 once, at 06:17, eight minutes into the sign-offs, so the batch's figures leave less room than they state. runs/signoff.csv took the figures of both configurations.

A first release run on commit 80385e3 gave the same items and figures in both sign-offs, except that its lock check had no locked files to compare, but its own checks of the third ECO ended after 2 s: both own checks copy the third ECO's sources, and the copy that started second removed the other's staging folder (``cp: target 'build/eco3/src.new/': No such file or directory``). Commit 0a6b5ec makes the copy take a lock, and the release run above was made again from a clean clone (run record "Whole sign-off runs", section "Release 1.6").


Release 1.5
===========

Release 1.5 of lzd_engine is commit 2b9f449. It adds the speed grade lzd_engine_1160, the release 1.4 function laid out afresh at 862 ps in lzd_engine's outline, with its own sign-off configuration and limits (specification, section "Speed grade 1160"), and it closes open checks of release 1.4: mutant draws 4 and 8, the drc windows of the second ECO's GDS, and a release run that gives every configuration its verdict. The 1.06 GHz hand-off stays the second ECO's layout. The RTL, the testbench and the patches are those of release 1.4. The constraints, flow and synthesis script changed only where the three released layouts build as before. It rests on one ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of commit 2b9f449, with an empty HOME and nothing beside it (the release run of 1.5, section "Release run"). Later commits change documents and run records only.

Release 1.5 is not signed off. lzd_engine_1160 ends SIGNOFF OPEN with 26 checks passing, its rate goal of 16,960 MB/s met at 17,022 MB/s, and two items open on their rows: the goal of 16,000 bytes per 1,000 engine cycles (14,674, the same function as the 1.06 GHz part) and the hold of one input, clk_sync, -16.0 ps at func FF after three attempts. lzd_engine_eco2, the 1.06 GHz hand-off, ends SIGNOFF OPEN with 28 checks passing and only the throughput goal open, as in release 1.4: frozen 5 of 5, equiv 6 of 6, bench 16 of 16, gatesim 24 of 24, coverage 99.315% and 98.777%, mutants 27 of 30 and 16 of 20, setup +12.3 ps, hold +10.5 ps, drc 3 of 3, lvs 7 of 7, drop 1.59% and 1.90%. lzd_engine and lzd_engine_eco1 end OPEN on their rows, the design faults of releases 1.1 to 1.3 and the throughput goal.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - check
     - result in the release run of 1.5
   * - sign-off of lzd_engine_1160 (the speed grade)
     - SIGNOFF OPEN: 26 checks pass; open: slack (hold at clk_sync, six items, -16.0 ps at func FF) and goals (bench_bytes_per_kcycle 14,674 against 16,000; throughput_mbytes_per_s 17,022 passes). equiv 6 of 6, bench 16 of 16 at 0.862 ns, gatesim 24 of 24, coverage 99.315% and 98.777%, mutants 27 of 30 and 16 of 20, setup +27.5 ps, drc 3 of 3 with 0 violations, lvs 7 of 7, routing 6 of 6, drop 1.70% and 2.06%, power 110.7 mW; 4,107 s with 5 threads, peak 19.3 GiB
   * - sign-off of lzd_engine_eco2 (the 1.06 GHz hand-off)
     - SIGNOFF OPEN: 28 checks pass; only goals open (throughput), as in release 1.4: frozen 5 of 5, equiv 6 of 6, bench 16 of 16, gatesim 24 of 24, coverage 99.315% and 98.777%, mutants 27 of 30 and 16 of 20, setup +12.3 ps, hold +10.5 ps, drc 3 of 3, lvs 7 of 7, drop 1.59% and 1.90%; 4,102 s with 5 threads, peak 22.2 GiB
   * - sign-off of lzd_engine (the release 1.1 layout, rebuilt)
     - SIGNOFF OPEN: 23 checks pass; open: bench (15 of 16, the csr run), coverage, mutants, gatesim (22 of 24, the csr runs) and goals, every one on its row; setup and hold 42 of 42 items; 6,164 s with 3 threads, peak 18.2 GiB
   * - sign-off of lzd_engine_eco1 (the first ECO's layout)
     - SIGNOFF OPEN: 24 checks pass; open: bench (15 of 16, the csr run), coverage, mutants, gatesim (22 of 24, the csr runs) and goals, every one on its row; frozen 5 of 5, setup and hold 42 of 42 items; 5,622 s with 3 threads, peak 21.7 GiB
   * - final DEF files of 1.1, ECO 1 and ECO 2 against release 1.4's
     - all three equal byte for byte (sha256 79b3f5d4..., 9b0eab0b..., 46aa9920..., recorded from the release build of 1.4 before its folder was cleared)
   * - final DEF of the speed grade against its development build
     - equal byte for byte (e1f8714a...)
   * - project's own checks on the second ECO's layout
     - 7 of 7 pass; 1,211 s, peak 1.8 GiB
   * - project's own checks on the speed grade's layout
     - 7 of 7 pass; 1,242 s, peak 1.8 GiB

Release run
-----------

The release run started at 10:13 from a clean clone of commit 2b9f449 with an empty HOME, with nothing else running on the machine, and ended at 14:13 (14402 s). make built every level, the three released layouts, both ECOs, the speed grade and the views of the second ECO's and the grade's layouts, in 44 minutes, and then ran the sign-offs in two batches. Each batch started after its memory check: the first asked for 42 GiB and found 46 GiB free, the second the same. The first batch held lzd_engine_1160 (5 threads), lzd_engine (3) and the own checks of the second ECO (2), and the second lzd_engine_eco2 (5), lzd_engine_eco1 (3) and the grade's own checks (2). Every run's peak memory over its process tree and its time are in the table above, recorded by make signoff in build/signoff_peaks.txt; the free memory, read every minute during the second batch, never fell below 6 GiB of the machine's 47 GiB. lzd_engine and lzd_engine_eco1 with 3 threads took the longest, because their single-threaded constraint audit started later behind the other checks. make signoff's figures were estimates under the measured peaks of lzd_engine_eco2 (22.2 against 18 GiB) and lzd_engine_eco1 (21.7 against 15 GiB), which left 6 GiB free at the least; the next release's batches take the measured peaks, which no longer let two sign-offs share a batch with 6 GiB to spare.


Development runs
----------------

Each run's peak memory is the sum of the resident sizes of its whole process tree, sampled every 2 s by scripts/peak_memory.py, so it is an upper bound.

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - time
     - peak memory
   * - sign-off of lzd_engine_1160, every check (run 4's layout)
     - 8
     - 3,371 s
     - 21.8 GiB, about 8.5 GiB of it the sign-off's own process
   * - mutants, coverage and bench of lzd_engine_eco2, draws 4 and 8
     - 4
     - 992 and 933 s
     - 8.6 and 8.3 GiB
   * - drc draws on the second ECO's GDS (seeds 3, 6, 10, 13, 14)
     - 4 (seed 3), 2 (the others)
     - 1,630 s; 3,067 to 3,322 s
     - 4.1 to 4.8 GiB
   * - the grade's flow from synthesis to GDS
     - 4
     - 386 to 631 s
     - 2.5 to 2.6 GiB
   * - the three released layouts from a clean build (``make place layout eco-layout eco2-layout``)
     - 4
     - 1,033 s
     - 2.5 GiB
   * - the grade's early sign-off, own checks, equivalence of the placed netlist
     - 4, 2, 4
     - 357, 1,184, 111 s
     - 3.4, 1.8, 1.8 GiB

No development sign-off of lzd_engine, lzd_engine_eco1 or lzd_engine_eco2 ran in this release, so make signoff's figures for them are estimates from the grade's, at fewer threads; the release run measures all four (section "Release run").

What changed from 1.4
---------------------

- Speed grade lzd_engine_1160 (grade/, signoff/lzd_engine_1160.toml, constraints/lzd_engine_1160.sdc, tools/grade_tools.mk, tools/grade_layout.tcl): synthesis at 862 ps, scan chains that start and end at their pins, repair at high effort that may size the scan flops, the scan inputs timed for hold alone in mode func, and the ECO stage recording the one hold miss at clk_sync and going on (run record "Speed grade 1160 layout").
- Constraints: the engine period from LZD_ENGINE_PERIOD (943 ps unless a grade sets it), with the divided clocks and the reset bound following it; the views write the grade's settings as values.
- Specification: section "Speed grade 1160" with budgets at 862 ps counted from the reference register; the interface chapter's clocks for both grades and the return from mode shift to func; the integration notes' section for the grade's partners at 580 and 290 MHz; review rows SG-1 to SG-14.
- Run records: "Speed grade timing of the second ECO's layout", "Speed grade 1160 layout", the mutant table's draws 4 and 8, the drc windows of release 1.5, the new own checks on bad inputs.
- make signoff: the four sign-offs and the own checks of the second ECO's and the grade's layouts in two batches, each started only when free memory and disk cover its peaks, with each run's peak memory and time recorded; make check in two chains side by side, with the grade's flow through placement, floorplan check, early sign-off and equivalence.

Release 1.4
===========

Release 1.4 of lzd_engine is commit 635f590. It fixes the ERR_INJECT fault that release 1.3 found, and two more faults of the same kind, as a second functional ECO on the routed database of release 1.2, with its own sign-off configuration lzd_engine_eco2 (specification, section "Second functional ECO"). The RTL, constraints, flow and synthesis script of release 1.1 and the first ECO's patches and stage are unchanged, so ``make`` builds both earlier databases exactly. The hand-off moves to the second ECO's layout. It rests on one ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of commit 635f590, with an empty HOME (the release run of 1.4, section "Release run"). Later commits change documents and run records only.

Release 1.4 is not signed off. lzd_engine_eco2 ends SIGNOFF OPEN with 28 checks passing and only the throughput goal open, so bench, gatesim, coverage and mutants pass on the hand-off. The sign-off runs of lzd_engine and lzd_engine_eco1 did not finish in this release (section "Release run"); their layouts and the checks they passed match release 1.3, and their RTL keeps the faults that the second ECO fixes.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - check
     - result in the release run of 1.4
   * - sign-off of lzd_engine_eco2 (the hand-off)
     - SIGNOFF OPEN: 28 checks pass; goals open (throughput). frozen 5 of 5 (27 cells added, 0 moved, 64 nets rerouted), equiv 6 of 6, rtl, bench 16 of 16, gatesim 24 of 24, coverage 99.315% of lines and 98.777% of branches, mutants 27 of 30 and 16 of 20, +12.3 ps setup at SS, +10.5 ps hold at FF, drop 1.59% and 1.90%, drc 3 of 3 with 0 violations, lvs 7 of 7
   * - sign-off of lzd_engine (the release 1.1 layout, rebuilt)
     - not finished: stopped by the project's own memory guard at 05:54, 27 minutes in, when free memory fell to 2 GB with the three sign-offs side by side; lock, design, size, structure, equiv, placement, crossings, lvs, rtl and grid had passed, and no verdict was written
   * - sign-off of lzd_engine_eco1 (the first ECO's layout)
     - not finished: stopped by hand at 06:00, 35 minutes in, to keep memory for lzd_engine_eco2; lock, design, size, structure, equiv, frozen (5 of 5), lvs, crossings, rtl, placement and grid had passed, and bench (15 of 16, the csr run) and coverage were open on their pending rows; no verdict was written
   * - final DEF files of release 1.1 and of the first ECO against those of release 1.3
     - both equal byte for byte (compared with the release build of 1.3 on the same machine before its folder was cleared)
   * - project's own checks on the second ECO's layout
     - 7 of 7 pass (clock report, clock slew, idle power, SLVT share, utilization, four-state, scan shift), run by make signoff beside the sign-off

Release run
-----------

The release run started from a clean clone of commit 635f590 with an empty HOME and built every stage, both ECOs and the hand-off views. make signoff then starts the three sign-off runs side by side (lzd_engine_eco2 with 8 threads, the two others with 4) beside the own checks. In the first attempt the machine's disk filled and all three runs stopped with "No space left on device". After older build folders of earlier releases were removed, ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` was started again in the same checkout; it found the inputs of every stage unchanged, rebuilt the views, and started the sign-offs and the own checks again. With a CI check and a mutants draw running beside it, memory ran out, and the kernel's OOM killer ended the lzd_engine_eco2 run a few minutes in. That run was started again alone in the release checkout with ``signoff run signoff/lzd_engine_eco2.toml -j 6 --record`` and ran to its end; a memory guard of the project's own then stopped lzd_engine at 2 GB of free memory, and lzd_engine_eco1 was stopped by hand, so neither wrote a verdict. The own checks ran to their end in make signoff. Two earlier attempts, on commits d46445b and 6e4f248, were stopped by hand: in the first, every Verilator build of the bench took over half an hour, because a fork of the new sweep case kept the bench out of the simulator's top routine (fixed by the testbench commit 6e4f248), and the second was stopped to run the configurations side by side.

What changed from 1.3
---------------------

- Second ECO (eco/eco2_rtl.patch, eco/eco2_tb.patch, eco/eco2.tcl, eco/eco2.mk, signoff/lzd_engine_eco2.toml): the copy engine reports a use of the injection exactly two engine edges after the marked word, the register block applies an ERR_INJECT write again against a use reported in the two clk_half cycles after it, and both resets hold the injection off; a CTRL.SCRUB taken as a pass left by rst_half_n ends starts a new pass; VERSION reads 0x4C5A0102; assertions of the branch clock rule (RTL runs only). 27 cells added, none moved (run record "Second functional ECO").
- Interface chapter: the section "Error injection", edge by edge; the START after a lone rst_eng_n, the drain of an aborted reload and CTRL.SCRUB after rst_half_n, the three outcomes that release 1.3 left open.
- Specification: when each branch clock passes a root edge, and the second ECO with its targets.
- Testbench: the ERR_INJECT sweep on every engine edge around the use in each phase, the cases of the fix's review, the three outcomes and drop beats behind a buffered checkpoint mark. Every check of release 1.3 stays, the failing case of 1.3 included.
- Own equivalence proof of the second ECO in two steps (tools/README.rst); machine proofs of the mutant reasons committed (``make proofs``, ``make proofs-false``); a layout XOR of two GDS files (scripts/gds_xor.py) with ``make eco2-drc-xor`` and a union that fails on an unread changed window.
- Integration notes: the hand-off of the second ECO, and the ERR_INJECT warning kept for releases 1.1 to 1.3 and lifted for 1.4.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - bench, csr run, of lzd_engine and lzd_engine_eco1 (bench: run/test=csr), with their coverage, mutants and the gate-level runs of the csr run
     - 2 bad words after one armed injection and a write of 0 to ERR_INJECT 24 engine edges after the input release, and the later cases of the same faults
     - the faults that the second ECO fixes, which their RTL keeps (run record "Second functional ECO")
   * - throughput goal of all three configurations (goals: bench_bytes_per_kcycle)
     - 14,674 bytes per 1,000 engine cycles against 16,000
     - as in releases 1.0 to 1.3: the single-port banks bind (run record "Throughput attempts")

Known weak
----------

- Mutants on lzd_engine_eco2: draw 2 stays under both bars (25 of 30, 13 of 20); draw 4 was stopped before its end to free memory for the release run, and draws 6 to 8 were run only where the run record "Mutants", section "Release 1.4", says so. The power-only survivors fail the new RTL check of the branch clock rule, which the sign-off's mutants check does not read, since it reads the RTL without assertions.
- The sign-off runs of lzd_engine and lzd_engine_eco1 did not finish in this release.
- DRC of the second ECO's GDS: 31 windows changed (the XOR against the first ECO's GDS); the only draw on the new GDS is the release run's default one, which read 12 of them with 0 violations, so 19, holding all 27 of the ECO's cells, stay unread on the new GDS (run record "DRC windows of the ECO'd GDS", section "Release 1.4")
- The one-step own equivalence job ended undecided on the second ECO's netlist; the own proof goes through the synthesized netlist in two steps.
- During every scrubber pass the register block keeps the parser, packer, queue read and refetch branches enabled with nothing to do, which the specification's rule for the branch clocks leaves open.
- The bench cannot see at its ports which clk_half phase a use falls in; the sweep's two phases and the review case's odd-edge use rest on the present copy schedule, checked by probes outside the bench.
- Release 1.3's weaknesses stand: the worst functional setup path (+26.3 ps, the literal count), the scrubber's report registers and a clk_sync pulse that moves an aligned divider (review finding ECO-2), setup slack of +12.4 ps at SS on a chain head's scan input in mode func, the M8 lines at the technology LEF's spacing (review finding GR-1), the synthesized cell count, the Liberty models that time every port against clk_eng, and the typical-only SRAM views, on which every drop and power figure is an estimate.

Hand-over
---------

The hand-off is the second ECO's layout, rebuilt by ``make eco2-layout`` and its views by ``make eco2-views``. The hand-off records in runs/handoff come from the development build of commit d46445b, whose final DEF of the second ECO equals that of the release run.


Release 1.3
===========

Release 1.3 of lzd_engine is commit 989402a. It strengthens the testbench against the sign-off's mutants on draws other than the default one, reads more DRC windows of the hand-off GDS, and records the worst functional path of each clock. The RTL, constraints, flow and synthesis script are those of release 1.1 (commit cd6573e), and the ECO's RTL patch and stage those of release 1.2 (commit 1e9ecf5), so the hand-off is the ECO'd layout of release 1.2. The testbench patch of the ECO was brought onto the new testbench. It rests on one ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of commit 989402a, with an empty HOME (the release run of 1.3). Later commits change documents, run records and generated window lists only.

Release 1.3 is not signed off. A new testbench case found a fault of the design that this release keeps (section "Open items"), so the bench, coverage, mutants and gate-level checks are open beside the throughput goal in both configurations.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - check
     - result in the release run of 1.3
   * - sign-off of lzd_engine (the release 1.1 layout, rebuilt)
     - SIGNOFF OPEN: 23 checks pass; bench, coverage, mutants, gatesim and goals open
   * - sign-off of lzd_engine_eco1 (the ECO'd layout)
     - SIGNOFF OPEN: 24 checks pass, frozen among them (328 cells added, 0 moved, 562 nets rerouted); bench, coverage, mutants, gatesim and goals open
   * - ECO'd DEF and GDS against those of release 1.2
     - both final DEF files equal byte for byte; the ECO'd GDS equal apart from the dates of 306 library and structure records
   * - project's own checks on the ECO'd layout
     - The project's own checks on the ECO'd layout pass 7 of 7.

What changed from 1.2
---------------------

- Testbench: new cases in the phase, resets, csr, parity and format runs (tb/lzd_tb_clk.svh, tb/lzd_tb_bank.svh, tb/lzd_tb_ctl.svh), each written from the interface chapter for a survivor of the mutants check, and one harness change that lets a test run the clock that is not at the root. Every check of release 1.2 stays. The twelve runs take 7.0 (lzd_engine_eco1) and 5.6 (lzd_engine, whose csr run stops at the fault) s together in the sign-off's build, against the limit of 40 s.
- Interface chapter: the release latency of each reset in clk_eng edges, a reset still asserted when its aborted job ends, that the clock which is not at the root has no effect, the bank, row and lane of each output byte and the write of a job's last partial word, and the row for CTRL.SCRUB on the edge at which a pass ends.
- Integration notes: software must not write ERR_INJECT while its armed injection can still be used.
- Run records: "Mutants", section "Release 1.3" (draws 1 to 8 before and after, the new cases, every survivor that stays), "DRC windows of the ECO'd GDS", and "Whole sign-off runs", section "Worst functional paths of the ECO'd layout".
- Scripts: scripts/drc_windows.py with ``make eco-drc-draw`` and ``make eco-drc-union``, scripts/gds_same.py, and ``make worst-paths`` (scripts/worst_paths.tcl).

Mutants
-------

The release run's mutants check drew nothing in either configuration, because the csr run fails with no mutant on. Draws 1 to 8 of both configurations were run on the release bench without that one case, before and after the new cases (run record "Mutants", section "Release 1.3"). Before, the bars failed on 10 of the 16 draws. After, both bars hold on 13: draw 2 stays under both in both configurations (25 of 30 and 13 of 20), and draw 4 of lzd_engine_eco1 under the control bar (13 of 20). The new cases caught 33 survivors over the draws and configurations, and each survivor that stays has a row with its reason, seven of them backed by a machine proof run outside the repository and the rest argued. The same bench gives 99.19% of lines and 98.34% of branches.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - bench, csr run, both configurations (bench: run/test=csr), with the gate-level runs of the csr run (gatesim: synth/test=csr, final/test=csr)
     - 2 bad words after one armed injection and a write of 0 to ERR_INJECT 24 engine edges after the input release
     - a fault of the register block's injection handshake, from reading lzd_csr: the write lands one clk_half edge before the done toggle is seen to move, and a second injection is armed. The RTL stays as it is in this release.
   * - coverage and mutants of both configurations (coverage: run, mutants: run)
     - not measured by the sign-off
     - both checks need every run to pass with no mutant on. On the bench without the failing case they give the figures of section "Mutants".
   * - throughput goal of both configurations (goals: bench_bytes_per_kcycle)
     - 14,674 bytes per 1,000 engine cycles against 16,000
     - as in releases 1.0 to 1.2: the single-port banks bind (run record "Throughput attempts")

Known weak
----------

- On the bench without its failing case, draw 2 stays under both mutant bars in both configurations and draw 4 of lzd_engine_eco1 under the control bar. Mutant 106 of draw 5 is caught in lzd_engine_eco1 and not in lzd_engine, by chance of the parity run's random jobs.
- Most survivors that stay rest on reasons that are argued from the RTL and not proved. Seven rest on proofs that were run outside the repository, which holds only their reasons. Three survivors stay open because the interface chapter defines no outcome for them.
- 20 passing drc draws read 458 of the die's 696 windows; 238 were read by none, 109 of them wholly over a macro, and 2 of the ECO's cells lie in them (run record "DRC windows of the ECO'd GDS").
- The worst functional setup path at SS has +26.3 ps, from the token queue's published literal count into the copy engine's literal count, and about 52 ps of its time goes to skew between the queue read and copy branches of the tree (run record "Whole sign-off runs", section "Worst functional paths of the ECO'd layout").
- Release 1.2's weaknesses stand: the scrubber's report registers and a clk_sync pulse that moves an aligned divider (review finding ECO-2), setup slack of +12.4 ps at SS on a chain head's scan input in mode func, the M8 lines at the technology LEF's spacing (review finding GR-1), the synthesized cell count, the Liberty models that time every port against clk_eng, and the typical-only SRAM views, on which every drop and power figure is an estimate.

Hand-over
---------

The hand-off is the ECO'd layout of release 1.2, rebuilt by ``make eco-layout`` and its views by ``make eco-views``. The hand-off records in runs/handoff come from the release build of 1.2, whose DEF the release run of 1.3 gave again byte for byte.


Release 1.2
===========

Release 1.2 of lzd_engine is commit 1e9ecf5. It adds the register SCRUB_FIRST at 0x030, the first row and banks at which the scrubber found a word with bad parity since SCRUB_ERRORS was last cleared, and reads VERSION as 0x4C5A0101 (chapter "lzd_engine interface", section "Registers"). The change is a functional ECO on the final routed database of release 1.1 (specification, sections "First bad row" and "Functional ECO"). The RTL, testbench, constraints, flow and synthesis script of release 1.1 are unchanged, so ``make`` still builds its database, and the release run rebuilt it byte for byte as the frozen start. The RTL and testbench changes are the patches in eco/, which make applies to copies, the change to the layout is the ECO stage eco/eco1.tcl on the routed database, and the result is judged by its own sign-off configuration, lzd_engine_eco1, with the limits of lzd_engine and a [frozen] table. It rests on one ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of commit 1e9ecf5, with an empty HOME (the release run of 1.2), which built the frozen layout, applied the ECO and ran both configurations and the project's own checks on the ECO'd layout. Later commits change documents and run records, and one adds a testbench case after the run (section "After the release run").

Release 1.2 is not signed off: both configurations end SIGNOFF OPEN with one item open, the throughput goal, which the ECO does not touch.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - check
     - result in the release run of 1.2
   * - sign-off of lzd_engine (the release 1.1 layout, rebuilt)
     - SIGNOFF OPEN: 27 checks pass, goals open
   * - sign-off of lzd_engine_eco1 (the ECO'd layout)
     - SIGNOFF OPEN: 28 checks pass, goals open
   * - frozen, on the ECO'd layout against the final DEF of release 1.1
     - passes 5 of 5 (ports, pins, pin order, outline, placement): 328 cells added, 0 moved, 0 removed, 22 resized, 562 nets rerouted, within the targets of 400, 0 and 800
   * - equivalence of the ECO'd netlist
     - equiv (against the synthesis of the patched RTL) and rtl (against the patched RTL) pass 6 of 6 each, with 10,287 registers' next states proved
   * - project's own checks on the ECO'd layout
     - 7 of 7 pass: clock insertion and skew, clock slew, idle power, SLVT share, utilization, four-state, scan shift with every flop probed
   * - hand-off views of the ECO'd layout read back by a top-level session (``make eco-views-readback``)
     - the view SDC of each mode and corner gives the clocks, worst slacks and unconstrained endpoints of the mode's own SDC

What changed from 1.1
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 layout (lzd_engine, release run of 1.2)
     - release 1.2 (lzd_engine_eco1)
   * - registers, synthesized cells
     - 10,241 registers, 56,215 cells
     - 10,291 registers, 56,332 cells
   * - placed cells, cell area
     - 68,104, 9,552.8 um2
     - 68,432, 9,597.6 um2
   * - setup slack, worst mode and corner (sign-off)
     - +12.4 ps, func SS
     - +12.4 ps, func SS
   * - hold slack, worst mode and corner (sign-off)
     - +10.8 ps, shift FF
     - +10.5 ps, shift FF
   * - static drop, VDD / VSS
     - 1.59% (11.1 mV) / 1.90% (13.3 mV)
     - 1.59% (11.1 mV) / 1.90% (13.3 mV)
   * - power at the sustained workload
     - 103.79 mW
     - 103.88 mW
   * - idle standard-cell power (own check)
     - 3.32% (release 1.1 hand-off record)
     - 3.42% (1.29 of 37.7 mW)
   * - signal wire length
     - 667,232 um
     - 670,862 um
   * - router markers, DRC violations, LVS
     - 0, 0 (140 of 696 windows), clean
     - 0, 0 (140 of 696 windows, 27 of them holding 193 of the ECO's 328 cells; with --seed 2, 140 more windows, 24 of them holding 190), clean
   * - scan chains
     - 16 of 639 to 640 flops
     - 16 of 639 to 645 flops, every flop probed by the shift check

The ECO added 50 scan flops and 184 logic cells in the ECO stage and 94 hold buffers in the release flow's ECO stage, and made 22 frozen hold buffers larger in place. Its record is "ECO of release 1.2: the scrubber's first bad row". The specification was reviewed before the patch was finished; its six findings and their fixes are in the design review, section "Review of the first bad row".

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - throughput goal of both configurations (goals: bench_bytes_per_kcycle)
     - 14,674 bytes per 1,000 engine cycles against 16,000
     - as in releases 1.0 and 1.1: the single-port banks bind (run record "Throughput attempts"); not part of this release

Known weak
----------

- No mutant of the sign-off's draw lies in the new logic, in the default draw or in draws with --seed 2 to 5, so the new registers are judged by the bench's cases alone. Those cases were seen to fail on the frozen RTL (the csr and reset_min runs). On the draws with --seed 2 to 5 the bench falls under the mutant bars, with every survivor in logic of release 1.1.
- The scrubber's report registers load on clk_half edges only. A clk_sync pulse that moves an aligned divider would put results between those edges, and SCRUB_FIRST would then miss rows that SCRUB_ERRORS counts. The interface forbids such a pulse, since it also shortens a clk_half period to one engine cycle, and an assertion in the scrubber reports it in simulation (review finding ECO-2).
- The drc check's deck ran on 140 of the die's 696 windows, and on 140 more with --seed 2; the draws overlap in part (215 distinct windows), and 108 of the 328 cells that the ECO added lie in no checked window.
- Release 1.1's weaknesses stand: setup slack of +12.4 ps at SS on a chain head's scan input in mode func, the M8 lines at the technology LEF's spacing (review finding GR-1), the synthesized cell count, the Liberty models that time every port against clk_eng, and the typical-only SRAM views, on which every drop and power figure is an estimate.

After the release run
---------------------

The testbench patch gained one case after the release commit: in the csr run, a CTRL.SCRUB write during a pass, which must not move that pass's timing, written for a survivor in release 1.1's logic (csr's pass_running) that a draw with --seed 2 left. ``signoff run signoff/lzd_engine_eco1.toml --only lock,design,bench,mutants,coverage,gatesim`` with that patch, on the development build, whose ECO'd DEF equals the release build's byte for byte, passed all six: bench 16 of 16 items, coverage 99.20% of lines and 98.37% of branches, gatesim 24 of 24, mutants 90% (27 of 30) and 80% (16 of 20), the same draw and survivors as the release run. Whether the draw with --seed 2 now catches that survivor was not run. The release run itself ran the patch of commit 1e9ecf5.

Hand-over
---------

The hand-off is the ECO'd layout: ``make eco-views`` builds the views of section "Hand-over" of the integration notes into build/eco/flow/views, and ``make eco-handoff-records`` wrote runs/handoff from the release build of 1.2. The release 1.1 layout stays buildable by ``make layout`` and its views by ``make views``.


Release 1.1
===========

Release 1.1 of lzd_engine is commit cd6573e. It changes the power grid and nothing that the drop did not call for: the grid is derived from a drop budget (specification, section "Power grid"), the ECO stage trims hold buffers on setup-critical paths that have hold to spare, and the hand-off views are read back by a top-level session. The RTL, the testbench, the constraints, the floorplan outline, the bump array, the signal layers and the place of the copy engine are those of release 1.0. It rests on one ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of commit cd6573e, with an empty HOME (the release run of 1.1). Later commits change only documents and run records.

Release 1.1 is not signed off: the release run ends SIGNOFF OPEN with one item open, the throughput goal, which is not part of this release. The static IR drop, open in release 1.0, is closed.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - check
     - result in the release run of 1.1
   * - sign-off
     - SIGNOFF OPEN: 26 checks pass, goals open, lock not applicable outside the project folder
   * - project's own checks
     - 7 of 7 pass: clock insertion and skew, clock slew, idle power, SLVT share, utilization, four-state, scan shift
   * - static IR drop
     - passes: 1.57% on VDD (11.0 mV) at the low literal queue and 1.88% on VSS (13.1 mV) at the high literal queue, against 2.5% per rail
   * - hand-off views read back by a top-level session (``make views-readback``)
     - the view SDC of each mode and corner gives the clocks, worst slacks and unconstrained endpoints of the mode's own SDC (run record "Hand-off views")

What changed from 1.0
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (commit 8b496a8)
     - release 1.1 (commit cd6573e)
   * - static drop, VDD
     - 4.33% (30.3 mV), low literal queue
     - 1.57% (11.0 mV), low literal queue
   * - static drop, VSS
     - 7.57% (53.0 mV), high literal queue
     - 1.88% (13.1 mV), high literal queue
   * - power at the sustained workload
     - 103.1 mW
     - 103.8 mW
   * - signal wire length
     - 670,781 um
     - 667,232 um
   * - global-route overflow, router markers, DRC violations
     - 0, 0, 0
     - 0, 0, 0 (the deck on 140 of 696 windows, and on 140 others with --seed 2)
   * - setup slack, func, SS (sign-off)
     - +22.6 ps
     - +12.4 ps
   * - hold slack, every mode, FF (sign-off)
     - +7.6 ps
     - +10.8 ps (shift, m_rf_rdata[26] into the refetch unit)
   * - ECO stage, setup at SS / hold at FF (flow's own timing, margins 12 and 10 ps)
     - +26.2 / +10.9 ps
     - +22.2 / +12.0 ps

The setup slack at the sign-off is 10 ps lower than in release 1.0, on the same kind of path: scan_in into the SI pin of a chain head in mode func. It stays above the ECO stage's setup margin of 12 ps, and the hold slack rose by 3.2 ps. The project's own checks read insertion of 321.6 / 241.1 / 198.6 ps at clk_eng (SS / TT / FF), skew of 39.4 ps in clk_eng at SS, idle power of 3.32% and an SLVT share of 19.75% (release 1.0: 14.96%).

The grid's run record is "Power grid from the drop budget" (estimates, layouts, the sign-off's power and ir checks), and the findings of its review are in the design review, section "Review of the power grid". A first release run on commit 67ef9a1 failed the sign-off's drc check on rule V6.S.1-2-3 (87 markers, the V6 arrays of the macro pin stacks 34 nm apart); everything else in it passed or stayed open as listed here. Commit cd6573e keeps three V6 cuts at 48 nm.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - throughput goal (goals: bench_bytes_per_kcycle)
     - 14,674 bytes per 1,000 engine cycles against 16,000
     - as in release 1.0: the single-port banks bind (run record "Throughput attempts"); not part of this release

Known weak
----------

- The setup slack at SS is +12.4 ps, on scan_in[14] to the SI pin of a copy engine flop in mode func; the scan-input heads of the chains have the narrowest windows of the block.
- The M8 lines keep the technology LEF's 0.04 um spacing; the design rule manual's M8.S.5 to M8.S.8, worded by edge length, would ask 1 um between long M8 shapes. The sign-off's DRC counts those rules among the ones that stock blocks break and does not judge them (review finding GR-1).
- The drop figures rest on the SRAM views' power (typical only) and the specification's macro charge, and are estimates as the sign-off notes.
- Release 1.0's other weaknesses stand: the synthesized cell count of 56,215, the Liberty models that time every port against clk_eng, and the typical-only SRAM views.

Hand-over
---------

As in release 1.0 (section "Hand-over" below), built by ``make views`` and ``make handoff-records`` from the release run of 1.1. Release 1.0 stays buildable from commit 8b496a8.

Release 1.0
===========

Release 1.0 of lzd_engine is commit 8b496a8 and rests on one ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of that commit, with an empty HOME (the release run). Later commits change only documents and run records. Release 1.0 is not signed off: the release run ends SIGNOFF OPEN with two items open, the static IR drop at the queue macros and the throughput goal. ``signoff run signoff/lzd_engine.toml --release`` on the same build ends SIGNOFF FAIL, with 26 checks passing and ir and goals failing, since the release bars let nothing stay open.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - check
     - result in the release run
   * - sign-off
     - SIGNOFF OPEN: 25 checks pass, ir and goals open, lock not applicable outside the project folder
   * - project's own checks
     - 7 of 7 pass: clock insertion and skew, clock slew, idle power, SLVT share, utilization, four-state, scan shift
   * - ``--release``
     - SIGNOFF FAIL, with 26 checks passing and ir and goals failing, since the release bars let nothing stay open

The lock check needs the project's own folder and is not applicable in a clean checkout elsewhere. ``signoff run signoff/lzd_engine.toml --only lock`` in the project's folder passed 2 of 2 items.

Open items
----------

Each stands in signoff/pending with its figure.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - static IR drop (ir)
     - 4.33% on VDD (30.3 mV) and 7.57% on VSS (53.0 mV) against 2.5% per rail
     - each queue macro draws about 6 mW on 281 um2, and its VSS strap lies 43 um from the nearest VSS bump of the assumed array. On a bump pad with via arrays a queue macro reads under 2.5%, but every such arrangement tried moved the copy engine out of the south strip and overflowed global routing (run record "IR drop at the queue macros")
   * - throughput goal (goals: bench_bytes_per_kcycle)
     - 14,674 bytes per 1,000 engine cycles against 16,000
     - the single-port banks bind: second matches deferred for a possible bank conflict and forced write-backs. Three attempts were built (run record "Throughput attempts"), and the cycle model bounds these banks inside the 8-cycle loop at 15,363 to 16,000 bytes per 1,000 cycles

Everything else that the sign-off judges passes in modes func and shift at SS, TT and FF. The figures are in the README's table and in the run record "Whole sign-off run".

Known weak
----------

- Hold slack at FF is +7.6 ps, on scan_in[15] to a packer flop's SI pin. The ECO stage works to 10 ps of hold margin, and the sign-off has read hold up to 6.5 ps worse than the flow.
- The control mutant bar is met with 75% (15 of 20) against 70%; the survivors and the reasons why no test reaches them are in the run record "Mutants".
- The synthesized cell count is 56,215 against the requirements' estimate of about 48,000. Two sequences per copy cycle added about 8,900 cells, and the plan gives the new size.
- The Liberty models time every port against clk_eng; a top that uses them adds the multicycles given in the integration notes.
- Every figure that rests on the SRAM views (typical only, derated by 10%) is an estimate.

Hand-over
---------

The top-level team receives what the integration notes list in their section "Hand-over": the routed database and GDS, the LEF, the netlists, SPEF and Liberty models at SS, TT and FF, the constraints of modes func and shift for each corner, all built by ``make views`` from the release run's routed database; the per-pair skew report and the idle-power record in runs/handoff, made by ``make handoff-records`` on the release build; and the specification, the interface chapter and the integration notes.
