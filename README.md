# lzd_engine

lzd_engine is a parity-protected LZ77 decompression engine for the LZ4 block format, implemented flat in the ASAP7 kit. It takes compressed data on a 128-bit AXI4-Stream, queues match tokens and literals in three 128x64 register-file macros, copies history from eight 2048x39 SRAM banks with byte parity, two sequences per copy cycle, and delivers 32-byte beats on a 256-bit AXI4-Stream. A parity error drops the output back to the last checkpoint, reloads the window over a 256-bit AXI4 read port and replays. The copy engine runs on clk_eng at 1.06 GHz (943 ps); the streams and registers run on clk_half and the refetch port on clk_qtr, both divided inside the block. The speed grade lzd_engine_1160 is the same function laid out afresh for a 1.16 GHz spine (862 ps), in the same outline. The 1.06 GHz hand-off is the layout of the third functional ECO, lzd_engine_eco3.

<img src="doc/images/layout_small.png" alt="routed layout" width="360">

The picture is the routed design of the third ECO, the 1.06 GHz hand-off, drawn from the final DEF of the development build of release 1.6, which equals the release run's byte for byte (sha256 d65620d1...; doc/images/layout_small.png, scaled from doc/images/layout.png by `convert -resize 360x`; `make eco3-layout-picture` draws the full picture). The eight banks stand in the middle band as four mirrored pairs facing their channels, the three queue macros at the south end of the west column, and the packer in the narrow east column beside the m_out pins. The speed grade's picture is doc/images/layout_1160.png (`make grade-layout-picture`).

## Status

Release 1.6 is not signed off: in its release run lzd_engine_eco3 and lzd_engine_1160 end SIGNOFF OPEN with only the throughput goal open, on its row in signoff/pending. The release mends a fault of every earlier release: after a lone rst_half_n during a window reload, a job started while the refetch port still drained the aborted burst could hang, and a job with no replay read REPLAYING and BUSY until the drain ended (specification, section "Third functional ECO"; run record "Third functional ECO"). The fix is a third RTL patch, applied after the first two, with its testbench cases in a third testbench patch. The 1.06 GHz hand-off becomes the third ECO's layout, lzd_engine_eco3, made by a scripted ECO stage on the routed database of release 1.4 (23 cells added, none moved). The speed grade lzd_engine_1160 is laid out again from the RTL under the three patches. lzd_engine, lzd_engine_eco1 and lzd_engine_eco2 are unchanged and keep the fault; their final DEF files are byte for byte those of releases 1.1 to 1.5 (sha256 79b3f5d4..., 9b0eab0b... and 46aa9920..., release run of 1.6).

