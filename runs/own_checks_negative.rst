Own checks on bad inputs
========================

Each of the project's own checks was run once on an input that must fail it, to show that a
miss ends the check with a non-zero exit and a report that names it. The inputs were made in
build/own/negative from the layouts that existed at the time: a trial layout of an early RTL
snapshot with a plain clock tree (build/own/dev, not built by the project's flow), and a copy of
the placement flow's synthesized and placed netlists with their chain record (build/own/snap).
None of these inputs is committed.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - exit
     - what the report names
   * - clock_report.tcl
     - trial layout whose tree was not built to the limits
     - 1
     - 3,381 misses, insertion 541.6 to 1,402.0 ps, worst crossing skew 828.6 ps
   * - clock_slew.tcl
     - the mode func SDC with ``set_max_transition -clock_path 40 [all_clocks]`` added
     - 1
     - 319 of 2,827 clock pins over 40 ps, the worst 255.9 ps
   * - idle_power.tcl
     - the sustained window's activity given as the idle window's
     - 1
     - idle 100.00% of the sustained standard-cell power
   * - slvt_share.py
     - the placed netlist with every RVT cell renamed to SLVT
     - 1
     - SLVT share 81.57%
   * - utilization.py
     - routed DEF of the release candidate build with one packer flop made UNPLACED (the starting figure is reported, not judged, since the outline is fixed)
     - 1
     - routed: 1 components not placed
   * - four_state.sh
     - synthesized netlist with the driver of m_out_tvalid cut off
     - 1
     - m_out_tvalid unknown in every checked cycle
   * - scan_shift.sh
     - chain record with chain 0 one flop short (580 instead of 581)
     - 1
     - chain 0 seen with length 581, its last flop holding other bits
   * - scan_shift.sh
     - per-flop chain order with positions 5 and 6 of chain 3 swapped
     - 1
     - chain 3 positions 5 and 6 holding other bits than predicted
   * - check_lef.py
     - the first abstract written by ``make views``, whose clock inputs were plain signals
     - 1
     - clk_eng and scan_clk with USE SIGNAL
   * - check_lef.py
     - the abstract with the pin m_rf_araddr[5] and the M6 obstruction taken out
     - 1
     - m_rf_araddr[5] without a pin, no obstruction over the whole block on M6
   * - handoff_records.py
     - the crossing pairs of TT with the last field of one row cut off
     - 1
     - the line of that row with 7 fields instead of 8

Commands and output
-------------------

Clock insertion and skew, at the SS corner::

   LZD_CORNER=SS LZD_SDC=constraints/lzd_engine_func.sdc LZD_OUT=build/own/negative/clock \
     LZD_NETLIST=build/own/dev/final.v LZD_SPEF=build/own/dev/final.spef \
     openroad -no_init -threads 2 -exit scripts/clock_report.tcl

   insertion SS: clk_eng     352    541.6    592.4    701.4    159.7 ...
   insertion SS: clk_half   1004   1107.1   1195.9   1221.1    113.9 ...
   insertion SS: clk_qtr     437   1278.5   1351.7   1402.0    123.5 ...
   crossings SS: 1585 register pairs, worst skew 828.6 ps (u_refetch/refetch_data[96]$_DFFE_PP_/CLK -> g_bank[3].u_bank_port/u_ram/u_macro/clk)
   clock report SS: 3381 misses, the first ten:
     insertion 639.8 ps at g_bank[0].u_bank_port/assembly_valid$_DFF_P_/CLK (clk_eng) over 350 ps
   FAIL: clock insertion or skew over the limits at corner SS

Clock-path slew, mode func at the SS corner::

   LZD_CORNER=SS LZD_MODE=func LZD_SDC=build/own/negative/limited_func.sdc LZD_OUT=build/own/negative/clock \
     LZD_NETLIST=build/own/dev/final.v LZD_SPEF=build/own/dev/final.spef \
     openroad -no_init -threads 2 -exit scripts/clock_slew.tcl

   limit: 40 ps on the clock paths of clk_eng
   mode func corner SS: 2827 clock pins, least margin -215.9 ps at clkbuf_1_1_0__02104_/Y (BUFx8_ASAP7_75t_R, clk_eng, 255.9 ps)
     clkbuf_0__02101_/Y (BUFx4_ASAP7_75t_R, clk_half) 78.0 ps over 40.0 ps
   FAIL: 319 clock pins over their slew limit in mode func at corner SS

Idle power, with the placement estimate of the placed design (the routed one did not exist)::

   LZD_CORNER=TT LZD_SDC=constraints/lzd_engine_func.sdc LZD_OUT=build/own/negative/power \
     LZD_NETLIST=build/own/snap/placed.v LZD_DEF=build/own/snap/placed.def LZD_SPEF= \
     LZD_ACTIVITY_SUSTAINED=build/own/try/snapown/power/sustained.tcl \
     LZD_ACTIVITY_IDLE=build/own/try/snapown/power/sustained.tcl \
     LZD_WINDOWS=build/own/try/snapown/power/windows.txt \
     openroad -no_init -threads 2 -exit scripts/idle_power.tcl

   power sustained: standard cells 39.9600 mW (sequential 28.4000, combinational 11.3000, clock 0.2660), macros 3.3400 mW left out
   power idle: standard cells 39.9600 mW (sequential 28.4000, combinational 11.3000, clock 0.2660), macros 3.3400 mW left out
   FAIL: idle power 100.00% of the sustained workload, over 15%

SLVT share::

   python3 scripts/slvt_share.py build/own/negative/all_slvt.v --report build/own/negative/slvt_share.txt

   instances counted: 51300 (RVT 0, LVT 9442, SLVT 41847, macros 11); taps, fill and decaps left out: 9744
   FAIL: SLVT share 81.57%

Utilization. The outline is fixed at RTL freeze, so the starting figure of a later netlist is
reported beside the 53% it was sized for and no longer judged. The first probe (a trial
floorplan sized for 39%, which failed on the starting figure) therefore no longer applies, and
the check was run again on a routed DEF of a clean-checkout build of commit dad45cf with one
component made UNPLACED::

   python3 scripts/utilization.py --synth build/flow/synth.v --placed build/flow/placed.def \
     --routed routed_unplaced.def --report utilization.txt

   FAIL: routed: 1 components not placed
   FAIL: 1 misses

Four-state run::

   scripts/four_state.sh netlist build/own/negative/synth_tvalid_cut.v build/own/negative/four_state.txt

   four-state: m_out_tvalid unknown in 545 of 545 cycles, first at cycle 32
   ERROR: tests/four_state/four_state_tb.sv:159: four-state: 10 control outputs unknown after reset
   FAIL: four-state run on the netlist (simulator exit 2, verdict 'FOUR-STATE FAIL')

The other nine control outputs are unknown in this netlist as well, for the reason given under
the four-state result below, so the cut output is only one of ten.

Scan shift, with a chain one flop short in the record::

   scripts/scan_shift.sh build/own/snap/placed.v build/own/negative/scan_chains_short.txt build/own/negative/scan_shift.txt

   scan shift: chain 0 FAIL, 335 of 649 outputs wrong from cycle 579; expected length 580 not inverting, seen length 581
   scan shift: chain 0 position 579 holds other bits than its position predicts
   FAIL: scan shift (simulator exit 2, verdict 'SCAN SHIFT FAIL')

Scan shift, with two flops of a chain in the wrong order::

   scripts/scan_shift.sh build/own/dev/final.v build/own/negative/dev_chains_swapped.txt build/own/negative/scan_shift_swapped.txt

   scan shift: chain 3 position 5 holds other bits than its position predicts
   scan shift: chain 3 position 6 holds other bits than its position predicts
   FAIL: scan shift (simulator exit 2, verdict 'SCAN SHIFT FAIL')

The first version of the testbench compared the flops only after the last shift cycle, and
this input passed it, because two swapped flops hold the predicted bits by chance one time in
four. The flops are now compared in each of the last 32 cycles. The same version also declared
its per-chain counters with initial values inside a static procedure, so they were set only
once. Both faults were fixed before the runs above.

Hand-off abstract, first as written and then with a pin and an obstruction taken out of a copy::

   python3 scripts/check_lef.py --lef build/flow/views/lzd_engine.lef --netlist build/flow/final.v

   lef: lzd_engine 282.474 x 235.98 um, 937 pins, obstructions over the whole block on LVTN, LVTP, M1, M2, ...
     clock pin clk_eng has USE SIGNAL
     clock pin scan_clk has USE SIGNAL
   FAIL: 2 faults in build/flow/views/lzd_engine.lef

   python3 scripts/check_lef.py --lef build/own/negative/lzd_engine_bad.lef --netlist build/flow/final.v

   lef: north edge 347 pins on M5
     port m_rf_araddr[5] has no pin
     no obstruction over the whole block on M6
   FAIL: 2 faults in build/own/negative/lzd_engine_bad.lef

The first fault was mended in flow/views.tcl, which now marks both clock inputs before it
writes the abstract.

Hand-off records, with one row of the TT pair table cut short::

   python3 scripts/handoff_records.py --run test --command test --out build/own/negative/records \
     --netlist x --parasitics x --sdc x --verdict build/own/clock_report.txt \
     clock --clock-dir build/own/negative/clock --corners SS TT FF

   FAIL: build/own/negative/clock/crossing_pairs_TT.csv line 100: 7 fields, 8 expected

Results on the present design
-----------------------------

The same checks were run on what the flows had written, from RTL whose units were still being
written. No final layout of the placement flow's netlist existed, so the clock checks used the
back-end flow's trial layout of an earlier netlist (build/backend/chain, final.v with
eco_round_1.spef, through ``make own-clock-report own-clock-slew`` with those files named), and
idle power used the placed design with parasitics estimated from placement. The macros have a
typical view only, so every corner's figures that involve them are estimates.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - clock_report.tcl, SS
     - back-end trial chain, 2,611 clock pins
     - pass: insertion 269.9 to 290.2 ps, skew 16.5 (clk_eng), 13.4 (clk_half), 2.6 ps (clk_qtr), 2,439 crossing pairs, worst -14.7 ps
   * - clock_report.tcl, TT
     - the same
     - pass: insertion 200.4 to 213.7 ps, skew at most 10.4 ps, worst crossing -9.6 ps
   * - clock_report.tcl, FF
     - the same
     - pass: insertion 161.8 to 171.8 ps, skew at most 9.3 ps, worst crossing -7.8 ps
   * - clock_slew.tcl
     - constraints of both modes
     - pass: neither SDC sets ``set_max_transition -clock_path``, so nothing is measured
   * - idle_power.tcl
     - placed netlist, placement estimate, TT
     - pass: 0.61 of 39.96 mW, 1.53%
   * - slvt_share.py
     - placed netlist
     - pass: 11.99% (6,151 of 51,300)
   * - utilization.py
     - placed design
     - starting 52.97%, placed 54.92%; the routed figure needs a final DEF of the same netlist
   * - four_state.sh, RTL
     - rtl/
     - pass
   * - four_state.sh, netlist
     - synthesized netlist
     - fail: all ten control outputs unknown after reset
   * - scan_shift.sh
     - placed netlist, 9,311 flops in 16 chains
     - pass: lengths 581 and 582, ends of every chain probed

