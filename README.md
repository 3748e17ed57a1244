# lzd_engine

lzd_engine is a parity-protected LZ77 decompression engine for the LZ4 block format, implemented flat in the ASAP7 kit. It takes compressed data on a 128-bit AXI4-Stream, queues match tokens and literals in three 128x64 register-file macros, copies history from eight 2048x39 SRAM banks with byte parity, two sequences per copy cycle, and delivers 32-byte beats on a 256-bit AXI4-Stream. A parity error drops the output back to the last checkpoint, reloads the window over a 256-bit AXI4 read port and replays. The copy engine runs on clk_eng at 1.06 GHz (943 ps); the streams and registers run on clk_half and the refetch port on clk_qtr, both divided inside the block.

<img src="doc/images/layout_small.png" alt="routed layout" width="360">

The picture is the routed design of the release 1.1 run (doc/images/layout_small.png, scaled from doc/images/layout.png by `convert -resize 360x`; `make layout-picture` draws the full picture from the final DEF). The eight banks stand in the middle band as four mirrored pairs facing their channels, the three queue macros at the south end of the west column, and the packer in the narrow east column beside the m_out pins.

## Status

Release 1.1 is not signed off. Its release run, `make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean checkout of commit cd6573e, ends SIGNOFF OPEN: 26 checks pass and only the throughput goal stays open. The project's own checks pass 7 of 7. Release 1.1 changes the power grid, which is now derived from a drop budget (specification, section "Power grid"), and the static IR drop, open in release 1.0, passes at 1.57% on VDD and 1.88% on VSS. The release record is doc/release.rst, the sign-off report excerpts runs/signoff.rst, the recorded figures runs/signoff.csv, and the grid's record runs/ir_grid.rst. Commits after cd6573e change only documents and run records. Release 1.0 (commit 8b496a8) stays buildable from its own commit.

RTL freeze was declared at commit 1e4d216. The RTL changed after it for the throughput goal, in two reviewed changes (two sequences per copy cycle, and bank busy only for a word that is due; run record "Throughput attempts"); release 1.1 does not change it. The die outline stays the one fixed at freeze, 282.474 x 235.980 um.

| target | limit | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, goals open | release run of 1.1, cd6573e |
| bench runs | 12 of 12 pass | 12 of 12 (16 of 16 items) | release run of 1.1 |
| mutants, all / control | 85% / 70% | 90% (27 of 30) / 75% (15 of 20) | release run of 1.1 |
| line and branch coverage | 90% | 99.07% / 98.20% | release run of 1.1 |
| gate-level simulation | every run on both netlists | 24 of 24 items | release run of 1.1 |
| throughput, 2:1 workload | 16,000 bytes per 1,000 engine cycles | 14,674, open after three attempts | release run of 1.1 |
| die area | at most 66,700 um2 | 66,658 um2 | release run of 1.1 |
| synthesized cells, macros aside | about 48,000 (the sign-off's size check holds a ceiling of twice that) | 56,215 (COPY_BYTES 16, two sequences per copy cycle) | release run of 1.1 |
| setup / hold slack, every mode and corner | not negative | +12.4 ps setup (func SS), +10.8 ps hold (shift FF) | release run of 1.1 |
| placed clk_eng setup slack, SS | no worse than -47 ps | -3.2 ps | release run of 1.1, `make place` |
| routing, DRC, LVS | clean | 0 router markers, 0 DRC violations (140 of 696 windows, and 140 others with --seed 2), LVS clean | release run of 1.1 |
| static IR drop | 2.5% per rail | 1.57% VDD (11.0 mV), 1.88% VSS (13.1 mV), both at queue macros | release run of 1.1 |
| insertion delay, SS / TT / FF | 350 ps | 321.6 / 241.1 / 198.6 ps mean at clk_eng | own clock report, release build of 1.1 |
| skew within a clock and at crossing pairs | 80 ps | 39.4 ps in clk_eng, 20.7 ps in clk_half, 17.4 ps in clk_qtr, 26.7 ps over 9,485 crossing pairs (SS) | own clock report, release build of 1.1 |
| idle standard-cell power | at most 15% of the sustained window | 3.32% (1.25 of 37.6 mW) | own idle power check, release build of 1.1 |
| SLVT share of instances | at most 35% | 19.75% | own SLVT check, release build of 1.1 |
| utilization | 53% at the start | 54.5% at the start in the outline fixed at freeze (sized for 53% there), 57.6% routed | own utilization check, release build of 1.1 |
| scan chains | 16, each shifting | 16 chains of 639 to 640 flops pass the shift simulation | own scan shift check, release build of 1.1 |

Closed in this release: the static IR drop, with the grid derived from its budget and reviewed, the ECO stage's trim of hold buffers on setup-critical paths, and the read-back of the view constraints by a top-level session on the release build. Closed since release 1.0: the RTL, testbench, reference and cycle models, Murphi models, constraints of both modes, the flow to GDS with the ECO stage, timing in both modes at every corner, routing, DRC, LVS, clocks and port skew, the mutant and coverage bars, the die area, and the hand-off views and records.

Open, listed in signoff/pending with its figure:

- Throughput: 14,674 bytes per 1,000 engine cycles against 16,000 after three attempts. The single-port banks bind, through second matches deferred for a possible bank conflict and forced write-backs; the cycle model bounds these banks inside the 8-cycle loop at 15,363 to 16,000 (runs/throughput_attempts.rst).

Known weak: setup slack at SS is +12.4 ps, 10 ps under release 1.0, on scan_in[14] into a chain head's SI pin in mode func; the M8 lines keep the technology LEF's 0.04 um spacing, which the design rule manual's edge-length rules M8.S.5 to M8.S.8 would not allow and which the sign-off's DRC does not judge (doc/design_review.rst, GR-1); the DRC deck ran on 280 of the die's 696 windows; the synthesized cell count is 56,215 against the estimate of about 48,000; the Liberty models time every port against clk_eng, so a top adds the multicycles given in the integration notes; no bench run is in mode shift, since the chains exist only in the layout (the project's own scan shift check flushes them on the final netlist); every figure that rests on the SRAM views (typical only), the drop included, is an estimate.

## Use

| command | what it does |
|---|---|
| `make check` | the test command (CI runs it through .ci/run): the sign-off's lock, design, bench, mutants and coverage checks, the flow through global placement, equivalence of its netlist with the RTL, the early sign-off on the placed DEF and the floorplan check |
| `make model` | the Murphi models of the checkpoint protocol and the copy pipeline (outside CI) |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, then the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv) |
| `make views` | the hand-off views in build/flow/views from the final routed database: GDS, routed database and DEF, LEF, Liberty, SPEF and constraints of both modes at SS, TT and FF, and the netlists |
| `make handoff-records` | the clock report and the idle power check, with their hand-off records written to runs/handoff (per-pair skew at each corner, clock summary, idle-power record) |
| `make views-readback` | the view constraints of each mode and corner read by a top-level session from the views alone, against the mode's own SDC |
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
| runs/ | run table and run records |
