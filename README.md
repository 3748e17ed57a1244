# lzd_engine

lzd_engine is a parity-protected LZ77 decompression engine for the LZ4 block format, implemented flat in the ASAP7 kit. It takes compressed data on a 128-bit AXI4-Stream, queues match tokens and literals in three 128x64 register-file macros, copies history from eight 2048x39 SRAM banks with byte parity, two sequences per copy cycle, and delivers 32-byte beats on a 256-bit AXI4-Stream. A parity error drops the output back to the last checkpoint, reloads the window over a 256-bit AXI4 read port and replays. The copy engine runs on clk_eng at 1.06 GHz (943 ps); the streams and registers run on clk_half and the refetch port on clk_qtr, both divided inside the block.

<img src="doc/images/layout_small.png" alt="routed layout" width="360">

The picture is the routed design of the second ECO, the hand-off of release 1.4, drawn from the final DEF of the development build of commit d46445b, which equals the release run's byte for byte (doc/images/layout_small.png, scaled from doc/images/layout.png by `convert -resize 360x`; `make eco2-layout-picture` draws the full picture). The eight banks stand in the middle band as four mirrored pairs facing their channels, the three queue macros at the south end of the west column, and the packer in the narrow east column beside the m_out pins.

## Status

Release 1.4 is not signed off. It fixes the ERR_INJECT fault that release 1.3 found, where a write of 0 that meets the use of an armed injection could mark two words, and two more faults found on the way (a lone rst_half_n while a use is reported, and a CTRL.SCRUB taken as a pass left by rst_half_n ends), as a second functional ECO on the routed database of release 1.2: an RTL patch in eco/ on top of the first ECO's, a scripted stage on the first ECO's final database (eco/eco2.tcl, 27 cells added, none moved), and the sign-off configuration lzd_engine_eco2, which is the hand-off. The RTL, flow, constraints and synthesis script of release 1.1 and the first ECO stay as they were, and the release run rebuilt both earlier final DEF files byte for byte equal to those of release 1.3. The interface chapter now orders an ERR_INJECT write against the use edge by edge (section "Error injection") and defines the three outcomes that 1.3 left open.

