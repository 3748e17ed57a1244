# lzd_engine

lzd_engine is a parity-protected LZ77 decompression engine for the LZ4 block format, implemented flat in the ASAP7 kit. It takes compressed data on a 128-bit AXI4-Stream, queues match tokens and literals in three 128x64 register-file macros, copies history from eight 2048x39 SRAM banks with byte parity, two sequences per copy cycle, and delivers 32-byte beats on a 256-bit AXI4-Stream. A parity error drops the output back to the last checkpoint, reloads the window over a 256-bit AXI4 read port and replays. The copy engine runs on clk_eng at 1.06 GHz (943 ps); the streams and registers run on clk_half and the refetch port on clk_qtr, both divided inside the block. The speed grade lzd_engine_1160 is the same function laid out afresh for a 1.16 GHz spine (862 ps), in the same outline. The 1.06 GHz hand-off is the layout of the third functional ECO, lzd_engine_eco3.

<img src="doc/images/layout_small.png" alt="routed layout" width="360">

The picture is the routed design of the third ECO, the 1.06 GHz hand-off, drawn from the final DEF of the development build of release 1.6, which equals the release run's byte for byte (doc/images/layout_small.png, scaled from doc/images/layout.png by `convert -resize 360x`; `make eco3-layout-picture` draws the full picture). The eight banks stand in the middle band as four mirrored pairs facing their channels, the three queue macros at the south end of the west column, and the packer in the narrow east column beside the m_out pins. The speed grade's picture is doc/images/layout_1160.png (`make grade-layout-picture`).

## Status

Release 1.5 is not signed off. It adds the speed grade lzd_engine_1160: the release 1.4 function, the RTL under both ECO patches, synthesized at 862 ps and laid out afresh in lzd_engine's outline, pins and grid, for a chip whose spine runs at 1.16 GHz and whose partners run at 580 and 290 MHz (specification, section "Speed grade 1160"; integration notes, section "Speed grade 1160"). At 1.16 GHz the workload's 14,674 bytes per 1,000 engine cycles give 17,022 MB/s per engine, over the 16,960 MB/s that 16 bytes per cycle give at 1.06 GHz. The 1.06 GHz hand-off stays the second ECO's layout, lzd_engine_eco2. The flow, constraints and synthesis script changed only where the three released layouts still build as before: the release run of 1.5 gave the final DEF files of 1.1, ECO 1 and ECO 2 byte for byte equal to those of the release run of 1.4 (sha256 79b3f5d4..., 9b0eab0b... and 46aa9920...), and the grade's final DEF equal to that of the development build whose figures the table gives (e1f8714a...).

The release run of 1.5, ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of commit 2b9f449 with nothing beside it (10:13 to 14:13, doc/release.rst), gave: SIGNOFF OPEN lzd_engine_1160 (not signed off): 26 passed; open: slack, goals, where slack is the hold of clk_sync alone and goals the 16,000 bytes per 1,000 cycles, with the grade's rate goal of 16,960 MB/s met at 17,022 MB/s; SIGNOFF OPEN lzd_engine_eco2 (not signed off): 28 passed; open: goals (throughput); SIGNOFF OPEN lzd_engine: 23 passed and SIGNOFF OPEN lzd_engine_eco1: 24 passed, open on their rows (the csr run's faults and throughput); the project's own checks pass 7 of 7 on the second ECO's layout and 7 of 7 on the grade's.

The table gives the 1.06 GHz hand-off (lzd_engine_eco2) and the speed grade (lzd_engine_1160). Every figure comes from the release run of 1.5 unless a row says otherwise; the insertion, skew, idle power and SLVT figures come from the project's own checks in that run (runs/handoff_1160 for the grade, runs/handoff for the second ECO's layout, whose final DEF is that of release 1.4).

