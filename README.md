# lzd_engine

lzd_engine is a parity-protected LZ77 decompression engine for the LZ4 block format, implemented flat in the ASAP7 kit. It takes compressed data on a 128-bit AXI4-Stream, queues match tokens and literals in three 128x64 register-file macros, copies history from eight 2048x39 SRAM banks with byte parity, and delivers 32-byte beats on a 256-bit AXI4-Stream. A parity error drops the output back to the last checkpoint, reloads the window over a 256-bit AXI4 read port and replays. The copy engine runs on clk_eng at 1.06 GHz (943 ps); the streams and registers run on clk_half and the refetch port on clk_qtr, both divided inside the block.

## Status

The RTL, testbench and flow are being brought up. No figure below is signed off.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | not run yet | | |

## Use

| command | what it does |
|---|---|
| `make check` | the test command: the sign-off's lock, design and bench checks with mutants, the flow through global placement, equivalence of its netlist with the RTL, the early sign-off on the placed DEF and the floorplan check |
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
