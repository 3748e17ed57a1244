Runs
====

One line per run that decided something. Setup is at SS with 5% derates and 30 ps of uncertainty, hold at FF; placement figures use ideal clocks. Records of each run are in the files named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS clk_eng (ps)
     - TNS (ps)
     - hold (ps)
     - overflow (tracks)
     - DRC markers
     - cells / core (um)
     - record
   * - first integrated placement, commit 6b931b1
     - detailed placement
     - -175.1
     - -86,700
     - not timed
     - not routed
     - not routed
     - 47,088 / 280.2 x 233.5
     - placement_first.rst
   * - reset alignment on clk_half, commit 1af40e9
     - detailed placement
     - -88.7
     - -428
     - not timed
     - not routed
     - not routed
     - 47,458 / 280.3 x 233.6
     - copy_bytes.rst
   * - trial chain on the real RTL, macros moved onto the track grid by hand
     - GDS (with LAYOUT_KEEP_GOING)
     - -69.7 after routing (s_in_tready, since fixed)
     - -70.8
     - +8.5
     - 1
     - 1,228 grid vias (V8.S.1-2), 5 outside the grid
     - 47,332 / 280 x 233
     - layout_first.rst (trial section)
   * - copy engine paths shortened, commit a8b2a00
     - detailed placement
     - -66.1
     - -2,433
     - not timed
     - not routed
     - not routed
     - 47,253 / 280.1 x 233.5
     - copy_bytes.rst, commit message
   * - macro pins on tracks, port buffers, root cells fixed
     - global route (stopped on overflow)
     - +15.2 placed, +17.9 after the tree, +9.2 at global route
     - 0
     - +12.0
     - 5
     - about 1,000 at the queue pins in the diagnostic run
     - 47,253 / 280.1 x 233.5
     - layout_first.rst
   * - CI chain at commit c2d31b2 with the RTL of 1e4d216
     - detailed placement, equivalence, early sign-off
     - -72.5
     - not recorded
     - not timed
     - not routed
     - not routed
     - 47,838 / 280.3 x 233.8
     - this table
   * - chain at commit 7073e85 (queue pin offset, strip below the bank row, setup repair at placement)
     - GDS with LAYOUT_KEEP_GOING unset
     - +58.8 placed, +7.4 after routing (flow's own timing)
     - 0
     - +3.0 at FF
     - 0
     - 0 router markers
     - 47,838 / 280.3 x 233.8
     - routing_clean.rst
   * - first whole sign-off run, on that chain
     - SIGNOFF FAIL: structure, electrical (s_in_tready unbuffered), ir, mutants
     - +1.3 (sign-off, SS)
     - 0
     - +9.1 (sign-off)
     - 0
     - 0 router markers, 0 DRC violations
     - 47,838 / 280.3 x 233.8
     - ir_first.rst, mutants.rst
   * - ``make signoff`` on a clean checkout of commit cf71680
     - SIGNOFF FAIL: electrical (scan enable tree slew); open: ir, goals
     - +0.7 (sign-off, SS)
     - 0
     - +7.4 (sign-off, FF shift)
     - 0
     - 0 router markers, 0 DRC violations
     - 47,838 / 280.3 x 233.8
     - commit message of f0a8e6c
   * - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit f0a8e6c
     - SIGNOFF OPEN: 25 pass; open: ir, goals; own checks 7 of 7
     - +46.4 placed, +24.6 (sign-off, SS)
     - 0
     - +6.5 (sign-off, FF)
     - 0
     - 0 router markers, 0 DRC violations
     - 47,838 / 280.3 x 233.8
     - signoff.rst, signoff.csv
   * - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 2430c07 (M8 straps over the macros, every 10 rows)
     - SIGNOFF OPEN: 25 pass; open: ir (4.3% VDD, 7.5% VSS), goals; own checks 7 of 7
     - +47.8 placed, +5.6 (sign-off, SS)
     - 0
     - +13.1 (sign-off, FF)
     - 0
     - 0 router markers, 0 DRC violations
     - 47,838 / 280.3 x 233.8
     - signoff.rst, signoff.csv, ir_first.rst
   * - two sequences per copy cycle, first synthesis, commit 842ab6d (``make place``)
     - global placement with setup repair; bench 16 of 16, 13,878 bytes per 1,000 engine cycles
     - -22.3 placed
     - -1,648
     - not timed
     - not routed
     - not routed
     - 56,250 / 280.3 x 233.8
     - two_sequences.rst
   * - the current token's counts clipped in registers, commit f1afc42 (``make place``, ``make mutants``)
     - global placement with setup repair; bench 16 of 16, 13,878; mutants 86.7% / 70%
     - +8.4 placed
     - 0
     - not timed
     - not routed
     - not routed
     - 56,179 / 280.3 x 233.8
     - two_sequences.rst
   * - bank busy only for due words, placement of commit 75825e2 (``make place``, 4 threads)
     - detailed placement, equivalence, early sign-off
     - +34.9
     - 0
     - not timed
     - not routed
     - not routed
     - 47,307 / 280.3 x 233.8
     - bank_busy.rst
   * - ``make place layout views handoff-records`` on commit 8a097cf (layout inputs of fc8c8e5)
     - GDS, hand-off views and records; whole sign-off not run
     - +47.8 placed, +13.2 (flow's own final timing, SS)
     - 0
     - +12.3 (flow's own, FF)
     - 0
     - 0 router markers
     - 47,838 / 280.3 x 233.8
     - handoff_views.rst, handoff/
   * - east column sized to the packer, ECO setup margin 5 ps, frozen netlist (scratch worktree)
     - GDS, sign-off slack and electrical checks
     - +57.0 placed, +3.4 (sign-off, SS)
     - 0
     - +13.6 (sign-off, FF)
     - 0
     - 0 router markers
     - 47,838 / 280.3 x 233.8
     - east_column.rst
   * - the same with an ECO setup margin of 12 ps
     - GDS, sign-off slack and electrical checks
     - +57.0 placed, +12.6 (sign-off, SS)
     - 0
     - +13.6 (sign-off, FF)
     - 0
     - 0 router markers
     - 47,838 / 280.3 x 233.8
     - east_column.rst
   * - two sequences per copy cycle with the bank busy rule, placement density 0.6
     - global route (stopped on overflow); bench 14,674, mutants 90% / 75%
     - +9.3 placed
     - 0
     - not timed
     - 22
     - not routed
     - 56,215 / 280.3 x 233.8
     - throughput_attempts.rst
   * - the same, placement density 0.5
     - GDS (flow's own timing)
     - +19.7 placed, +26.2 after the ECO stage
     - 0
     - +10.9 (flow's own, FF)
     - 0
     - 0 router markers
     - 56,215 / 280.3 x 233.8
     - throughput_attempts.rst
   * - queue macros on bump pads beside bank 0, four arrangements
     - global route (stopped on overflow)
     - -83.4 to +19.4 placed
     - not recorded
     - not timed
     - 10 to 145
     - not routed
     - 56,215 / 280.3 x 233.8
     - ir_queue.rst
   * - make signoff on a clean checkout of commit dad45cf (release candidate, 4 threads)
     - whole sign-off and own checks: SIGNOFF OPEN, 25 pass, ir and goals open; own checks 7 of 7
     - +19.7 placed, +22.6 (sign-off, SS)
     - 0
     - +7.6 (sign-off, FF)
     - 0
     - 0 router markers, drc and lvs pass
     - 56,215 / 280.3 x 233.8
     - this table
   * - make signoff SIGNOFF_FLAGS=--record THREADS=8 on a clean checkout of commit 8b496a8 (release run)
     - whole sign-off and own checks: SIGNOFF OPEN, 25 pass, ir and goals open; own checks 7 of 7; --release on the same build SIGNOFF FAIL
     - +19.7 placed, +22.6 (sign-off, SS)
     - 0
     - +7.6 (sign-off, FF)
     - 0
     - 0 router markers, drc and lvs pass
     - 56,215 / 280.3 x 233.8
     - signoff.rst, signoff.csv
   * - grid of release 1.1 at commit 5906aaa (every second stack below the bank row, west column included; 4 threads)
     - GDS, sign-off power and ir only: ir VSS 2.65% at the row start east of the queue macros
     - -18.9 placed, +17.2 after the ECO stage
     - 0
     - +13.1 (flow's own, FF)
     - 0
     - 0 router markers
     - 56,215 / 280.3 x 233.8
     - ir_grid.rst
   * - the same with all stacks kept in the west column, reserve 5% (commit d511411)
     - global route (stopped on overflow)
     - -3.2 placed
     - 0
     - not timed
     - 1
     - not routed
     - 56,215 / 280.3 x 233.8
     - ir_grid.rst
   * - the same with the reserve of release 1.0, 10% (commit dd0c4f5)
     - GDS, sign-off power and ir only: ir passes, VDD 1.57%, VSS 1.88%
     - -3.2 placed, +22.2 after the ECO stage
     - 0
     - +12.0 (flow's own, FF)
     - 0
     - 0 router markers
     - 56,215 / 280.3 x 233.8
     - ir_grid.rst
   * - stacks at the rail ends east of the queue macros (commit aa48849)
     - ECO stage (fault: setup 9.7 ps under the 12 ps margin); 13.5 ps with the BUFx2 trim of commit b8461c8
     - not recorded
     - 0
     - +11.1 (flow's own, FF, with the trim)
     - 0
     - 0 router markers
     - 56,215 / 280.3 x 233.8
     - ir_grid.rst
   * - make signoff SIGNOFF_FLAGS=--record THREADS=8 on a clean checkout of commit 67ef9a1 (first release run of 1.1)
     - whole sign-off and own checks: SIGNOFF FAIL on drc (V6.S.1-2-3, 87 markers); ir passes; goals open; own checks 7 of 7
     - -3.2 placed, +12.4 (sign-off, SS)
     - 0
     - +10.8 (sign-off, shift FF)
     - 0
     - 0 router markers, 87 DRC violations (V6)
     - 56,215 / 280.3 x 233.8
     - signoff.rst, ir_grid.rst
   * - make signoff SIGNOFF_FLAGS=--record THREADS=8 on a clean checkout of commit cd6573e (release run of 1.1)
     - whole sign-off and own checks: SIGNOFF OPEN, 26 pass, goals open; own checks 7 of 7
     - -3.2 placed, +12.4 (sign-off, SS)
     - 0
     - +10.8 (sign-off, shift FF)
     - 0
     - 0 router markers, 0 DRC violations (with --seed 2 too), lvs passes
     - 56,215 / 280.3 x 233.8
     - signoff.rst, signoff.csv, ir_grid.rst
   * - release 1.2 ECO stage, first version with the new loads straight on the frozen nets (development build of the release 1.1 layout)
     - ECO stage alone: 215 cells added, routed with 0 markers; a frozen path from scrub_write into a bank port's reuse_valid at -57.4 ps and 85 slew violations on the new nets
     - -57.4 (flow's own, SS)
     - -143.0
     - -5.8 (flow's own, FF)
     - 0
     - 0 router markers
     - 56,332 synthesized / 280.3 x 233.8
     - eco_first_bad_row.rst
   * - make signoff SIGNOFF_FLAGS=--record THREADS=8 on a clean checkout of commit 1e9ecf5 (release run of 1.2)
     - release 1.1 layout, ECO, both sign-offs: lzd_engine SIGNOFF OPEN, 27 pass; lzd_engine_eco1 SIGNOFF OPEN, 28 pass with frozen; goals open in both; own checks on the ECO'd layout 7 of 7
     - +12.4 (sign-off, SS) in both
     - 0
     - +10.8 (lzd_engine) and +10.5 (lzd_engine_eco1), sign-off, shift FF
     - 0
     - 0 router markers, 0 DRC violations, lvs passes, in both
     - 56,332 synthesized (56,215 frozen) / 280.3 x 233.8
     - signoff.rst, signoff.csv, eco_first_bad_row.rst
   * - signoff run CONFIG --only mutants with --seed 2 to 8 and the default draw, both configurations, on the bench of commit bc0aa96 and again on that of 989402a without its failing case
     - mutants check alone: before, the bars fail on draws 2, 3, 5 and 8 (lzd_engine) and 2, 3, 4, 5, 7 and 8 (lzd_engine_eco1); after, the bars hold on 13 of 16; draw 2 stays under both in both configurations and draw 4 of lzd_engine_eco1 under the control bar
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - RTL only
     - mutants.rst
   * - signoff run signoff/lzd_engine_eco1.toml --only drc with the default draw and --seed 2 to 20 on the ECO'd GDS
     - drc check alone: every draw passes 3 of 3 items with 0 violations; 458 of 696 windows read
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0 DRC violations in every draw
     - 56,332 synthesized / 280.3 x 233.8
     - drc_windows.rst, drc/union.txt
   * - make signoff SIGNOFF_FLAGS=--record THREADS=8 on a clean checkout of commit 989402a (release run of 1.3)
     - release 1.1 layout, ECO, both sign-offs: lzd_engine SIGNOFF OPEN, 23 pass; lzd_engine_eco1 SIGNOFF OPEN, 24 pass with frozen; bench (csr run, design fault), coverage, mutants, gatesim and goals open in both; own checks pass 7 of 7.
     - +12.4 (sign-off, SS) in both; +26.3 on the worst functional path
     - 0
     - +10.8 (lzd_engine) and +10.5 (lzd_engine_eco1), sign-off, shift FF
     - 0
     - 0 router markers, 0 DRC violations, lvs passes, in both
     - 56,332 synthesized (56,215 frozen) / 280.3 x 233.8
     - signoff.rst, signoff.csv, mutants.rst
   * - make eco2-layout, first run on the development build (commit 7e97e9a)
     - ECO 2 stage, repair, fill, GDS; then the sign-off's equiv check fails on csr_rdata[0] and [1]: the VERSION read was missing from the stage
     - -64.4 after the stage, +16.5 after repair (the flow's own estimate, SS)
     - 0
     - +13.2 (FF)
     - 0
     - 0 router markers
     - 21 cells added
     - eco2_inject_order.rst
   * - make eco2-layout on the development build with the review's reset term and the pass-end term (commits 54e8cbb to a4d8a4e)
     - ECO 2 stage to GDS; the sign-off's equiv check fails on u_scrubber.scrub_done: the pass-end term took scrub_done's own hold
     - -68.0 after the stage, +16.5 after repair
     - 0
     - +13.2 (FF)
     - 0
     - 0 router markers
     - 27 cells added
     - eco2_inject_order.rst
   * - make eco2-layout on the development build, commit bc3d30a and later (the release's stage)
     - ECO 2 stage to GDS; the sign-off's equiv, frozen, structure, crossings and design checks pass, and the own two-step proof ends EQUIVALENT
     - -69.3 after the stage, +16.5 after repair; +14.4 at func SS in the view read-back
     - 0
     - +13.2 (FF)
     - 0
     - 0 router markers, 46 nets touched
     - 27 cells added, 0 moved
     - eco2_inject_order.rst
   * - make signoff SIGNOFF_FLAGS=--record THREADS=8 on a clean checkout of commit 635f590 (release run of 1.4), with its lzd_engine_eco2 sign-off run again alone
     - all layouts and both ECOs; lzd_engine_eco2 SIGNOFF OPEN, 28 pass, goals (throughput) open; lzd_engine and lzd_engine_eco1 stopped before their verdicts; own checks 7 of 7
     - +12.3 (sign-off, func SS)
     - 0
     - +10.5 (sign-off, shift FF)
     - 0
     - 0 router markers, 0 DRC violations on the default draw, lvs passes
     - 56,600 synthesized / 280.3 x 233.8; 27 cells added, 0 moved
     - signoff.rst, signoff.csv, eco2_inject_order.rst
   * - make grade-timing-eco2: the second ECO's routed layout of release 1.4 timed at 862, 1,724 and 3,448 ps, no new layout
     - timing only; mode func at SS and FF, mode shift not timed by the own script
     - -68.7 (func SS, 289 failing endpoints)
     - -7,464
     - +13.1 (FF)
     - not routed again
     - not run
     - 56,600 / 280.3 x 233.8
     - grade_timing_eco2.rst
   * - make grade-layout run 1, speed grade with lzd_engine's settings
     - global route, stopped at the slack floor
     - -63.1 placed, -72.1 after the tree, -50.7 at global route
     - -1,979 (after the tree)
     - +1.2 (FF, after the tree)
     - 0
     - not routed
     - 57,681 / 280.3 x 233.8
     - grade_layout.rst
   * - make grade-layout run 2, chain ends at the pins, sized scan flops, high effort, 30 ps of skew on purpose
     - ECO stage (fault: hold)
     - -39.6 placed, +6.2 after the tree, +12.0 after the ECO stage
     - 0
     - -10.9 (FF, chain heads)
     - 0
     - 0 router markers
     - 57,681 / 280.3 x 233.8
     - grade_layout.rst
   * - make grade-layout run 3a, as run 2 with lzd_engine's tree; sign-off timing checks on it
     - GDS with LAYOUT_KEEP_GOING
     - +6.3 after the tree, +12.7 after the ECO stage; every setup item passes in the sign-off
     - 0
     - -15.3 (sign-off, func FF, chain heads)
     - 0
     - 0 router markers
     - 57,681 / 280.3 x 233.8
     - grade_layout.rst
   * - make grade-layout run 3b, chain heads back in their slices
     - stopped at global routing
     - -32.1 after the tree
     - not recorded
     - -17.2 (after the tree)
     - not routed
     - not routed
     - 57,681 / 280.3 x 233.8
     - grade_layout.rst
   * - make grade-layout run 4, scan inputs timed for hold alone in mode func; development sign-off of lzd_engine_1160 on it
     - GDS; sign-off 26 checks pass, slack (clk_sync hold), goals (bench_bytes_per_kcycle) and record fail
     - +14.0 after the tree, +12.8 after the ECO stage, +27.5 (sign-off)
     - 0
     - -16.0 (sign-off, func FF, clk_sync)
     - 0
     - 0 router markers, drc 3 of 3 on the default draw, lvs 7 of 7
     - 57,681 / 280.3 x 233.8; 19.8% SLVT
     - grade_layout.rst, release.rst
   * - make grade-layout run 5, a buffer 60 um away for wire delay at clk_sync (not kept)
     - trial stage after the ECO stage
     - -41.8 at clk_sync after the stage
     - not recorded
     - +12.9 (FF, clk_sync)
     - 0
     - not recorded
     - 57,682 / 280.3 x 233.8
     - grade_layout.rst
   * - make signoff SIGNOFF_FLAGS=--record THREADS=8 on a clean checkout of commit 2b9f449 (release run of 1.5), nothing beside it
     - every level to GDS and views; lzd_engine_1160 SIGNOFF OPEN (26 pass; slack at clk_sync, goals), lzd_engine_eco2 OPEN (28 pass; goals), lzd_engine OPEN (23 pass) and lzd_engine_eco1 OPEN (24 pass) on their rows; own checks 7 of 7 on both hand-off layouts
     - +27.5 (grade, func SS); +12.3 (lzd_engine_eco2)
     - 0
     - -16.0 (grade, func FF, clk_sync, listed); +10.5 (lzd_engine_eco2, shift FF)
     - 0
     - 0 router markers and 0 DRC violations on the default draw in all four, lvs passes
     - 57,681 (grade) and 56,600 synthesized / 280.3 x 233.8
     - release.rst, signoff.csv, grade_layout.rst
   * - make eco3-layout, the third ECO on release 1.4's routed database (development build of release 1.6)
     - GDS; frozen 5 of 5 (23 cells added, 0 moved, 46 nets rerouted), eco3-equiv EQUIVALENT in both steps, own checks 7 of 7
     - +16.5 (flow), +12.5 (sign-off --only slack)
     - 0
     - +13.2 (flow, FF), +10.5 (sign-off)
     - 0
     - 0 router markers; drc draws 11, 14, 43 pass with 0 violations, 20 of the 40 changed windows unread
     - 23 cells on 56,600 synthesized / 280.3 x 233.8
     - eco3_reset_drain.rst, drc_windows.rst
   * - make grade-layout run 6, the RTL under the three patches (development build of release 1.6)
     - GDS; sign-off --only slack,electrical: every timing item met, clk_sync included
     - +12.4 (flow), +13.3 (sign-off, func SS, clk_sync)
     - 0
     - +5.5 (flow, FF), +6.6 (sign-off, func FF, clk_sync)
     - 0
     - 0 router markers
     - 57,125 / 280.3 x 233.8; 11.6% SLVT
     - grade_layout.rst

   * - make signoff SIGNOFF_FLAGS=--record THREADS=8 on a clean checkout of commit 80385e3 (first release run of 1.6)
     - every level to GDS and views; lzd_engine_eco3 SIGNOFF OPEN (27 pass, lock had nothing to compare; goals), lzd_engine_1160 SIGNOFF OPEN (26 pass; goals); own checks of the third ECO failed to start (the two own checks copied the sources at once), so make signoff failed
     - +12.5 (eco3, func SS); +13.3 (grade, func SS, clk_sync)
     - 0
     - +10.5 (eco3, shift FF); +6.6 (grade, func FF, clk_sync)
     - 0
     - routing 6 of 6 and 0 DRC violations on the default draw in both, lvs 7 of 7
     - 56,646 (eco3 RTL) and 57,125 (grade) synthesized / 280.3 x 233.8
     - signoff.rst
   * - make signoff SIGNOFF_FLAGS=--record THREADS=8 on a clean checkout of commit 0a6b5ec (release run of 1.6), no other run beside it
     - every level to GDS and views; lzd_engine_eco3 SIGNOFF OPEN (28 pass; goals), lzd_engine_1160 SIGNOFF OPEN (27 pass; goals); own checks 7 of 7 on both layouts
     - +12.5 (eco3, func SS); +13.3 (grade, func SS, clk_sync)
     - 0
     - +10.5 (eco3, shift FF); +6.6 (grade, func FF, clk_sync)
     - 0
     - routing 6 of 6 and 0 DRC violations on the default draw in both, lvs 7 of 7
     - 56,646 (eco3 RTL) and 57,125 (grade) synthesized / 280.3 x 233.8
     - release.rst, signoff.rst, signoff.csv
