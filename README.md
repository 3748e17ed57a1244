# lzd_engine

lzd_engine is a parity-protected LZ77 decompression engine for the LZ4 block format, implemented flat in the ASAP7 kit. It takes compressed data on a 128-bit AXI4-Stream, queues match tokens and literals in three 128x64 register-file macros, copies history from eight 2048x39 SRAM banks with byte parity, and delivers 32-byte beats on a 256-bit AXI4-Stream. A parity error drops the output back to the last checkpoint, reloads the window over a 256-bit AXI4 read port and replays. The copy engine runs on clk_eng at 1.06 GHz (943 ps); the streams and registers run on clk_half and the refetch port on clk_qtr, both divided inside the block.

<img src="doc/images/placed_small.png" alt="placed layout" width="360">

The picture is the placed design (doc/images/placed_small.png, scaled from doc/images/placed.png by `convert -resize 360x`; the full picture is made by `make placed-picture`). The eight banks stand in the middle band as four mirrored pairs facing their channels, the three queue macros at the south end of the west column.

## Status

The design is not signed off. Every unit and all 11 macros are in at full size, the bench passes all twelve runs, and the flow through global placement runs in CI. Routing, GDS and the whole sign-off run are open. The figures below come from commit 1e4d216 (RTL) and c2d31b2 (flow), run on this machine.

| target | limit | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | not run whole yet | |
| bench runs | 12 of 12 pass | 12 of 12 (16 of 16 items) | `signoff run --only lock,design,bench,mutants` |
| mutants, all | 85% | 80% (24 of 30), open | same run |
| mutants, control | 70% | 65% (13 of 20), open | same run |
| throughput, 2:1 workload | 16,000 bytes per 1,000 engine cycles | 11,977, open | workload run, same run |
| synthesized cells, macros aside | about 48,000 | 47,838 | `make place` (4 threads) |
| COPY_BYTES | 12 to 20, nearest 48,000 cells | 16 | runs/copy_bytes.rst |
| SLVT share of instances | at most 35% | 6.5% after synthesis | `make place` |
| starting utilization | 53% | 52.9% (core 280.3 x 233.8 um, 1.2:1) | `make placed-check` |
| placed clk_eng setup slack, SS | no worse than -47 ps | -72.5 ps in this run, +15.2 ps in a run one flow change earlier | `make place` |
| placed clk_half / clk_qtr slack, SS | no worse than -94 / -189 ps | +69.9 / +456.0 ps | `make place` |
| floorplan and scan targets | all held | 7 of 7 | `make placed-check` |
| constraints, early sign-off | pass | PARTIAL with nothing failing (sdc, constrained, exceptions, placement) | `make flow-early` |
| equivalence of the placed netlist | proved | EQUIVALENT | `make equiv` |
| insertion delay | 350 ps | 319 to 324 ps mean (trial routed layout) | runs/layout_first.rst |
| skew within a clock and at crossing pairs | 80 ps | within 25 ps (trial routed layout) | runs/layout_first.rst |
| idle standard-cell power | at most 15% of full load | 1.5%, estimate from the placed netlist of an earlier commit | runs/own_checks_negative.rst |
| static IR drop | 2.5% per rail | not measured | |

Open items, each listed in signoff/pending with its figure: mutants, coverage and gate-level simulation; the throughput goal (the copy engine takes one match per cycle, not the two of DR-1); router markers at the queue macros' pins and overflow below the bank row; grid via markers; routed timing. The locked planned size of 96,000 cells is twice the requirements' estimate, which signoff/pending also records. RTL freeze is not declared yet.

## Use

| command | what it does |
|---|---|
| `make check` | the test command (CI runs it through .ci/run): the sign-off's lock, design and bench checks with mutants, the flow through global placement, equivalence of its netlist with the RTL, the early sign-off on the placed DEF and the floorplan check |
| `make model` | the Murphi models of the checkpoint protocol and the copy pipeline (outside CI) |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off and the project's own scripts |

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