The figures below come from the release run of 1.6, `make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean checkout of commit 0a6b5ec with an empty HOME and no other run beside it (doc/release.rst, section "Release run"). lzd_engine_eco3 passes 28 checks and lzd_engine_1160 27, and none fails but the goal on its row. The project's own checks, run by the same make signoff, pass 7 of 7 on both layouts.

| target | limit | lzd_engine_eco3, 1.06 GHz | lzd_engine_1160, 1.16 GHz |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, goals open (throughput, listed) | SIGNOFF OPEN: 27 checks pass, goals open (bytes per 1,000 cycles, listed; the rate goal passes) |
| frozen design | unchanged since release 1.4 | passes 5 of 5: 23 cells added, 0 moved, 46 nets rerouted (targets 85, 0, 180) | not frozen: laid out afresh |
| equivalence | netlist equal to the RTL under the three patches | equiv 6 of 6, rtl 6 of 6, own two-step proof EQUIVALENT | equiv 6 of 6, own proof of the placed and final netlists EQUIVALENT (tools/README.rst) |
| bench runs | 12 of 12 pass | 16 of 16 items, the reset drain cases included | 16 of 16 items at 0.862 ns |
| mutants, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 16 of 20 on the default draw | 27 of 30 / 16 of 20 on the default draw |
| line and branch coverage | 90% | 99.317% / 98.782% | 99.317% / 98.782% |
| gate-level simulation | every run on both netlists | 24 of 24, the reset drain cases included | 24 of 24, the reset drain cases included |
| throughput, 2:1 workload | 16,000 bytes per 1,000 engine cycles | 14,674 on the draw of seed 1 (mean of 30 draws 14,643), open after three attempts | the same function |
| output rate per engine | 16,960 MB/s (speed grade) | 15,555 MB/s at 1.06 GHz, no such goal | 17,022 MB/s on the draw of seed 1 (16,986 on the mean) |
| die area | at most 66,700 um2 | 66,658 um2 | 66,658 um2 (the same outline) |
| synthesized cells, macros aside | about 48,000 (ceiling 96,000) | 56,600 (release 1.1) and 56,646 for the RTL under the three patches | 57,125 at 862 ps |
| setup slack, every mode and corner | not negative | +12.5 ps (func SS) | +13.3 ps (func SS, clk_sync) |
| hold slack, every mode and corner | not negative | +10.5 ps (shift FF) | +6.6 ps (func FF, clk_sync), every item met |
| routing, DRC, LVS | clean | routing 6 of 6 (0 of 70,096 nets open, 0 shorts), lvs 7 of 7, 0 DRC violations on the default draw and on draws 11, 14 and 43; 20 of the 40 windows that the ECO changed unread, and 236 of the 696 windows read by no passing draw on a GDS with their present shapes (runs/drc_windows.rst) | routing 6 of 6 (0 of 68,748 nets open, 0 shorts), lvs 7 of 7, 0 DRC violations on the default draw (140 of the 696 windows) |
| clocks and constraint audit | every item | clocks 16 of 16, sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | the same |
| static IR drop | 2.5% per rail | 1.59% VDD, 1.90% VSS | 1.99% VDD, 2.06% VSS |
| insertion delay, SS / TT / FF | 350 ps (420 ps divided clocks) | 321.7 / 241.2 / 198.7 ps mean at clk_eng | 308.0 / 230.3 / 189.6 ps mean at clk_eng |
| skew within a clock and at crossing pairs | 80 ps | 39.4 ps in clk_eng, 26.7 ps at 9,697 crossing pairs (SS) | 32.6 ps in clk_eng, 31.1 ps in clk_half, 11.6 ps in clk_qtr, 35.9 ps at 9,696 crossing pairs (SS) |
| idle standard-cell power | at most 15% of the sustained window | 3.42% (1.29 of 37.7 mW) | 3.32% (1.35 of 40.7 mW) |
| SLVT share | at most 35% | 19.64% | 11.57% |
| starting utilization | 53% at RTL freeze, reported as measured for the grade | 54.5% | 54.5% |
| scan chains | 16 chains shifting | own scan shift check passes, the new flop joined to a chain | own scan shift check passes, chain ends at the pins |

Closed in this release: the sign-off of both changed configurations, in which every check reports; the hang and the status of the job after a lone rst_half_n during a reload, in both handed-over configurations, with testbench cases that fail on the earlier RTL and pass on the mended one; the reason of the shift-mode reset exception, which now names the real endpoints; the hold of clk_sync in the speed grade, met in its new layout at the catch-all budget; window (1, 22) of the second ECO's GDS, read by draw 36, so all 31 windows that the second ECO changed are read; the document corrections of the interface chapter and the specification, with the workload figure given as one draw against the mean of thirty.

Open, listed in signoff/pending with its figure:

- Throughput in all five configurations: 14,674 bytes per 1,000 engine cycles on the workload's draw of seed 1 against 16,000, after three attempts; the single-port banks bind (runs/throughput_attempts.rst). Thirty draws give 14,594 to 14,722 with a mean of 14,643 (specification, section "Speed grade 1160"). The grade's rate goal passes on the draw of seed 1 (17,022 MB/s), 0.15% over 16,960 MB/s on the mean, and 8 of the 30 draws fall below it.
- lzd_engine and lzd_engine_eco1 keep the faults that the second ECO fixes, so their csr run fails, and with it their bench, coverage, mutants and gate-level items of the csr run.
- eco3-drc-union: 20 of the 40 drc windows that the third ECO changed are read by no passing draw after draws 11, 14 and 43; most lie over the bank band, which the check's weighted draw seldom takes (runs/drc_windows.rst).

Known weak: lzd_engine, lzd_engine_eco1 and lzd_engine_eco2 keep the reset drain fault, and their sign-offs were not run again in this release; the clk_sync window of the grade is narrow (+13.3 ps setup at SS, +6.6 ps hold at FF) and not explained, so a later layout can lose it; the new cases lengthen the resets run, and the twelve runs take 35.9 s of the 40 s that the sign-off allows; the reset drain cases assert rst_half_n only just after the reload's first address handshake (the START swept over every clk_half edge of the drain), and their bounds for the reload after the drain (128 engine edges) and for REPLAYING to clear (16) are the testbench's own, since the interface chapter gives none; STATUS is polled there, so a short REPLAYING pulse between two reads would be missed; the grade's drc draws read only the default draw's windows; the return from mode shift to func is specified but tested by no bench case (review finding SG-11); the stall-only mutant survivors of earlier draws show that the bench checks no bound on its throughput figures; make signoff's memory figures for the two sign-offs (22 and 19 GiB) lie under the peaks measured in the release run (23.4 and 20.3 GiB over each process tree), and the free memory fell to 4.8 GiB once there; the own clock-path slew check measures nothing, because the constraints set no clock-path slew limit, so the clock slew stands on the sign-off's clock-pin limit; the SRAM views are typical only, so every figure that rests on them, the drop included, is an estimate; earlier releases' weaknesses stand (doc/release.rst).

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