| target | limit | lzd_engine_eco2, 1.06 GHz | lzd_engine_1160, 1.16 GHz |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, only the throughput goal open | SIGNOFF OPEN, 26 checks pass, slack (clk_sync hold) and the throughput goal open on their rows |
| frozen design | unchanged since release 1.2 | passes 5 of 5: 27 cells added, 0 moved, 64 nets rerouted | not frozen: laid out afresh |
| equivalence | netlist equal to the RTL under both patches | equiv 6 of 6, rtl 6 of 6, own two-step proof EQUIVALENT | equiv 6 of 6, own proof of the placed and final netlists EQUIVALENT (tools/README.rst) |
| bench runs | 12 of 12 pass | 16 of 16 items | 16 of 16 items at 0.862 ns |
| mutants, all / control | 26 of 30 / 14 of 20 | 27 of 30 and 16 of 20 on the default draw; seven of eight draws meet both bars, draw 2 under both (runs/mutants.rst) | 27 of 30 and 16 of 20 on the default draw |
| line and branch coverage | 90% | 99.315% / 98.777% | 99.315% / 98.777% |
| gate-level simulation | every run on both netlists | 24 of 24 | 24 of 24 |
| throughput, 2:1 workload | 16,000 bytes per 1,000 engine cycles | 14,674, open after three attempts | 14,674, open (the same function) |
| output rate per engine | 16,960 MB/s (speed grade) | 15,555 MB/s at 1.06 GHz, no such goal | 17,022 MB/s |
| die area | at most 66,700 um2 | 66,658 um2 | 66,658 um2 (the same outline) |
| synthesized cells, macros aside | about 48,000 (ceiling 96,000) | 56,600 | 57,681 at 862 ps (+1.9%) |
| setup slack, every mode and corner | not negative | +12.3 ps (func SS) | +27.5 ps (func SS) |
| hold slack, every mode and corner | not negative | +10.5 ps (shift FF) | -16.0 ps at func FF and -13.5 ps at shift FF on clk_sync alone, open after three attempts; every other endpoint meets hold |
| routing, DRC, LVS | clean | 0 router markers, routing 6 of 6, LVS 7 of 7, drc on 6 draws with 0 violations (5 of them development draws on the same GDS), 30 of the 31 windows that the ECO changed read (runs/drc_windows.rst) | 0 router markers, routing 6 of 6, LVS 7 of 7, drc 3 of 3 with 0 violations on the default draw, 140 of 696 windows (runs/drc/1160/union.txt) |
| static IR drop | 2.5% per rail | 1.59% VDD, 1.90% VSS | 1.70% VDD, 2.06% VSS |
| insertion delay, SS / TT / FF | 350 ps (420 ps divided clocks) | 321.7 / 241.2 / 198.7 ps mean at clk_eng (own clock report, development build of d46445b, same final DEF) | 309.8 / 231.8 / 190.7 ps mean at clk_eng |
| skew within a clock and at crossing pairs | 80 ps | 39.4 ps in clk_eng, 26.7 ps at crossing pairs (SS) | 37.3 ps in clk_eng, 16.5 ps in clk_half, 12.3 ps in clk_qtr, 23.4 ps at 9,696 crossing pairs (SS) |
| idle standard-cell power | at most 15% of the sustained window | 3.42% (1.29 of 37.7 mW, development build of d46445b) | 3.53% (1.45 of 41.1 mW) |
| SLVT share | at most 35% | own check passes | 19.76% |
| starting utilization | 53% at RTL freeze, reported as measured for the grade | 54.5% | 54.6% |
| scan chains | 16 chains shifting | own scan shift check passes | own scan shift check passes, chain ends at the pins |

Closed in this release: the grade's layout at 862 ps, with every setup item met at every corner and mode, the copy engine's position and token logic closed by synthesis at 862 ps and repair at high effort with sized scan flops, the scan ports of mode func by chain ends at their pins and by timing the scan inputs for hold alone in that mode (one new exception, with its reason in the constraints); the timing run of the 1.06 GHz layout at the grade's periods by class (runs/grade_timing_eco2.rst); the grade's specification with budgets as the constraints count them, its review findings SG-1 to SG-14 (doc/design_review.rst), the return from mode shift to func, and the integration notes for the grade's partners; the grade's own checks, 7 of 7; mutant draws 4 and 8 of lzd_engine_eco2, run to their end; 30 of the 31 drc windows that the second ECO changed, with all of its 27 cells, read by passing draws; a release run whose sign-offs go in batches that fit the machine.

Open, listed in signoff/pending with its figure:

- clk_sync hold in lzd_engine_1160: -16.0 ps at func FF (-13.5 ps at shift FF), the divider's alignment input at the catch-all budget of 660 ps, after three attempts (run record "Speed grade 1160 layout"). The requirements give clk_sync no budget of its own, and at 862 ps the catch-all leaves it no window between setup at SS and hold at FF.
- Throughput in all four configurations: 14,674 bytes per 1,000 engine cycles against 16,000 after three attempts; the single-port banks bind (runs/throughput_attempts.rst). The grade's own rate goal passes.
- lzd_engine and lzd_engine_eco1 keep the faults that the second ECO fixes, so their csr run fails, and with it their bench, coverage, mutants and gate-level items of the csr run.
- One drc window of the second ECO's GDS, (1, 22), which holds none of its cells, is drawn by no seed up to 32 (a 'tool:' row; the router's own check stands in).

