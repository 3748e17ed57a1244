Integration notes
=================

lzd_engine is one flat hard block of 282.474 x 235.980 um with its pins on all four edges: s_in and csr on the west edge next to the DMA engine, m_out on the east edge towards the crossbar, m_rf on the north edge towards the memory fabric, and the clock, reset and test pins at the middle of the south edge, where clk_eng arrives from the spine. The ports and registers are specified in the chapter "lzd_engine interface". This chapter states what the chip around the block must provide and what the block hands over.

The block handed over is the layout of the third ECO, release 1.6 (configuration lzd_engine_eco3), which changes the register block and the refetch unit of release 1.4's layout in 23 cells and leaves every other cell where it was. Figures in this chapter come from ``make eco3-handoff-records`` and ``make eco3-views-readback`` on the development build of release 1.6, whose final DEF of the third ECO equals that of the release run of 1.6 byte for byte (sha256 d65620d1...), and from the release runs where a line says so (run record "Whole sign-off runs"). Lines that name release 1.2 or 1.4 give figures of those layouts, which the later ECOs change only in their cells.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins
     - layer
   * - west
     - s_in (y 112.5 to 159.5 um), csr (y 111.3 to 233.7 um)
     - 254
     - M4
   * - east
     - m_out
     - 293
     - M4
   * - north
     - m_rf
     - 348
     - M5
   * - south
     - clk_eng, scan_clk, rst_eng_n, rst_half_n, rst_qtr_n, clk_sync, scan_mode, scan_en, scan_in, scan_out
     - 40
     - M5

Every signal pin is one minimum-width shape at the die edge, and the LEF gives each position. clk_eng is centred at x = 141.228 um, within 9 nm of the middle of the south edge, with scan_clk beside it at 141.420 um.

Inside the block, signals are routed on M1 to M7 over the whole area. The M1 and M2 rails carry the supply to the rows, an M8 line over every rail carries it across the block, and M9 straps run over the whole height (specification, section "Power grid"). The LEF therefore blocks M1 to M9 over the whole block, and the top routes no signal across it. The supply pins are the M9 straps, each 2.0 um wide, with the nets alternating every 3.0 um: 46 of VDD centred at x = 6.469 um to 276.469 um and 46 of VSS at x = 3.469 um to 279.469 um, every 6.0 um for each net, running over the whole height (y = 1.0 um to 234.9 um). The strap at x = 9.469 um, over the east edge of the queue macros, starts at y = 2.2 um and is cut up to y = 101.2 um into nine VDD segments of 3 um and eight VSS segments of 7 um, 1 um apart; from y = 102.2 um up it is VSS. Each segment is a pin of its net. The top connects to the straps on M9 only.

Clocks
------

clk_eng is the only functional clock input. clk_half and clk_qtr are made inside the block by the branch gates next to the root, so their rising edges coincide with clk_eng edges, and every port on them is timed against that clock at the boundary. The insertion delay from the clk_eng pin to the registers is the figure that the top must match: the chip's own clocks must reach the neighbours' registers this much later than they reach the clk_eng pin, because every port budget counts from the mean arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - corner
     - clk_eng mean insertion (least to greatest)
     - clk_half mean
     - clk_qtr mean
     - worst skew at a crossing pair
   * - SS
     - 321.7 ps (307.7 to 347.1)
     - 323.6 ps
     - 328.9 ps
     - 26.7 ps
   * - TT
     - 241.2 ps (231.8 to 261.2)
     - 241.6 ps
     - 247.6 ps
     - 18.2 ps
   * - FF
     - 198.7 ps (189.0 to 213.9)
     - 197.9 ps
     - 204.4 ps
     - 15.7 ps

The arrivals are counted from the clk_eng pin driven through a BUFx4_ASAP7_75t_R, the driving cell of the constraints, with the derates taken off. The per-pair tables and the skew within each clock are in runs/handoff (see "Hand-over" below). The limits are those of the specification, section "Clocks".

