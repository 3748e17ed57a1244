Whole sign-off runs
===================

Release 1.6
-----------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean checkout of commit 0a6b5ec in a
folder beside the locked files, with an empty HOME and no other run beside it (the release run of 1.6).
It built every stage: the release 1.1 layout and the first two ECOs', whose final DEF files equal
those of releases 1.4 and 1.5 byte for byte, and the third ECO's and the grade's, whose final DEF
files equal the development build's. runs/signoff.csv took 18 figures of lzd_engine_eco3 and 19 of
lzd_engine_1160. lzd_engine_eco3, the hand-off::

   signoff 1.6d: lzd_engine_eco3 (block, asap7); logs in /var/cache/lzd/rel16b/build/signoff/lzd_engine_eco3
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 89 s
   PASS  structure    7 of 7 items passed, 133 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 334 s
   PASS  equiv        6 of 6 items passed, 546 s
   PASS  frozen       5 of 5 items passed, 556 s
   PASS  lvs          7 of 7 items passed, 892 s
   PASS  coverage     3 of 3 items passed, 1035 s
   PASS  bench        16 of 16 items passed, 1036 s
   PASS  placement    4 of 4 items passed, 1206 s
   PASS  rtl          6 of 6 items passed, 1238 s
   PASS  electrical   13 of 13 items passed, 1271 s
   PASS  parasitics   3 of 3 items passed, 1277 s
   PASS  slack        42 of 42 items passed, 1281 s
   PASS  corners      11 of 11 items passed, 1282 s
   PASS  grid         7 of 7 items passed, 1396 s
   PASS  crossings    3 of 3 items passed, 1790 s
   PASS  power        3 of 3 items passed, 2240 s
   PASS  gatesim      24 of 24 items passed, 3518 s
   PASS  ir           2 of 2 items passed, 3533 s
   PASS  macros       11 of 11 items passed, 3583 s
   PASS  exceptions   3 of 3 items passed, 4072 s
   PASS  constrained  19 of 19 items passed, 4073 s
   PASS  clocks       16 of 16 items passed, 4073 s
   PASS  sdc          21 of 21 items passed, 4074 s
   PASS  routing      6 of 6 items passed, 4700 s
   PASS  drc          3 of 3 items passed, 5038 s
   PASS  mutants      2 of 2 items passed, 5309 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        4 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lzd_engine_eco3 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

lzd_engine_1160, the speed grade, passed the same checks less frozen, with rtl 7 of 7, and ended::

   SIGNOFF OPEN lzd_engine_1160 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed 7 of 7 on both layouts (build/eco3/own/own_checks.txt and
build/grade/own/own_checks.txt).

The first release run, the same command on a clean checkout of commit 80385e3 in a folder with no
locked files beside it, built the same five final DEF files and ended both sign-offs with the same
verdicts and figures, its lock check having nothing to compare. make signoff then failed in its
second batch, where the own checks of the third ECO stopped after 2 s::

   cp: target 'build/eco3/src.new/': No such file or directory
   make[1]: *** [eco/eco3.mk:14: eco3-sources] Error 1

Both own checks start from eco3-sources, which empties and refills build/eco3/src.new, and make
signoff starts them together, so the second copy removed the folder that the first was filling.
The copy now holds a lock on build/eco3/sources.lock for its whole recipe (commit 0a6b5ec). Six
pairs of copies started together failed 6 of 6 before the change and 0 of 6 after it, each copy
equal to the release build's. The grade's own checks of the first run were stopped to start the
release run again.