Known weak: make signoff's batch figures were under the measured peaks of lzd_engine_eco2 and lzd_engine_eco1 (22.2 and 21.7 GiB), and the second batch left 6 GiB free at the least, so the next release's schedule must take the measured peaks; the grade's drc draws read only the default draw's 140 windows of 696, against the 458 that release 1.3's 20 draws read on the 1.1 GDS, because every draw takes about 110 core-minutes and the release run needed the machine (runs/drc_windows.rst lists the unread windows); the return from mode shift to func is specified but tested by no bench case, since the bench is locked in this release (review finding SG-11); the stall-only mutant survivors of draws 4 and 8 show that the bench checks no bound on its throughput figures; mutant draw 2 of lzd_engine_eco2 stays under both bars; the own timing script of the grade's timing run leaves mode shift out, since the kit's clock gates pass no rising edge in the timer with SE at 1 (the sign-off times mode shift); the own clock-path slew check measures nothing, because the constraints set no clock-path slew limit, so the clock slew stands on the sign-off's clock-pin limit of 60 ps at TT, which passes; the budgets of the grade's specification for clock-gate enables, crossings and ports rest on a mean insertion of 330 ps; the SRAM views are typical only, so every figure that rests on them, the drop included, is an estimate; release 1.4's weaknesses stand (README of 1.4, doc/release.rst).

## Use

