# lzd_engine

lzd_engine is a parity-protected LZ77 decompression engine for the LZ4 block format, implemented flat in the ASAP7 kit. It takes compressed data on a 128-bit AXI4-Stream, queues match tokens and literals in three 128x64 register-file macros, copies history from eight 2048x39 SRAM banks with byte parity, and delivers 32-byte beats on a 256-bit AXI4-Stream. A parity error drops the output back to the last checkpoint, reloads the window over a 256-bit AXI4 read port and replays. The copy engine runs on clk_eng at 1.06 GHz (943 ps); the streams and registers run on clk_half and the refetch port on clk_qtr, both divided inside the block.

<img src="doc/images/layout_small.png" alt="routed layout" width="360">

The picture is the routed design (doc/images/layout_small.png, scaled from doc/images/layout.png by `convert -resize 360x`; `make layout-picture` draws the full picture from the final DEF). The eight banks stand in the middle band as four mirrored pairs facing their channels, the three queue macros at the south end of the west column, and the packer in the east column beside the m_out pins.

## Status

The design is not signed off. The whole sign-off run ends SIGNOFF OPEN with two items open: the static IR drop at the macros and the throughput goal. Everything else that the sign-off judges passes in modes func and shift at SS, TT and FF, and so do the project's own checks. The figures below come from `make signoff SIGNOFF_FLAGS=--record THREADS=6` on a clean checkout of commit 2430c07 (runs/signoff.csv); sign-off report excerpts are in runs/signoff.rst. The lock check, which needs the project's own folder, passed there on its own.

RTL freeze: the RTL is frozen at commit 1e4d216, the RTL of every run since. A later RTL change needs a reason from a report, a review or a failing test. The bank ports' busy rule has since changed for the throughput goal (run record "Bank busy for due words"): the workload gives 14,030 bytes per 1,000 engine cycles on the bench, and the figures in the table below come from the frozen RTL. The routed die is 282.474 x 235.980 um and the core 280.314 x 233.820 um.

| target | limit | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, ir and goals open | whole sign-off run |
| bench runs | 12 of 12 pass | 12 of 12 (16 of 16 items), 3.0 s together | same run |
| mutants, all / control | 85% / 70% | 86.7% (26 of 30) / 70% (14 of 20) | same run |
| line and branch coverage | 90% | 99.0% / 97.8% | same run |
| gate-level simulation | every run on both netlists | 24 of 24 items | same run |
| throughput, 2:1 workload | 16,000 bytes per 1,000 engine cycles | 11,977, open | same run |
| synthesized cells, macros aside | about 48,000 (the sign-off's size check holds a ceiling of twice that) | 47,838 (COPY_BYTES 16, runs/copy_bytes.rst) | same run |
| setup / hold slack, every mode and corner | not negative | +5.6 ps setup (func SS), +13.1 ps hold (FF) | same run |
| placed clk_eng setup slack, SS | no worse than -47 ps | +47.8 ps | `make place` in the same build |
| routing, DRC, LVS | clean | 0 router markers, 0 DRC violations, LVS clean | same run |
| insertion delay, SS / TT / FF | 350 ps | 306.3 / 230.0 / 189.8 ps mean at clk_eng | own clock report, same build |
| skew within a clock and at crossing pairs | 80 ps | 36.5 ps in clk_eng, 28.6 ps in clk_half, 38.6 ps over 7,922 crossing pairs (SS) | own clock report |
| static IR drop | 2.5% per rail | 4.3% VDD, 7.5% VSS at a queue macro, open | whole sign-off run |
| idle standard-cell power | at most 15% of the sustained window | 3.62% (1.11 of 30.7 mW) | own idle power check |
| SLVT share of instances | at most 35% | 9.55% | own SLVT check |
| utilization | 53% at the start | 52.9% at the start, 55.7% routed | own utilization check |
| scan chains | 16, each shifting | 16 chains of 607 to 608 flops pass the shift simulation | own scan shift check |

Open items, each listed in signoff/pending with its figure:

- Static IR drop: 4.3% on VDD and 7.5% on VSS against 2.5%, at the queue macros. Each draws 6 mW on 281 um2, about 15 times the block's mean density, and its VSS strap lies 43 um from the nearest VSS bump of the assumed array. Carrying the M8 cross straps over the macros took the drop down from 50.9% and 75.5% (runs/ir_first.rst).
- Throughput. The table's figure is from the run at 2430c07, with one match per copy cycle. With two sequences per copy cycle the 2:1 workload gives 13,878 bytes per 1,000 engine cycles against 16,000 (make bench at f1afc42), and most of the rest is lost while the schedule waits on forced bank write-backs (runs/two_sequences.rst). The change takes the synthesized cell count from 47,838 to 56,179.

Known weak: the control mutant bar is met with no margin (14 of 20, run record "Mutants"); no bench run is in mode shift, since the chains exist only in the layout (the project's own scan shift check flushes them on the final netlist); setup slack at SS is +5.6 ps; IR drop at the queue macros is open.

## Use

| command | what it does |
|---|---|
| `make check` | the test command (CI runs it through .ci/run): the sign-off's lock, design, bench, mutants and coverage checks, the flow through global placement, equivalence of its netlist with the RTL, the early sign-off on the placed DEF and the floorplan check |
| `make model` | the Murphi models of the checkpoint protocol and the copy pipeline (outside CI) |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, then the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv) |
| `make views` | the hand-off views: LEF, Liberty at SS, TT and FF, SPEF, netlist, constraints and GDS |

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