Release 1.4
-----------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean checkout of commit 635f590 in a
folder beside the project's, with an empty HOME (the release run of 1.4). It built every stage:
the release 1.1 layout and the first ECO's, whose final DEF files equal those of release 1.3 byte
for byte, and the second ECO's, whose final DEF equals the development build's and whose GDS
equals it apart from the dates of 308 library and structure records. Its sign-off phase was
resumed in the same checkout after the disk filled, and the lzd_engine_eco2 run, which the
kernel's OOM killer ended there, was run again alone with ``signoff run
signoff/lzd_engine_eco2.toml -j 6 --record`` (55 minutes, exit 0; doc/release.rst, section
"Release run"). runs/signoff.csv took its 18 figures. lzd_engine and lzd_engine_eco1 were stopped
before their verdicts to keep memory for it. lzd_engine_eco2, the hand-off::

   signoff 1.6d: lzd_engine_eco2 (block, asap7); logs in /var/cache/lzd/rel14b_build/signoff/lzd_engine_eco2
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 97 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 180 s
   PASS  crossings    3 of 3 items passed, 228 s
   PASS  equiv        6 of 6 items passed, 397 s
   PASS  frozen       5 of 5 items passed, 518 s
   PASS  coverage     3 of 3 items passed, 534 s
   PASS  rtl          6 of 6 items passed, 546 s
   PASS  placement    4 of 4 items passed, 547 s
   PASS  bench        16 of 16 items passed, 557 s
   PASS  lvs          7 of 7 items passed, 723 s
   PASS  grid         7 of 7 items passed, 1120 s
   PASS  electrical   13 of 13 items passed, 1127 s
   PASS  parasitics   3 of 3 items passed, 1129 s
   PASS  slack        42 of 42 items passed, 1132 s
   PASS  corners      11 of 11 items passed, 1133 s
   PASS  power        3 of 3 items passed, 1630 s
   PASS  macros       11 of 11 items passed, 1685 s
   PASS  gatesim      24 of 24 items passed, 1916 s
   PASS  ir           2 of 2 items passed, 2229 s
   PASS  exceptions   3 of 3 items passed, 2949 s
   PASS  clocks       16 of 16 items passed, 2950 s
   PASS  constrained  19 of 19 items passed, 2950 s
   PASS  sdc          21 of 21 items passed, 2951 s
   PASS  routing      6 of 6 items passed, 3057 s
   PASS  drc          3 of 3 items passed, 3140 s
   PASS  mutants      2 of 2 items passed, 3270 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        4 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lzd_engine_eco2 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Release 1.3
-----------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean checkout of commit 989402a in a
folder beside the project's, with an empty HOME (the release run of 1.3, 2 hours 18 minutes, exit
0). It rebuilt the release 1.1 layout and the ECO'd layout, whose final DEF files equal those of
the release run of 1.2 byte for byte and whose ECO'd GDS equals release 1.2's apart from the dates
of its 306 library and structure records, wrote the hand-off views, ran both configurations and
the project's own checks. runs/signoff.csv came out unchanged. lzd_engine ended with::

   SIGNOFF OPEN lzd_engine (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

lzd_engine_eco1, the ECO'd layout::

   signoff 1.6d: lzd_engine_eco1 (block, asap7); logs in build/signoff/lzd_engine_eco1
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 71 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 189 s
   PASS  crossings    3 of 3 items passed, 195 s
   OPEN  coverage     1 of 2 items passed, 332 s
   PASS  equiv        6 of 6 items passed, 334 s
   OPEN  bench        15 of 16 items passed, 342 s
   OPEN  mutants      0 of 1 items passed, 344 s
   PASS  frozen       5 of 5 items passed, 469 s
   PASS  rtl          6 of 6 items passed, 662 s
   PASS  lvs          7 of 7 items passed, 710 s
   PASS  grid         7 of 7 items passed, 824 s
   PASS  placement    4 of 4 items passed, 845 s
   PASS  macros       11 of 11 items passed, 1125 s
   PASS  parasitics   3 of 3 items passed, 1132 s
   PASS  electrical   13 of 13 items passed, 1132 s
   PASS  slack        42 of 42 items passed, 1137 s
   PASS  corners      11 of 11 items passed, 1141 s
   OPEN  gatesim      22 of 24 items passed, 1144 s
   PASS  power        3 of 3 items passed, 1145 s
   PASS  ir           2 of 2 items passed, 1659 s
   PASS  drc          3 of 3 items passed, 1766 s
   PASS  routing      6 of 6 items passed, 2723 s
   PASS  exceptions   3 of 3 items passed, 2758 s
   PASS  clocks       16 of 16 items passed, 2759 s
   PASS  constrained  19 of 19 items passed, 2759 s
   PASS  sdc          21 of 21 items passed, 2760 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        4 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lzd_engine_eco1 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: antenna, rebuilt, levels, faults, record
   PASS own-clock-report (log build/eco/own/own-clock-report.log)
   PASS own-clock-slew (log build/eco/own/own-clock-slew.log)
   PASS own-idle-power (log build/eco/own/own-idle-power.log)
   PASS own-slvt-share (log build/eco/own/own-slvt-share.log)
   PASS own-utilization (log build/eco/own/own-utilization.log)
   PASS own-four-state (log build/eco/own/own-four-state.log)
   PASS own-scan-shift (log build/eco/own/own-scan-shift.log)

The open items are the csr run's design fault (bench run/test=csr and gatesim synth/test=csr and
final/test=csr, each failing on the same ERR_INJECT case), the coverage and mutants checks, which
measure nothing while a run fails with no mutant on, and the throughput goal, each with its row
in signoff/pending. The drc check's own draw passed on its 140 windows in both configurations, and
the figures of frozen, slack, ir and power are those of the release run of 1.2. The project's own
checks on the ECO'd layout passed 7 of 7.