| command | what it does |
|---|---|
| `make -j 2 check` | the test command (CI runs it through .ci/run with THREADS=6), in two chains side by side: the sign-off's lock, design and bench checks of lzd_engine and of the first ECO's configuration with the 1.1 flow through global placement, its floorplan check, early sign-off and equivalence of the placed netlist; and the same checks with mutants and coverage on the third ECO's configuration with the speed grade's flow through global placement, its floorplan check, early sign-off and equivalence (about 20 minutes) |
| `make model` | the Murphi models of the checkpoint protocol and the copy pipeline (outside CI) |
| `make signoff` | every stage from a clean checkout to GDS, the three ECOs, the speed grade and the hand-off views of the third ECO's and the grade's layouts, then the whole sign-off of the two configurations that release 1.6 changes (lzd_engine_eco3 and lzd_engine_1160) and the project's own checks on their layouts, in two batches that start only when free memory and disk cover their measured peaks (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv, and build/signoff_peaks.txt gets each run's peak memory and time) |
| `make signoff-released` | the same builds, then the sign-off of the three released configurations lzd_engine, lzd_engine_eco1 and lzd_engine_eco2 |
| `make proofs`, `make proofs-false` | the machine proofs behind the mutant reasons marked proved, and their false variants, each of which must fail (outside CI) |
| `make views` | the hand-off views in build/flow/views from the final routed database: GDS, routed database and DEF, LEF, Liberty, SPEF and constraints of both modes at SS, TT and FF, and the netlists |
| `make handoff-records` | the clock report and the idle power check, with their hand-off records written to runs/handoff (per-pair skew at each corner, clock summary, idle-power record) |
| `make views-readback` | the view constraints of each mode and corner read by a top-level session from the views alone, against the mode's own SDC |
| `make eco-layout` | the release 1.2 ECO: patched copies of the RTL and testbench in build/eco/src, their synthesis, the ECO stage on the final database of release 1.1, the release flow's ECO and finishing stages and the GDS, in build/eco/flow |
| `make eco-bench` | the sign-off's lock, design and bench checks of the ECO's configuration on the patched copies (part of `make check`) |
| `make eco-views`, `make eco-handoff-records`, `make eco-views-readback` | the hand-off views, records and view read-back of the ECO'd layout, as `make views`, `make handoff-records` and `make views-readback` give them for the release 1.1 layout |
| `make eco-equiv` | the project's own equivalence proof of the ECO'd netlist against the patched RTL |
| `make eco-drc-windows` | the drc check's windows that hold the ECO's cells, from a sign-off run of lzd_engine_eco1 |
| `make eco-drc-draw SEED=N`, `make eco-drc-union` | one draw of the drc check on the ECO'd GDS with the list of its windows in runs/drc, and the union of the listed draws with the windows still unread (runs/drc/union.txt) |
| `make eco2-layout` | the release 1.4 ECO: copies of the RTL and testbench under both ECOs' patches in build/eco2/src, their synthesis, the ECO stage on the first ECO's final database, the release flow's ECO and finishing stages and the GDS, in build/eco2/flow |
| `make eco2-mutants [SEED=N]` | the sign-off's lock, design, bench, mutants and coverage checks of the second ECO's configuration, on the default draw or on draw N |
| `make eco2-views`, `make eco2-handoff-records`, `make eco2-views-readback`, `make eco2-layout-picture` | the hand-off views, records, view read-back and layout picture of the second ECO's layout, the hand-off of release 1.4 |
| `make eco2-equiv` | the project's own equivalence proof of the second ECO's netlist against the RTL under both patches, in two steps (tools/README.rst) |
| `make eco2-drc-xor`, `make eco2-drc-draw SEED=N`, `make eco2-drc-union` | the drc windows whose shapes the second ECO changed (a layout XOR against the first ECO's GDS), one draw of the drc check on the second ECO's GDS, and the union of those draws, which fails unless every changed window was read |
| `make eco3-layout` | the release 1.6 ECO: copies of the RTL and testbench under the three ECOs' patches in build/eco3/src, their synthesis, the ECO stage on the second ECO's final database, the release flow's ECO and finishing stages and the GDS, in build/eco3/flow |
| `make eco3-bench`, `make eco3-mutants [SEED=N]` | the sign-off's function checks of the third ECO's configuration, with mutants and coverage in the second (part of `make check` on the default draw) |
| `make eco3-views`, `make eco3-handoff-records`, `make eco3-views-readback`, `make eco3-layout-picture`, `make eco3-own-checks` | the hand-off views, records, view read-back, layout picture and own checks of the third ECO's layout, the hand-off of release 1.6 |
| `make eco3-equiv` | the project's own equivalence proof of the third ECO's netlist against the RTL under the three patches, in two steps |
| `make eco3-drc-xor`, `make eco3-drc-draw SEED=N`, `make eco3-drc-union` | the drc windows whose shapes the third ECO changed (a layout XOR against the second ECO's GDS), one draw of the drc check on the third ECO's GDS listed in runs/drc/eco3, and the union of those draws, which fails unless every changed window was read |
| `make grade-layout` | the speed grade lzd_engine_1160: synthesis of the RTL under the three patches at 862 ps, then the release flow with the grade's settings to GDS, in build/grade/flow |
| `make grade-place`, `make grade-placed-check`, `make grade-early`, `make grade-equiv` | the grade's flow through global placement, its floorplan check, the early sign-off on its placed DEF and equivalence of the placed netlist (part of `make check`) |
| `make grade-views`, `make grade-views-readback`, `make grade-own-checks`, `make grade-handoff-records`, `make grade-layout-picture`, `make grade-final-equiv` | the grade's hand-off views, their read-back, the own checks, the hand-off records in runs/handoff_1160, the layout picture and the own equivalence proof of the final netlist |
| `make grade-timing-eco2` | the second ECO's routed layout timed at the grade's periods, by class of endpoint |
| `make grade-drc-draw SEED=N`, `make grade-drc-union` | one draw of the drc check on the grade's GDS, listed in runs/drc/1160, and their union |
| `make worst-paths` | the worst setup path of mode func at SS for each pair of clocks, from a sign-off run's layout and parasitics (WORST_PATHS_RUN, default build/signoff/lzd_engine_eco1) |
| `make ir-estimate` | a static drop estimate of the final layout from a sign-off power run's instance powers, to judge a grid before the sign-off's ir check |

The views are build products and are never committed. What each view is made from and what it leaves out is listed in the chapter "Integration notes", section "Hand-over".

The project needs the installed `signoff` command, the project's sign-off, and the tools listed in tools/README.rst, which names the tool that runs each step.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench, macro simulation models, cell models for the project's own runs |
| model/ | reference model, throughput model, Murphi models and the proofs behind mutant reasons |
| constraints/ | SDC for modes func and shift |
| flow/ | layout scripts and settings |
| tools/ | synthesis script, tool commands, versions |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, integration notes, design review |
| eco/ | the ECOs of releases 1.2, 1.4 and 1.6: RTL and testbench patches, the ECO stages with their shared netlist procedures, their make includes and design descriptions |
| grade/ | the speed grade lzd_engine_1160: its make include, design description and layout settings |
| runs/ | run table and run records |