The release run, `make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean checkout of commit 635f590 (resumed in that checkout after the disk filled in its sign-off phase, doc/release.rst), gave: SIGNOFF OPEN lzd_engine_eco2 (not signed off): 28 passed; open: goals, with the throughput goal the only item open (its sign-off ran again alone in the release checkout after the kernel's memory killer ended the first, doc/release.rst); the sign-off runs of lzd_engine and lzd_engine_eco1 were stopped before their end to keep memory for it, after every check they had reached passed or was open on its pending row; the project's own checks on the second ECO's layout pass 7 of 7.

The table gives the second ECO's layout, the hand-off of release 1.4, from the release run of 1.4 unless a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN (lzd_engine_eco2): 28 checks pass; only the throughput goal open | release run of 1.4, 635f590 |
| frozen design (ports, pins, pin order, outline, placement) | unchanged since release 1.2 | passes 5 of 5: 27 cells added (at most 65), 0 moved (at most 0), 0 removed, 5 resized, 64 nets rerouted (at most 140) | release run of 1.4 |
| equivalence | ECO'd netlist equal to the synthesis and RTL under both patches | equiv 6 of 6 and rtl 6 of 6; the project's own two-step proof EQUIVALENT (tools/README.rst) | release run of 1.4; own proof on the development build, whose final netlist equals the release's |
| bench runs | 12 of 12 pass | 16 of 16 items on lzd_engine_eco2 | release run of 1.4 |
| mutants, all / control, on each of draws 1 to 8 | 26 of 30 / 14 of 20 | 27 of 30 and 16 of 20 on the default draw; draws 3, 5, 6 and 7 meet both bars, draw 2 is under both (25 of 30, 13 of 20), draw 4 was stopped and draw 8 was not run | runs/mutants.rst, section "Release 1.4" |
| line and branch coverage | 90% | 99.315% of lines, 98.777% of branches (lzd_engine_eco2) | release run of 1.4 |
| gate-level simulation | every run on both netlists | 24 of 24 items on both netlists (lzd_engine_eco2) | release run of 1.4 |
| throughput, 2:1 workload | 16,000 bytes per 1,000 engine cycles | 14,674, open after three attempts | release run of 1.4 |
| die area | at most 66,700 um2 | 66,658 um2 | release run of 1.4 |
| synthesized cells, macros aside | about 48,000 (the sign-off's size check holds a ceiling of twice that) | 56,600 for the RTL under both patches (56,215 frozen) | release run of 1.4 |
| setup / hold slack, every mode and corner | not negative | +12.3 ps setup (func SS), +10.5 ps hold (shift FF), slack 42 of 42 items | release run of 1.4 |
| routing, DRC, LVS | clean | 0 router markers, routing 6 of 6, LVS 7 of 7, drc 3 of 3 with 0 violations on the default draw, which reads 12 of the 31 windows that the second ECO changed (runs/drc_windows.rst) | release run of 1.4; runs/drc_windows.rst |
| static IR drop | 2.5% per rail | 1.59% VDD (11.1 mV), 1.90% VSS (13.3 mV), both at queue macros | release run of 1.4 |
| insertion delay, SS / TT / FF | 350 ps | 321.7 / 241.2 / 198.7 ps mean at clk_eng | own clock report, development build of d46445b (same final DEF) |
| skew within a clock and at crossing pairs | 80 ps | 39.4 ps in clk_eng, 20.7 ps in clk_half, 17.3 ps in clk_qtr, 26.7 ps over 9,697 crossing pairs (SS) | own clock report, development build of d46445b |
| idle standard-cell power | at most 15% of the sustained window | 3.42% (1.29 of 37.7 mW) | own idle power check, development build of d46445b |
| SLVT share, utilization, scan chains | at most 35%; 53% at the start; 16 chains shifting | own checks pass 7 of 7 (SLVT share, utilization and scan shift among them) on the second ECO's layout | own checks, release run of 1.4 |

Closed in this release: the ERR_INJECT fault of releases 1.1 to 1.3 (runs/eco2_inject_order.rst traces it in a waveform), the chain of bank 0 words that a lone rst_half_n at a reported use marked (review finding ECO2-1), and the CTRL.SCRUB taken as a pass left by rst_half_n ends, all three fixed in lzd_engine_eco2; the three outcomes that release 1.3 left open, now defined in the interface chapter and tested (the START after a lone rst_eng_n in scan capture and the drain of an aborted reload pass on all three configurations; the third was the design fault above); a rule for when each branch clock runs, with its check; a case of its own for the packer's mark count; the proofs behind the mutant reasons marked proved, committed with `make proofs`; the project's own equivalence proof of the second ECO; the hand-off records, views, read-back, layout picture and integration notes of the second ECO's layout. Closed before: the RTL, models, constraints, flow, timing, routing, DRC, LVS, clocks, the static IR drop, the first ECO and its hand-off.

Open, listed in signoff/pending with its figure:

- lzd_engine and lzd_engine_eco1 keep the faults that the second ECO fixes, so their csr run fails with no mutant on, and with it their bench, coverage, mutants and gate-level items of the csr run.
- Throughput, in all three configurations: 14,674 bytes per 1,000 engine cycles against 16,000 after three attempts. The single-port banks bind, through second matches deferred for a possible bank conflict and forced write-backs; the cycle model bounds these banks inside the 8-cycle loop at 15,363 to 16,000 (runs/throughput_attempts.rst).

Known weak: mutant draw 2 of lzd_engine_eco2 stays under both bars (25 of 30 with survivors 2, 9, 18, 27 and 29; 13 of 20 with 91, 92, 94, 95, 102, 104 and 105), draw 4 was stopped before its end to free memory for the release run and draw 8 was not run in this release, so the bars are shown on draws 2, 3, 5, 6 and 7 and the release run's default draw; the power-only survivors among them (9, 27, 92, 94) fail the new RTL check of the branch clock rule, but the sign-off's mutants check reads the RTL without assertions, so they still survive there; the survivors of draws 3 and 5 were not compared with the reasons of earlier draws; 19 of the 31 drc windows that the second ECO changed, which hold all 27 of its cells, were read by no passing draw on its GDS, since only the release run's default draw ran there (runs/drc/eco2/union.txt); the one-step equivalence job of the first ECO ended undecided on the second ECO's netlist, so the own proof goes through the synthesized netlist in two steps; the release run's sign-off phase was resumed in its checkout after the disk filled, and its three configurations ran side by side; during every scrubber pass the register block keeps the parser, packer, queue read and refetch branches enabled with nothing to do, which the specification's rule for the branch clocks leaves open; the bench cannot see at its ports which clk_half phase a use falls in, so the sweep's coverage of both phases and the review case's odd-edge use rest on the present copy schedule (checked by probes outside the bench); the interface chapter's sentence that no word is marked for a use reported from the first clk_half edge of a lone rst_half_n on leaves open whether a use reported before that edge but within it marks its word, and the bench accepts one word or none there; the worst setup slack at SS is +12.4 ps on a scan input of a chain head in mode func, and the worst functional one +26.3 ps on the copy engine's literal count in release 1.3, about 52 ps of which goes to skew between the queue read and copy branches of the tree; the M8 lines keep the technology LEF's 0.04 um spacing, which the design rule manual's edge-length rules M8.S.5 to M8.S.8 would not allow and which the sign-off's DRC does not judge (doc/design_review.rst, GR-1); the synthesized cell count is above the estimate of about 48,000; the Liberty models time every port against clk_eng, so a top adds the multicycles given in the integration notes; no bench run is in mode shift (the project's own scan shift check flushes the chains on the final netlist); every figure that rests on the SRAM views (typical only), the drop included, is an estimate.

## Use

| command | what it does |
|---|---|
| `make check` | the test command (CI runs it through .ci/run): the sign-off's lock, design and bench checks of lzd_engine and of the first ECO's configuration, the same with mutants and coverage on the second ECO's configuration, the flow through global placement, equivalence of its netlist with the RTL, the early sign-off on the placed DEF and the floorplan check |
| `make model` | the Murphi models of the checkpoint protocol and the copy pipeline (outside CI) |
| `make signoff` | every stage from a clean checkout to GDS, both ECOs and the hand-off views of the second ECO's layout, then the whole sign-off of lzd_engine, lzd_engine_eco1 and lzd_engine_eco2 and the project's own checks on the second ECO's layout (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv) |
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
| `make eco2-mutants [SEED=N]` | the sign-off's lock, design, bench, mutants and coverage checks of the second ECO's configuration, on the default draw or on draw N (part of `make check` on the default draw) |
| `make eco2-views`, `make eco2-handoff-records`, `make eco2-views-readback`, `make eco2-layout-picture` | the hand-off views, records, view read-back and layout picture of the second ECO's layout, the hand-off of release 1.4 |
| `make eco2-equiv` | the project's own equivalence proof of the second ECO's netlist against the RTL under both patches, in two steps (tools/README.rst) |
| `make eco2-drc-xor`, `make eco2-drc-draw SEED=N`, `make eco2-drc-union` | the drc windows whose shapes the second ECO changed (a layout XOR against the first ECO's GDS), one draw of the drc check on the second ECO's GDS, and the union of those draws, which fails unless every changed window was read |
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
| eco/ | the ECOs of releases 1.2 and 1.4: RTL and testbench patches, the ECO stages, their make includes and design descriptions |
| runs/ | run table and run records |