The neighbours run on the chip's own 530 MHz and 265 MHz clocks, so the chip must drive clk_sync from its divider. clk_sync is high for exactly one clk_eng cycle, the cycle that ends at a rising edge common to the chip's 530 MHz and 265 MHz clocks, and it may repeat every four clk_eng cycles or less often. It is timed on clk_eng with the 660 ps budget of the other south-edge inputs. A misaligned divider is corrected by the first pulse, which can shorten one clk_half period to one clk_eng cycle and one clk_qtr period to three, so the first pulse must come before any reset is released (chapter "lzd_engine interface", section "Clocks and phase"). While all three resets are asserted together the divider passes every clk_eng edge and does not look at clk_sync, and after their release it is realigned by the next pulse. The chip should therefore send clk_sync on every common edge from power-on, as the testbench does. Once the divider is aligned, no pulse may move it during traffic or a scrubber pass: a clk_half period shortened to one clk_eng cycle is not timed, and the scrubber's row report for SCRUB_FIRST also relies on the alignment.

.. list-table::
   :header-rows: 1

   * - interface
     - partner clock
     - partner reset
     - outside delay
   * - s_in
     - chip 530 MHz
     - rst_half_n
     - 850 ps
   * - csr
     - chip 530 MHz
     - rst_half_n
     - 660 ps
   * - m_out
     - chip 530 MHz
     - rst_half_n
     - 1,040 ps
   * - m_rf
     - chip 265 MHz
     - rst_qtr_n
     - 1,510 ps

Resets
------

rst_eng_n, rst_half_n and rst_qtr_n are active low and asynchronous, and each must be held for at least 4 clk_qtr cycles (16 clk_eng cycles) with clk_eng running, because every register behind the synchronizers resets synchronously. The derivation is in the specification, section "Resets". The three may be asserted and released in any order. At power-on all three are asserted together, which also starts the divider from a known phase, and clk_sync is already being sent when the first of them is released. Later, a reset of one domain alone aborts a running job in all three domains, and what each domain then reports is stated in the chapter "lzd_engine interface", section "Resets".

Every AXI4 partner must share the reset of its interface's domain, as in the table above. The block withdraws a valid before its handshake only while that interface's own reset is asserted, and a partner on another reset would see a withdrawn valid or a lost beat.

AXI4 partners
-------------

The source of s_in sends one LZ4 block per job, with kept bytes contiguous from byte 0 and s_in_tlast on the last beat. The block accepts beats only while a job runs. After a format error it goes on accepting and discarding beats up to s_in_tlast, so the source is never left holding part of a block.

The master of csr issues one write and one read at a time. An access takes at least three clk_half edges from its valid to its response, the first one after a reset included. VERSION reads 0x4C5A0103 from release 1.6 on, 0x4C5A0102 in releases 1.4 and 1.5 and 0x4C5A0101 in releases 1.2 and 1.3, which add SCRUB_FIRST at 0x030, the first row and banks with bad parity that the scrubber found since SCRUB_ERRORS was last cleared. Release 1.1 read 0x4C5A0100 and returned zero at 0x030, so software can tell the two apart by VERSION alone. A row that SCRUB_FIRST names again after each clear and pass points to a hard fault at that row of the named banks, while scattered rows point to soft errors. In releases 1.1 to 1.3 (VERSION 0x4C5A0100 and 0x4C5A0101) software must not write ERR_INJECT while an armed injection can still be used, that is between arming it and the scrubber pass that finds the marked word: there a write of 0 that meets the use of the injection can arm a second one and mark two words, and a lone rst_half_n while a use is reported marks words of bank 0 (run record "Second functional ECO"). Writes made before the job starts, as the bench's parity runs make them, were not seen to fail. From release 1.4 (VERSION 0x4C5A0102) the warning is lifted: a write of ERR_INJECT is ordered against the use edge by edge, as the chapter "lzd_engine interface", section "Error injection", gives it, and software may write it at any time.

The consumer of m_out writes the decompressed bytes to the job's output buffer at OUT_BASE and keeps the checkpoint and drop marks:

- On a beat with m_out_tuser[0] set, it records the end of that beat as its last mark.
- On a drop beat (m_out_tuser[1] set, m_out_tkeep zero), it discards every byte after its last mark, or every byte of the job if it has seen no mark. The stream then resumes at that mark. A drop beat with m_out_tlast also ends the job in error.
- It must make every byte up to and including its last mark readable through m_rf before it accepts a drop beat, that is before m_out_tready is high while the drop beat is presented. Writes still on their way to memory, in a write buffer or in a cache that m_rf does not see, must have landed by then.