Release 1.2
-----------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean checkout of commit 1e9ecf5 in a
folder beside the project's, with an empty HOME (the release run of 1.2, 2 hours 1 minute). It
built the release 1.1 layout, applied the ECO, wrote the hand-off views of the ECO'd layout, and
ran the sign-off of lzd_engine, then of lzd_engine_eco1, then the project's own checks on the
ECO'd layout. The run wrote runs/signoff.csv, with the figures of both configurations. The
lock check compared the project's copies with the locked files and passed in both.

lzd_engine, the release 1.1 layout rebuilt from the frozen sources, with the reason quoted from
signoff/pending replaced by a note::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  structure    7 of 7 items passed, 63 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    3 of 3 items passed, 183 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  coverage     3 of 3 items passed, 278 s
   PASS  bench        16 of 16 items passed, 280 s
   PASS  rtl          6 of 6 items passed, 415 s
   PASS  lvs          7 of 7 items passed, 542 s
   PASS  grid         7 of 7 items passed, 615 s
   PASS  placement    4 of 4 items passed, 729 s
   PASS  electrical   13 of 13 items passed, 987 s
   PASS  parasitics   3 of 3 items passed, 991 s
   PASS  slack        42 of 42 items passed, 995 s
   PASS  corners      11 of 11 items passed, 995 s
   PASS  gatesim      24 of 24 items passed, 1156 s
   PASS  power        3 of 3 items passed, 1225 s
   PASS  macros       11 of 11 items passed, 1228 s
   PASS  ir           2 of 2 items passed, 1736 s
   PASS  drc          3 of 3 items passed, 1798 s
   PASS  mutants      2 of 2 items passed, 1871 s
   PASS  routing      6 of 6 items passed, 2450 s
   PASS  exceptions   3 of 3 items passed, 2549 s
   PASS  clocks       16 of 16 items passed, 2549 s
   PASS  constrained  19 of 19 items passed, 2550 s
   PASS  sdc          21 of 21 items passed, 2551 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_bytes_per_kcycle: 14674 (at least 16000) [listed in signoff/pending]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lzd_engine (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

lzd_engine_eco1, the ECO'd layout::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 48 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    3 of 3 items passed, 152 s
   PASS  design       14 of 14 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  bench        16 of 16 items passed, 307 s
   PASS  coverage     3 of 3 items passed, 387 s
   PASS  frozen       5 of 5 items passed, 405 s
   PASS  rtl          6 of 6 items passed, 494 s
   PASS  lvs          7 of 7 items passed, 619 s
   PASS  grid         7 of 7 items passed, 826 s
   PASS  parasitics   3 of 3 items passed, 860 s
   PASS  electrical   13 of 13 items passed, 860 s
   PASS  slack        42 of 42 items passed, 863 s
   PASS  corners      11 of 11 items passed, 863 s
   PASS  placement    4 of 4 items passed, 907 s
   PASS  power        3 of 3 items passed, 1056 s
   PASS  macros       11 of 11 items passed, 1068 s
   PASS  gatesim      24 of 24 items passed, 1162 s
   PASS  ir           2 of 2 items passed, 1432 s
   PASS  drc          3 of 3 items passed, 1729 s
   PASS  mutants      2 of 2 items passed, 1796 s
   PASS  exceptions   3 of 3 items passed, 2413 s
   PASS  clocks       16 of 16 items passed, 2414 s
   PASS  constrained  19 of 19 items passed, 2414 s
   PASS  sdc          21 of 21 items passed, 2415 s
   PASS  routing      6 of 6 items passed, 2475 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_bytes_per_kcycle: 14674 (at least 16000) [listed in signoff/pending]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lzd_engine_eco1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures were cells_added 328, cells_removed 0, cells_resized 22, cells_moved 0
and nets_rerouted 562, within the configuration's bounds of 400, 0 and 800. The drc check ran on
140 of the die's 696 windows in each configuration; in lzd_engine_eco1, 27 of them held 193 of
the 328 cells that the ECO added (``make eco-drc-windows``). ``signoff run signoff/lzd_engine_eco1.toml --only drc --seed 2`` on the same build, with its own --out, ran on 140 other windows and passed 3 of 3 items; 24 of those windows held 190 of the ECO's cells. The two draws overlap in part: together they checked 215 distinct windows, which held 220 of the 328 cells.

The project's own checks on the ECO'd layout then passed 7 of 7 (build/eco/own/own_checks.txt): clock insertion and skew, clock slew, idle power, SLVT share, utilization, four-state and scan shift, the last with every flop of the 16 chains probed.

Worst functional paths of the ECO'd layout
------------------------------------------

The worst setup path in the sign-off's own report of mode func at SS is a test input (scan_in[14]
into a chain head's SI pin, +12.4 ps at the 660 ps catch-all budget). ``make worst-paths`` reads
the layout and SS parasitics of a sign-off run of lzd_engine_eco1 in the sign-off's timer, with
the mode's own SDC and propagated clocks, takes every endpoint's worst path and keeps the worst
of each pair of launch and capture clocks. Paths that start at scan_in, scan_en or scan_mode, end
at scan_out, or hop along a chain into an SI or SE pin are left out. The figures below come from
the release run of 1.3 (its build's signoff/lzd_engine_eco1 folder). The release run of 1.2 gave
the same paths and slacks to the tenth of a picosecond. Where the sign-off's own
setup report lists the same path, the slack is the same (m_out_tready 166.6 ps, eng_retime[1]
171.0 ps, refetch_request 439.4 ps).

.. list-table::
   :header-rows: 1

   * - launch to capture
     - start and end
     - slack (ps)
     - largest stage delays
   * - clk_eng to clk_eng
     - u_token_queue/half_count[4] (queue read side) to u_copy_engine/literal_count[4]
     - +26.3
     - launch flop SDFHx1 RVT, clock to QN 110.3 ps; a ripple of five FAx1 carry stages,
       three of them RVT (39 to 49 ps each); OR2x2 at 13 fF, 45.1 ps
   * - clk_qtr to clk_eng
     - u_refetch/refetch_write to g_bank[0].u_bank_port/reuse_valid
     - +38.3
     - AO332x1 70.7 ps, two OR5x1 of 65.4 and 64.1 ps, all RVT, in the row compare that drops
       a bank's reuse word on a refetch write
   * - clk_half to clk_eng
     - u_csr/job_start to u_token_queue/restart_literal[9]
     - +172.1
     - BUFx4 94.0 ps and INVx3 71.1 ps of the job_start fan-out, OR3x1 72.9 ps
   * - clk_eng to clk_half
     - u_clock_reset/eng_retime[1] to u_csr/replays[28]
     - +171.0
     - INVx2 69.7 ps and INVx4 65.5 ps of the reset fan-out, OR2x2 69.0 ps
   * - clk_half to clk_half
     - u_token_queue/literal_released[1] to the write enable of the high literal macro
     - +245.0
     - OR4x2 109.3 ps, launch flop 98.8 ps, OR5x1 96.0 ps; the macro's setup is 50 ps
   * - clk_eng to clk_qtr
     - u_copy_engine/refetch_request to u_refetch/remaining[3]
     - +439.4
     - launch flop 86.7 ps, AO221x1 75.8 ps
   * - clk_half to clk_qtr
     - u_csr/out_base[5] to u_refetch/next_address[63]
     - +527.2
     - the 64-bit address adder, FAx1 carry stages of 39 to 43 ps
   * - input on clk_half
     - m_out_tready to u_packer/m_out_tkeep[18]
     - +166.6
     - the 1,040 ps budget and the ready's fan-out into the packer
   * - output on clk_half
     - u_packer/m_out_tdata[246] to m_out_tdata[246]
     - +450.4
     - launch flop 97.0 ps, two BUFx2 of 84.5 and 79.7 ps to the east edge
   * - input and output on clk_qtr
     - m_rf_rvalid to u_refetch/refetch_data[255]; u_refetch/m_rf_arlen[0] to m_rf_arlen[0]
     - +1,542.7; +2,023.6
     - the 1,510 ps budget against a 3,772 ps period

The script keeps one path for each endpoint. No endpoint's worst path starts on clk_qtr and
ends on a clk_qtr or clk_half register, so those pairs have at least the slack of the paths that
end there: 439.4 ps into clk_qtr and 166.6 ps into clk_half. The two worst paths both end on the copy gate's branch of
clk_eng, whose registers are clocked 52 and 54 ps before the launching registers on the queue
read and refetch branches (clock arrivals 288.4 against 340.2 ps, and 293.0 against 347.2 ps),
so about a fifth of their data time goes to the tree. The first thing to try for margin on the
worst, the literal count path, is to trade that skew: the tree builder balances all sinks to one
mean, and the copy engine's leaves could take the same arrival as the queue read side. Next would
be the launch flop and the RVT full adders of the carry ripple in SLVT, which the 19.65% SLVT share
leaves room for. Both are layout changes, so neither was made in this release.

Release 1.1
-----------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean checkout of commit cd6573e,
with an empty HOME, from synthesis to GDS and the hand-off views, then the whole sign-off and
the project's own checks (the release run of 1.1, 69 minutes). The run wrote runs/signoff.csv.
The checkout stood outside the project's folder, so the lock check had nothing to compare
there; ``signoff lock`` in the project's folder passed.

The sign-off's own lines, with the lock line left out and the reason quoted from
signoff/pending replaced by a note::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  design       14 of 14 items passed, 71 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  crossings    3 of 3 items passed, 159 s
   PASS  bench        16 of 16 items passed, 201 s
   PASS  coverage     3 of 3 items passed, 246 s
   PASS  rtl          6 of 6 items passed, 288 s
   PASS  lvs          7 of 7 items passed, 426 s
   PASS  placement    4 of 4 items passed, 446 s
   PASS  gatesim      24 of 24 items passed, 759 s
   PASS  grid         7 of 7 items passed, 780 s
   PASS  parasitics   3 of 3 items passed, 960 s
   PASS  electrical   13 of 13 items passed, 960 s
   PASS  slack        42 of 42 items passed, 969 s
   PASS  corners      11 of 11 items passed, 972 s
   PASS  power        3 of 3 items passed, 974 s
   PASS  macros       11 of 11 items passed, 1021 s
   PASS  ir           2 of 2 items passed, 1402 s
   PASS  drc          3 of 3 items passed, 1431 s
   PASS  mutants      2 of 2 items passed, 1503 s
   PASS  routing      6 of 6 items passed, 2378 s
   PASS  exceptions   3 of 3 items passed, 2421 s
   PASS  clocks       16 of 16 items passed, 2422 s
   PASS  constrained  19 of 19 items passed, 2422 s
   PASS  sdc          21 of 21 items passed, 2422 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_bytes_per_kcycle: 14674 (at least 16000) [listed in signoff/pending]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lzd_engine (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks then passed 7 of 7 (build/own/own_checks.txt). The drc check ran on
140 of the die's 696 windows; ``signoff run signoff/lzd_engine.toml --only drc --seed 2`` on the
same build, with its own --out, ran on 140 others and passed 3 of 3 items. A third seed was
stopped unfinished.

A first release run, on commit 67ef9a1, ended SIGNOFF FAIL on drc alone (rule V6.S.1-2-3, 87
markers in the V6 arrays of the macro pin stacks), with the same figures as below otherwise;
commit cd6573e mends it (run record "Power grid from the drop budget").

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of every mode and corner (ps)
     - +12.4, func SS, scan_in[14] to u_copy_engine/beat_data[177] (SI)
   * - hold slack, worst of every mode and corner (ps)
     - +10.8, shift FF, m_rf_rdata[26] to u_refetch/refetch_data[26]
   * - static drop, VDD / VSS
     - 1.57% (11.0 mV) / 1.88% (13.1 mV), at the low and high literal queues
   * - power at the sustained workload (mW)
     - 103.8
   * - signal wire length (um)
     - 667,232
   * - router markers, DRC violations
     - 0, 0

Whole sign-off run, release 1.0
===============================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean checkout of commit 8b496a8,
with an empty HOME, from synthesis to GDS and the hand-off views, then the whole sign-off and
the project's own checks (the release run). The run wrote runs/signoff.csv. The checkout stood
outside the project's folder, so the lock check had nothing to compare there; ``signoff run
signoff/lzd_engine.toml --only lock`` in the project's folder passed 2 of 2 items.

Verdicts
--------

The sign-off's own lines, with the layout's floorplan check lines and the lock line (not
applicable outside the project's folder) left out, and the reasons that the run quoted from
signoff/pending replaced by a note; the pending rows were updated with this run's figures
afterwards::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 74 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    3 of 3 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  bench        16 of 16 items passed, 241 s
   PASS  coverage     3 of 3 items passed, 264 s
   PASS  rtl          6 of 6 items passed, 303 s
   PASS  placement    4 of 4 items passed, 357 s
   PASS  lvs          7 of 7 items passed, 457 s
   PASS  grid         7 of 7 items passed, 626 s
   PASS  electrical   13 of 13 items passed, 871 s
   PASS  parasitics   3 of 3 items passed, 874 s
   PASS  corners      11 of 11 items passed, 876 s
   PASS  slack        42 of 42 items passed, 876 s
   PASS  gatesim      24 of 24 items passed, 888 s
   PASS  macros       11 of 11 items passed, 924 s
   PASS  power        3 of 3 items passed, 1171 s
   OPEN  ir           0 of 2 items passed, 1568 s
           fail drop/VDD: 4.334 % (at most 2.5), 30.3 mV at u_token_queue/u_literal_ram_low/u_macro (5.289, 55.824) [listed in signoff/pending]
           fail drop/VSS: 7.5656 % (at most 2.5), 53 mV at u_token_queue/u_literal_ram_high/u_macro (5.289, 18.72) [listed in signoff/pending]
   PASS  drc          3 of 3 items passed, 1602 s
   PASS  mutants      2 of 2 items passed, 1665 s
   PASS  exceptions   3 of 3 items passed, 2418 s
   PASS  clocks       16 of 16 items passed, 2418 s
   PASS  constrained  19 of 19 items passed, 2419 s
   PASS  sdc          21 of 21 items passed, 2419 s
   PASS  routing      6 of 6 items passed, 2466 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_bytes_per_kcycle: 14674 (at least 16000) [listed in signoff/pending]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lzd_engine (not signed off): 25 passed; open: ir, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks then passed 7 of 7 (build/own/own_checks.txt).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF (ps)
     - +22.6 / +94.3 / +135.2
   * - hold slack, func, SS / TT / FF (ps)
     - +36.9 / +19.6 / +7.6
   * - setup slack, shift, SS / TT / FF (ps)
     - +765.7 / +824.8 / +855.2
   * - hold slack, shift, SS / TT / FF (ps)
     - +36.9 / +22.7 / +10.5
   * - mean clock arrival at clk_eng, SS / TT / FF (ps, the sign-off's clocks check)
     - 299.8 / 227.5 / 189.5
   * - clock skew, port skew (ps)
     - 28.3, 15.9
   * - power at the sustained workload (mW)
     - 103.1, of which the macros 66.1 and the clock 5.4
   * - router markers, DRC violations
     - 0, 0
   * - wire length (um), vias
     - 670,781, 748,275
   * - placed cells, cell area (um2), utilization
     - 67,807, 9,509.0, 57.6%
   * - mutants, all / control
     - 90% (27 of 30) / 75% (15 of 20)
   * - line and branch coverage
     - 99.07% / 98.20%

Worst paths
-----------

Setup at SS in mode func is set by a scan input, scan_in[14] to the SI pin of
u_copy_engine/beat_data[228], which the constraints give 660 ps of input delay on clk_eng in
both modes. Hold at SS is set in both modes by the same chain segment between two neighbouring
scan flops (u_copy_engine/pass_row[5] to pass_row[4]), under one branch of the tree behind the
root mux, which is why the two modes read the same +36.9 ps there. At TT and FF the worst hold
paths are scan_in[15] to the SI pin of u_packer/buffer_data[0][0], and there the modes differ
(+19.6 and +7.6 ps in func, +22.7 and +10.5 ps in shift), because the input's budget counts
from each mode's own clock, and the two clocks reach the registers at different mean arrivals
(at SS 299.8 ps for clk_eng and 274.5 ps for scan_clk, the sign-off's clocks check).
