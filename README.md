# lzd_engine

lzd_engine is a parity-protected LZ77 decompression engine for the LZ4 block format, implemented flat in the ASAP7 kit. It takes compressed data on a 128-bit AXI4-Stream, queues match tokens and literals in three 128x64 register-file macros, copies history from eight 2048x39 SRAM banks with byte parity, two sequences per copy cycle, and delivers 32-byte beats on a 256-bit AXI4-Stream. A parity error drops the output back to the last checkpoint, reloads the window over a 256-bit AXI4 read port and replays. The copy engine runs on clk_eng at 1.06 GHz (943 ps); the streams and registers run on clk_half and the refetch port on clk_qtr, both divided inside the block.

<img src="doc/images/layout_small.png" alt="routed layout" width="360">

The picture is the ECO'd routed design of the release 1.2 run (doc/images/layout_small.png, scaled from doc/images/layout.png by `convert -resize 360x`; `make eco-layout-picture` draws the full picture from the ECO'd final DEF). The eight banks stand in the middle band as four mirrored pairs facing their channels, the three queue macros at the south end of the west column, and the packer in the narrow east column beside the m_out pins.

## Status

Release 1.2 is not signed off. It adds the register SCRUB_FIRST (the first row and banks at which the scrubber found bad parity since SCRUB_ERRORS was last cleared) and VERSION 0x4C5A0101 as a functional ECO on the routed database of release 1.1, whose RTL, testbench, constraints and flow stay as they were (specification, section "Functional ECO"). Its release run, `make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean checkout of commit 1e9ecf5, rebuilt the release 1.1 layout, applied the ECO and ran both sign-off configurations: lzd_engine (the release 1.1 layout) ends SIGNOFF OPEN with 27 checks passing, and lzd_engine_eco1 (the ECO'd layout) ends SIGNOFF OPEN with 28 checks passing, the frozen check among them. In both, only the throughput goal stays open. The project's own checks on the ECO'd layout pass 7 of 7. The release record is doc/release.rst, the ECO's record runs/eco_first_bad_row.rst, the sign-off report excerpts runs/signoff.rst and the recorded figures runs/signoff.csv. Commits after 1e9ecf5 change documents and run records, and one adds a testbench case to the ECO's testbench patch, whose bench, coverage, gate-level and mutant checks passed again on the same layout (doc/release.rst, section "After the release run"). Releases 1.1 (commit cd6573e) and 1.0 (commit 8b496a8) stay buildable from their own commits.

The table gives the ECO'd layout, the hand-off of release 1.2, from the release run of 1.2.

| target | limit | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, goals open | release run of 1.2, 1e9ecf5 |
| frozen design (ports, pins, pin order, outline, placement) | unchanged since release 1.1 | passes 5 of 5: 328 cells added (at most 400), 0 moved (at most 0), 562 nets rerouted (at most 800) | release run of 1.2 |
| equivalence | ECO'd netlist equal to the patched synthesis and RTL | equiv and rtl pass 6 of 6 each | release run of 1.2 |
| bench runs | 12 of 12 pass | 12 of 12 (16 of 16 items) | release run of 1.2 |
| mutants, all / control | 85% / 70% | 90% (27 of 30) / 80% (16 of 20) | release run of 1.2 |
| line and branch coverage | 90% | 99.20% / 98.37% | release run of 1.2 |
| gate-level simulation | every run on both netlists | 24 of 24 items | release run of 1.2 |
| throughput, 2:1 workload | 16,000 bytes per 1,000 engine cycles | 14,674, open after three attempts | release run of 1.2 |
| die area | at most 66,700 um2 | 66,658 um2 | release run of 1.2 |
| synthesized cells, macros aside | about 48,000 (the sign-off's size check holds a ceiling of twice that) | 56,332 for the patched RTL (56,215 frozen) | release run of 1.2 |
| setup / hold slack, every mode and corner | not negative | +12.4 ps setup (func SS), +10.5 ps hold (shift FF) | release run of 1.2 |
| routing, DRC, LVS | clean | 0 router markers, 0 DRC violations (140 of 696 windows, 27 of them holding 193 of the ECO's 328 cells; with --seed 2, 140 more windows, 24 of them holding 190, and 220 of the 328 cells in one of the two draws), LVS clean | release run of 1.2 |
| static IR drop | 2.5% per rail | 1.59% VDD (11.1 mV), 1.90% VSS (13.3 mV), both at queue macros | release run of 1.2 |
| insertion delay, SS / TT / FF | 350 ps | 321.7 / 241.2 / 198.7 ps mean at clk_eng | own clock report, release build of 1.2 |
| skew within a clock and at crossing pairs | 80 ps | 39.4 ps in clk_eng, 20.7 ps in clk_half, 17.3 ps in clk_qtr, 26.7 ps over 9,656 crossing pairs (SS) | own clock report, release build of 1.2 |
| idle standard-cell power | at most 15% of the sustained window | 3.42% (1.29 of 37.7 mW) | own idle power check, release build of 1.2 |
| SLVT share of instances | at most 35% | 19.65% | own SLVT check, release build of 1.2 |
| utilization | 53% at the start | 54.5% at the start for the patched netlist in the outline fixed at freeze (sized for 53% there), 57.7% routed | own utilization check, release build of 1.2 |
| scan chains | 16, each shifting | 16 chains of 639 to 645 flops pass the shift simulation with every flop probed | own scan shift check, release build of 1.2 |

Closed in this release: SCRUB_FIRST and VERSION 0x4C5A0101 in the specification, reviewed before the patch (doc/design_review.rst, section "Review of the first bad row"), the RTL and testbench patches, the ECO stage on the routed database, its own sign-off configuration with the frozen check, and the hand-off of the ECO'd layout. Closed before: the RTL, testbench, models, constraints, flow, timing, routing, DRC, LVS, clocks, the static IR drop and the hand-off views and records.

Open, listed in signoff/pending with its figure for both configurations:

- Throughput: 14,674 bytes per 1,000 engine cycles against 16,000 after three attempts. The single-port banks bind, through second matches deferred for a possible bank conflict and forced write-backs; the cycle model bounds these banks inside the 8-cycle loop at 15,363 to 16,000 (runs/throughput_attempts.rst).

Known weak: no mutant that the sign-off draws lies in the ECO's new logic, in the default draw or in draws with --seed 2 to 5, so the new cases are judged by the bench alone, and on those other seeds the locked bench falls under the mutant bars in older logic; the report registers of the scrubber miss a result that arrives between clk_half edges, which only a clk_sync pulse that moves an aligned divider can cause and which the interface forbids (review finding ECO-2); setup slack at SS is +12.4 ps on a scan input of a chain head in mode func; the M8 lines keep the technology LEF's 0.04 um spacing, which the design rule manual's edge-length rules M8.S.5 to M8.S.8 would not allow and which the sign-off's DRC does not judge (doc/design_review.rst, GR-1); the DRC deck ran on 140 of the die's 696 windows, and on 140 more with --seed 2, which overlap in part (215 distinct windows); 108 of the 328 cells that the ECO added lie in no checked window; the synthesized cell count is 56,332 against the estimate of about 48,000; the Liberty models time every port against clk_eng, so a top adds the multicycles given in the integration notes; no bench run is in mode shift (the project's own scan shift check flushes the chains on the final netlist); every figure that rests on the SRAM views (typical only), the drop included, is an estimate.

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