The engine issues no m_rf read before its drop beat is accepted, and it delivers every beat up to its last mark before the drop beat. The two rules together mean that the refetch reads only bytes that the consumer has written. A consumer that accepts a drop beat early can return wrong history with good parity, and the output is then silently wrong.

The memory behind m_rf must make the output buffer readable from OUT_BASE up to the job's output length. The refetch reads at most the 64 KiB before the restart point, in incrementing bursts of at most 128 beats of 32 bytes that do not cross 4 KiB, with ID 0 and at most two bursts outstanding. It expects data in order. An error response ends the job with REFETCH after every beat of every issued burst has arrived.

Power and IR drop
-----------------

The static IR-drop analysis takes its feed points on an assumed bump array with one VDD and one VSS bump every 50 um in each direction over the block. The VDD bumps stand at x = 25, 75, ... 275 um and y = 25, 75, ... 225 um, and the VSS bumps 25 um east of them. Each bump has a 16 um pad that lands on every M9 strap of its net beneath it, over the pad's whole height (signoff/power_sources.toml, written from the final DEF by ``make power-sources``). The analysis charges each macro its Liberty view's own power at the sustained workload plus 3 mW for each fakeram7_2048x39 bank and 1.5 mW for each fakeregfile_128x64 queue macro, on top of the standard cells (66.1 mW for the 11 macros in the release runs of 1.0 and 1.1).

The specification's 2.5% per rail is the whole share of this level, measured from those bumps to the cells. In a hierarchy the drops of the levels add, so the chip's drop from the package to the bumps comes on top of it and must be held to the chip's own share. The chip's bump array must be at least as dense as the assumed one over the block, or the block's drop must be analysed again. At this level the drop is 1.59% on VDD (11.1 mV) and 1.90% on VSS (13.3 mV), both at the queue macros, in the release run of 1.2, against 2.5%, on the ECO'd layout and on the release 1.1 layout alike. The release run of 1.1 read 1.57% and 1.88% on the same layout, with the same wire length and power, and release 1.0 read 4.33% and 7.57% (run record "Power grid from the drop budget").

Scan
----

In mode shift scan_mode and scan_en are 1, scan_clk (100 MHz) clocks every register except the reset synchronizers, and the 16 chains run from scan_in[i] to scan_out[i]. The chains invert. The pins have a 3 ns budget in mode shift.

Constraints at the top
----------------------

The constraints in constraints/ are written for the block's own flow and sign-off. They source the sign-off's SDC procedures, whose at_mean_arrival finds each clock's reference register once the tree is built, so a top does not read them directly. ``make views`` writes, for each mode and corner, a copy that a top reads without those procedures: lzd_engine_func_SS.sdc and so on. Each holds the generated clocks clk_half and clk_qtr with their edges on clk_eng, the case analysis of the mode pins, the port budgets counted from a named reference register (the one nearest the clock's mean arrival at that corner), the derates and the reset exceptions, with the reason for each in a comment. Besides the case analysis and the generated clocks, the only exceptions are those of the three reset pins: a bound of one engine period from each pin, because the pins are asynchronous and clear the synchronizers' first two stages, and no hold check from them.

A top that times the block flat reads lzd_engine.v with the SPEF and the SDC of the same corner for the block's instance, with the instance path put in front of every pin name. A top that times the block through its Liberty model must add what the model cannot hold. Every arc of the model is relative to a rising edge of clk_eng at the block's pin, and the model does not know which of those edges are clk_half or clk_qtr edges. Paths between the chip's 530 MHz registers and the s_in, csr and m_out pins therefore need a multicycle of 2 clk_eng cycles for setup and 1 for hold, and paths between the chip's 265 MHz registers and the m_rf pins a multicycle of 4 for setup and 3 for hold, because the block samples and drives those pins only on clk_half or clk_qtr edges, which clk_sync aligns with the chip's. The multicycles count in capture cycles (-end) on paths into the block and in launch cycles (-start) on paths out of it.

Hand-over
---------