The four-state failure on the netlist is a fault of the design and stays listed. While all
three resets are asserted, lzd_clock_reset holds the divider phase at 0, so half_edge_next and
quarter_edge_next stay low and the clk_half and clk_qtr branch gates never open during the
reset. Their registers see the reset only once the phase runs, which is after the reset has
been released, so from power-on they stay unknown. The RTL run passes because the clock gate's
model passes unknown edges in the first cycles, which reset those registers by chance.

Release 1.5
-----------

Three checks and scripts were added or extended in release 1.5 and were run once on a bad input.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - exit
     - what the report names
   * - utilization.py with --outline (the grade's outline)
     - lzd_engine's placed and final DEF against a copy of flow/settings.tcl whose die_width reads 282.5 um
     - 1
     - "placed: die 282.474 x 235.980 um, not the outline 282.500 x 235.980 um", and the same for the routed DEF
   * - signoff_schedule.sh (make signoff)
     - a batch whose peak needs 999 GiB, one whose disk needs 99,999 GB, and an entry with three fields
     - 1, 1 and 2
     - "stopped before batch ...: 27 GiB of memory free, 1005 GiB needed", "stopped before batch ...: 72 GB of disk free, 99999 GB needed", "entry 'lzd_engine:1:1' is not NAME:THREADS:PEAK_GIB:DISK_GB"; no run was started
   * - grade_timing.tcl (make grade-timing-eco2)
     - a copy of the SS parasitics with three loaded nets taken out, a missing database, and a report line the reader did not know
     - 1
     - the loaded drivers without parasitics, the missing file, and the unread line
