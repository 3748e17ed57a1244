# lzd_engine

lzd_engine is a parity-protected LZ77 decompression engine for the LZ4 block format, implemented flat in the ASAP7 kit. It takes compressed data on a 128-bit AXI4-Stream, queues match tokens and literals in three 128x64 register-file macros, copies history from eight 2048x39 SRAM banks with byte parity, two sequences per copy cycle, and delivers 32-byte beats on a 256-bit AXI4-Stream. A parity error drops the output back to the last checkpoint, reloads the window over a 256-bit AXI4 read port and replays. The copy engine runs on clk_eng at 1.06 GHz (943 ps); the streams and registers run on clk_half and the refetch port on clk_qtr, both divided inside the block.

<img src="doc/images/layout_small.png" alt="routed layout" width="360">

The picture is the ECO'd routed design of the release 1.2 run, whose DEF the release run of 1.3 gave again byte for byte (doc/images/layout_small.png, scaled from doc/images/layout.png by `convert -resize 360x`; `make eco-layout-picture` draws the full picture from the ECO'd final DEF). The eight banks stand in the middle band as four mirrored pairs facing their channels, the three queue macros at the south end of the west column, and the packer in the narrow east column beside the m_out pins.

## Status

Release 1.3 is not signed off. It strengthens the testbench against the sign-off's mutants, checks the hand-off GDS of the ECO'd layout in more DRC windows, and names the worst functional path of each clock. It changes no RTL and no layout: the RTL, constraints, flow and synthesis script are those of release 1.1, and the ECO's RTL patch and stage those of release 1.2. Its release run, `make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean checkout of commit 989402a, rebuilt the release 1.1 layout, applied the ECO and ran both sign-off configurations and the project's own checks: lzd_engine (the release 1.1 layout) ends SIGNOFF OPEN with 23 checks passing, and lzd_engine_eco1 (the ECO'd layout) ends SIGNOFF OPEN with 24 passing, the frozen check among them. In both, bench, coverage, mutants, gatesim and goals are open, and every failing item has its row in signoff/pending. The project's own checks on the ECO'd layout pass 7 of 7.

One of the new testbench cases found a fault of the design, which this release keeps: a write of 0 to ERR_INJECT that lands 24 engine edges after the input release of a job whose injection is armed leaves two words with bad parity, where the interface chapter lets the written value stand (runs/mutants.rst, section "Design fault found"). The csr run fails on that case with no mutant on, so the sign-off's bench check fails on it, and its coverage and mutants checks measure nothing. These items are listed in signoff/pending for both configurations, beside the throughput goal. The mutants and coverage figures below come from the bench without that one case, which the run records name as such.

The table gives the ECO'd layout, the hand-off of release 1.3, from the release run of 1.3 unless a row names another run. The layout is the one of release 1.2: the release run of 1.3 rebuilt both final DEF files byte for byte, and its ECO'd GDS equals that of release 1.2 apart from the dates of its 306 library and structure records (scripts/gds_same.py).

| target | limit | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass; bench, coverage, mutants, gatesim and goals open | release run of 1.3, 989402a |
| frozen design (ports, pins, pin order, outline, placement) | unchanged since release 1.1 | passes 5 of 5: 328 cells added (at most 400), 0 moved (at most 0), 562 nets rerouted (at most 800) | release run of 1.3 |
| equivalence | ECO'd netlist equal to the patched synthesis and RTL | equiv and rtl pass 6 of 6 each | release run of 1.3 |
| bench runs | 12 of 12 pass | 11 of 12: the csr run fails on the ERR_INJECT design fault (15 of 16 items) | release run of 1.3 |
| mutants, all / control, on each of draws 1 to 8 | 26 of 30 / 14 of 20 | not measured on the release bench, whose csr run fails; on the bench without that case, both bars on 13 of the 16 draws: draw 2 under both (25 of 30, 13 of 20) in both configurations, draw 4 of lzd_engine_eco1 under the control bar (13 of 20); the default draw gives 27 of 30 and 15 of 20 (lzd_engine), 27 and 16 (lzd_engine_eco1) | runs/mutants.rst, section "Release 1.3" |
| line and branch coverage | 90% | not measured on the release bench; 99.19% / 98.34% on the bench without its failing case (lzd_engine) | bench without the failing case, commit 989402a |
| gate-level simulation | every run on both netlists | 22 of 24 items in each configuration: the csr run fails on both netlists, as on the RTL | release run of 1.3 |
| throughput, 2:1 workload | 16,000 bytes per 1,000 engine cycles | 14,674, open after three attempts | release run of 1.3 |
| die area | at most 66,700 um2 | 66,658 um2 | release run of 1.3 |
| synthesized cells, macros aside | about 48,000 (the sign-off's size check holds a ceiling of twice that) | 56,332 for the patched RTL (56,215 frozen) | release run of 1.3 |
| setup / hold slack, every mode and corner | not negative | +12.4 ps setup (func SS), +10.5 ps hold (shift FF); worst functional path +26.3 ps (clk_eng, literal count) | release run of 1.3; runs/signoff.rst, section "Worst functional paths of the ECO'd layout" |
| routing, DRC, LVS | clean | 0 router markers, 0 DRC violations in every draw: 20 passing draws of 140 windows each read 458 of the 696 windows, which hold 326 of the ECO's 328 cells, LVS clean | release run of 1.3; runs/drc_windows.rst |
| static IR drop | 2.5% per rail | 1.59% VDD (11.1 mV), 1.90% VSS (13.3 mV), both at queue macros | release run of 1.3 |
| insertion delay, SS / TT / FF | 350 ps | 321.7 / 241.2 / 198.7 ps mean at clk_eng | own clock report, release build of 1.3 |
| skew within a clock and at crossing pairs | 80 ps | 39.4 ps in clk_eng, 20.7 ps in clk_half, 17.3 ps in clk_qtr, 26.7 ps over 9,656 crossing pairs (SS) | own clock report, release build of 1.3 |
| idle standard-cell power | at most 15% of the sustained window | 3.42% (1.29 of 37.7 mW) | own idle power check, release build of 1.3 |
| SLVT share of instances | at most 35% | 19.65% | own SLVT check, release build of 1.3 |
| utilization | 53% at the start | 54.5% at the start for the patched netlist in the outline fixed at freeze (sized for 53% there), 57.7% routed | own utilization check, release build of 1.3 |
| scan chains | 16, each shifting | 16 chains of 639 to 645 flops pass the shift simulation with every flop probed | own scan shift check, release build of 1.3 |

Closed in this release: the survivors of the mutants check on draws 1 to 8, each answered by a new test (33 catches over the draws and configurations) or by a reason in runs/mutants.rst, with the outcomes that the new tests needed defined first in the interface chapter, but for three survivors left open because the chapter defines no outcome for them; the DRC window lists of every draw and their union (runs/drc, `make eco-drc-union`); the worst functional paths (`make worst-paths`). Closed before: the RTL, models, constraints, flow, timing, routing, DRC, LVS, clocks, the static IR drop, the ECO of release 1.2 and the hand-off views and records.

Open, listed in signoff/pending with its figure for both configurations:

- The ERR_INJECT fault above, and with it the bench check on the csr run, the coverage and mutants checks, and the gate-level runs of the csr run.
- Throughput: 14,674 bytes per 1,000 engine cycles against 16,000 after three attempts. The single-port banks bind, through second matches deferred for a possible bank conflict and forced write-backs; the cycle model bounds these banks inside the 8-cycle loop at 15,363 to 16,000 (runs/throughput_attempts.rst).

Known weak: on the bench without its failing case, draw 2 of the mutants check stays under both bars in both configurations (25 of 30 and 13 of 20) and draw 4 of lzd_engine_eco1 under the control bar (13 of 20), each survivor with its reason in runs/mutants.rst, and mutant 106 of draw 5 is caught in one configuration and not in the other, by chance of the parity run's random jobs; many survivors rest on reasons that are argued and not proved, and the proofs that back seven of them were run outside the repository, which holds only their reasons; 238 of the die's 696 windows, 109 of them wholly over a macro, were read by none of the 20 passing drc draws, short of the 40 that were to be tried (runs/drc/union.txt lists them), and 2 of the ECO's 328 cells lie in them; the report registers of the scrubber miss a result that arrives between clk_half edges, which only a clk_sync pulse that moves an aligned divider can cause and which the interface forbids (review finding ECO-2); the worst setup slack at SS is +12.4 ps on a scan input of a chain head in mode func, and the worst functional one +26.3 ps on the copy engine's literal count, about 52 ps of which goes to skew between the queue read and copy branches of the tree; the M8 lines keep the technology LEF's 0.04 um spacing, which the design rule manual's edge-length rules M8.S.5 to M8.S.8 would not allow and which the sign-off's DRC does not judge (doc/design_review.rst, GR-1); the synthesized cell count is 56,332 against the estimate of about 48,000; the Liberty models time every port against clk_eng, so a top adds the multicycles given in the integration notes; no bench run is in mode shift (the project's own scan shift check flushes the chains on the final netlist); every figure that rests on the SRAM views (typical only), the drop included, is an estimate.

## Use

| command | what it does |
|---|---|
| `make check` | the test command (CI runs it through .ci/run): the sign-off's lock, design, bench, mutants and coverage checks, the flow through global placement, equivalence of its netlist with the RTL, the early sign-off on the placed DEF, the floorplan check, and the lock, design and bench checks of the ECO's configuration |
| `make model` | the Murphi models of the checkpoint protocol and the copy pipeline (outside CI) |
| `make signoff` | every stage from a clean checkout to GDS, the ECO and the hand-off views of the ECO'd layout, then the whole sign-off of lzd_engine and of lzd_engine_eco1 and the project's own checks on the ECO'd layout (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv) |
| `make views` | the hand-off views in build/flow/views from the final routed database: GDS, routed database and DEF, LEF, Liberty, SPEF and constraints of both modes at SS, TT and FF, and the netlists |
| `make handoff-records` | the clock report and the idle power check, with their hand-off records written to runs/handoff (per-pair skew at each corner, clock summary, idle-power record) |
| `make views-readback` | the view constraints of each mode and corner read by a top-level session from the views alone, against the mode's own SDC |
| `make eco-layout` | the release 1.2 ECO: patched copies of the RTL and testbench in build/eco/src, their synthesis, the ECO stage on the final database of release 1.1, the release flow's ECO and finishing stages and the GDS, in build/eco/flow |
| `make eco-bench` | the sign-off's lock, design and bench checks of the ECO's configuration on the patched copies (part of `make check`) |
| `make eco-views`, `make eco-handoff-records`, `make eco-views-readback` | the hand-off views, records and view read-back of the ECO'd layout, as `make views`, `make handoff-records` and `make views-readback` give them for the release 1.1 layout |
| `make eco-equiv` | the project's own equivalence proof of the ECO'd netlist against the patched RTL |
| `make eco-drc-windows` | the drc check's windows that hold the ECO's cells, from a sign-off run of lzd_engine_eco1 |
| `make eco-drc-draw SEED=N`, `make eco-drc-union` | one draw of the drc check on the ECO'd GDS with the list of its windows in runs/drc, and the union of the listed draws with the windows still unread (runs/drc/union.txt) |
| `make worst-paths` | the worst setup path of mode func at SS for each pair of clocks, from a sign-off run's layout and parasitics (WORST_PATHS_RUN, default build/signoff/lzd_engine_eco1) |
| `make ir-estimate` | a static drop estimate of the final layout from a sign-off power run's instance powers, to judge a grid before the sign-off's ir check |

The views are build products and are never committed. What each view is made from and what it leaves out is listed in the chapter "Integration notes", section "Hand-over".

The project needs the installed `signoff` command, the project's sign-off, and the tools listed in tools/README.rst, which names the tool that runs each step.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench, macro simulation models, cell models for the project's own runs |
| model/ | reference model, throughput model and Murphi models |
| constraints/ | SDC for modes func and shift |
| flow/ | layout scripts and settings |
| tools/ | synthesis script, tool commands, versions |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, integration notes, design review |
| eco/ | the release 1.2 ECO: RTL and testbench patches, the ECO stage, its make include and design description |
| runs/ | run table and run records |