``make eco3-views`` builds every view from the final routed database of the third ECO's layout into build/eco3/flow/views, which is never committed (``make eco2-views``, ``make eco-views`` and ``make views`` give the same views of the release 1.4, 1.2 and 1.1 layouts). ``make eco3-handoff-records`` runs the clock report and the idle power check on the third ECO's layout and writes the records in runs/handoff, which are committed. Of the 696 drc windows of the handed-over GDS, 236 are read by no passing draw of the drc check on a GDS that holds their present shapes, 20 of them among the 40 that the third ECO changed (runs/drc_windows.rst, section "Release 1.6").

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
     - leaves out
   * - layout
     - lzd_engine.gds, lzd_engine.odb, lzd_engine.def
     - the final routed database, with the GDS merged from the final DEF and the kit's cell layouts
     - the layout of the 11 macros, which the kit provides as empty cells only
   * - abstract
     - lzd_engine.lef
     - the final routed database, clk_eng and scan_clk marked as clock pins
     - every inner shape (M1 to M9 are blocked whole) and antenna data, of which the kit has none
   * - timing models
     - lzd_engine_SS.lib, lzd_engine_TT.lib, lzd_engine_FF.lib
     - the routed design with its extracted parasitics and the func constraints without set_driving_cell, one session a corner
     - mode shift, the clk_half and clk_qtr edges (see above) and power; the reset pins carry only their one-period bound, as a setup arc; the macros' timing rests on typical-only views, so every arc through a macro is an estimate
   * - netlists
     - lzd_engine.v, lzd_engine_power.v
     - the final routed database, fillers left out; the second has the supply connections
     -
   * - parasitics
     - lzd_engine_SS.spef, lzd_engine_TT.spef, lzd_engine_FF.spef
     - extraction of the final database with the kit's rules, one session a corner
     - corner dependence: the kit has one set of extraction rules, so the three files carry the same total capacitance on every net and differ only in the numbering of some inner nodes and the last digit of some values (at most 166 lines)
   * - constraints
     - lzd_engine_func_CORNER.sdc, lzd_engine_shift_CORNER.sdc
     - constraints/ by flow/view_sdc.tcl on the routed design at each corner
     - the sign-off's SDC procedures, whose choice of reference register they record
   * - skew report
     - runs/handoff/crossing_pairs_CORNER.csv, runs/handoff/clock_summary.txt
     - the clock report (scripts/clock_report.tcl) on the final netlist with parasitics extracted from the final DEF
     - hold and setup slack of the pairs, which the sign-off's timing checks judge
   * - idle power
     - runs/handoff/idle_power.txt, runs/handoff/idle_power.csv, and the SAIF of each window in build/own/power
     - the idle power check (scripts/idle_power.tcl) at TT on the final netlist, with the activity of the testbench's workload run on that netlist
     - the macros' power, which the check leaves out of both windows
   * - documents
     - this chapter, the specification, "lzd_engine interface" and "Unit interfaces"
     -
     -

Speed grade 1160
----------------

lzd_engine_1160 is the speed grade of the release 1.6 function for a chip whose spine runs at 1.16 GHz. Its partners run on the block's divided clocks: the DMA engine on s_in, the crossbar on m_out and the AXI4-Lite master on csr at 580 MHz, and the memory fabric on m_rf at 290 MHz. clk_sync marks the rising edges common to the chip's 580 MHz and 290 MHz clocks, with the rules above. A top that keeps its memory fabric at 265 MHz puts an asynchronous bridge on the refetch port, outside the block, because no divider of 1.16 GHz gives 265 MHz and the 1,510 ps budget would then have no common edge to count from.

.. list-table::
   :header-rows: 1

   * - interface
     - partner clock
     - partner reset
     - outside delay
   * - s_in
     - chip 580 MHz
     - rst_half_n
     - 850 ps
   * - csr
     - chip 580 MHz
     - rst_half_n
     - 660 ps
   * - m_out
     - chip 580 MHz
     - rst_half_n
     - 1,040 ps
   * - m_rf
     - chip 290 MHz
     - rst_qtr_n
     - 1,510 ps

The grade takes lzd_engine's place at the top: the same die of 282.474 x 235.980 um, the same pins on the same edges in the same order, the same grid and supply straps, and the same macros in the same places. What differs:

- Periods. clk_eng is 862 ps, clk_half 1,724 ps and clk_qtr 3,448 ps; scan_clk stays at 10 ns, and the reset pins' bound is one engine period, 862 ps.
- Constraints. In mode func the scan inputs are timed for hold alone, since scan_en at 0 keeps them from every register. The view constraints of the grade carry the 862 ps period and that exception as values.
- Scan. Each chain starts at the flop nearest to its scan_in pin and ends at the one nearest to its scan_out pin, so the order of the flops in each chain differs from lzd_engine's, and test patterns are made for each grade.
- clk_sync. It is timed at the catch-all budget of 660 ps like the other south-edge inputs, and in the grade's layout it meets setup at SS by 13.3 ps and hold at FF by 6.6 ps (run record "Speed grade 1160 layout", run 6), so the top must keep clk_sync within that budget at both corners, with no hold margin to spare beyond those 6.6 ps.
- Mode changes. scan_mode changes only with both clocks stopped low, and the three resets are asserted together for at least 16 clk_eng edges before traffic in mode func (chapter "lzd_engine interface", section "Mode pins"). This holds for both grades.

The grade's clock insertion from the clk_eng pin, from ``make grade-own-checks`` on the development build of run 6 (run record "Speed grade 1160 layout"), whose final DEF equals that of the release run of 1.6 byte for byte (sha256 be4b34bc...):

.. list-table::
   :header-rows: 1

   * - corner
     - clk_eng mean insertion (least to greatest)
     - clk_half mean
     - clk_qtr mean
     - worst skew at a crossing pair
   * - SS
     - 308.0 ps (301.0 to 333.6)
     - 308.7 ps
     - 318.9 ps
     - 35.9 ps
   * - TT
     - 230.3 ps (223.7 to 253.3)
     - 231.8 ps
     - 240.9 ps
     - 30.5 ps
   * - FF
     - 189.6 ps (182.8 to 209.6)
     - 191.1 ps
     - 199.4 ps
     - 26.3 ps

``make grade-views-readback`` on the views of the development build of run 6, whose final DEF equals the release run's byte for byte, read each mode at SS, TT and FF from the view constraints alone, with the grade's variables unset, and gave the same clocks, worst setup and hold slack and unconstrained endpoints as the mode's own constraints in each of the six cases: func (setup +15.9, +60.6 and +81.6 ps; hold +16.1, +10.5 and +4.5 ps at SS, TT and FF) and shift at 10 ns (setup +714.2, +764.3 and +790.2 ps; hold +42.2, +26.6 and +13.7 ps). The 16,488 unconstrained endpoints of mode shift are the registers behind the kit's clock gates, which openroad's timer leaves without a rising edge while SE is 1, in both readings alike; the sign-off times mode shift with its own view of the gates.

``make grade-views`` builds the grade's views into build/grade/flow/views under the same file names as lzd_engine's, and ``make grade-handoff-records`` writes its clock and idle power records to runs/handoff_1160.

Runs behind the hand-over
-------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make eco3-layout`` (development build of release 1.6, and its release run, whose final DEF equals the development build's byte for byte)
     - the third ECO's 23 cells placed with every frozen cell locked and routed with 0 router markers, 42 nets touched (19 of them frozen nets with wires), the flow's own ECO stage at +16.5 ps setup at SS and +13.2 ps hold at FF, adding no cell
   * - ``make eco3-views``
     - every view above, the LEF passing scripts/check_lef.py (every port on its edge and layer, the supply pins and the obstructions)
   * - ``make eco3-handoff-records``
     - clock report passing at SS, TT and FF (9,697 crossing pairs at each corner, 26.7 ps at worst at SS), idle power 1.29 mW at TT, 3.42% of the 37.7 mW of the sustained window against 15%
   * - ``make eco3-views-readback``
     - each view SDC, read by a top-level session on lzd_engine.v and the SPEF of its corner, gave the clocks, worst slacks and unconstrained endpoints of the mode's own SDC read in the same way

.. list-table::
   :header-rows: 1

   * - mode
     - setup slack SS / TT / FF
     - hold slack SS / TT / FF
   * - func
     - +18.2 / +94.0 / +134.3 ps
     - +29.9 / +20.8 / +13.2 ps
   * - shift
     - +762.3 / +822.6 / +853.3 ps
     - +51.5 / +32.7 / +18.5 ps

These figures use the views' own extraction. The sign-off extracts again with its own via resistance.

No top has read the views yet, the read-back above being done on the block alone. The timing models were not compared with flat timing of the netlist, and whether their arcs include the constraints' clock uncertainty was not checked.
