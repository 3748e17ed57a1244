Placement on the RTL
====================

Made by ``make place``, ``make placed-check``, ``make equiv`` and ``make flow-early`` on the RTL of
the working tree, with COPY_BYTES 16, on 4 threads. The RTL changed between the runs below,
and the flow did not. Synthesis, floorplan, placement and the timing checks of both modes took
35 to 46 s together, the placed-design check 5 s, the picture 4 s, the equivalence job 22 to
64 s and the early sign-off run about 215 s.

Size and floorplan
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run at 15:10
     - run at 15:21
     - run at 15:36
   * - synthesized cells, macros aside
     - 48,785
     - 47,682
     - 47,491
   * - SLVT share of those cells
     - 11.1%
     - 10.8%
     - 11.0%
   * - synthesized standard-cell area
     - 6,770.5 um2
     - 6,762.7 um2
     - 6,761 um2
   * - macro area (8 banks, 3 queue macros)
     - 27,938.5 um2
     - 27,938.5 um2
     - 27,938.5 um2
   * - core
     - 280.4 x 233.8 um
     - 280.3 x 233.8 um
     - 280.3 x 233.8 um
   * - starting utilization
     - 52.9%
     - 52.9%
     - 52.9%
   * - utilization after scan, taps and repair
     - 55.1%
     - 55.0%
     - 55.0%
   * - scan flops in 16 chains
     - 9,379
     - 9,473
     - 9,473

In both runs the bank row leaves 41 um to the south and 26 um to the north, and 34 um to the
west and 28 um to the east, close to the planned 45, 28, 30 and 25 um. The packer is held to
the east column, the clock cells stand at the middle of the south edge, and the placed-design
check passed all seven of its checks.

Timing at placement
-------------------

Slow corner, ideal clocks, scan flops, clock gates, 5% derates (10% on the SRAMs), 30 ps of
setup uncertainty, wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - clock
     - run at 15:10
     - run at 15:21
     - run at 15:36
   * - clk_eng
     - -163.7 ps, u_copy_engine/pass_row[1] to beat_data[246]
     - -34.7 ps, u_copy_engine/stage_a_since[0] to stage_b[135]
     - -90.5 ps, g_bank[3].u_bank_port/macro_word[24] to u_scrubber/scrub_errors_add[1]
   * - clk_half
     - -53.3 ps, u_clock_reset/half_retime[1] to s_in_tready
     - -36.8 ps, u_clock_reset/half_retime[1] to s_in_tready
     - -39.2 ps, the same path
   * - clk_qtr
     - +485.5 ps
     - +345.1 ps
     - +207.0 ps
   * - scan_clk (mode shift)
     - not run
     - +6,070.0 ps
     - +5,921.5 ps
   * - total negative slack
     - -13.5 ns
     - -0.29 ns
     - -0.99 ns

At 15:10 the worst clk_eng path ran from the pass row through about fifteen levels of logic into
an enable that is buffered out to the 256 bits of beat_data. At 15:21 the misses are a handful
of stage_b and stage_a_since bits in the copy engine, 20 to 35 ps short. At 15:36 the worst
path runs from a bank port's registered read word through its parity check and an adder of
full-adder cells into the scrubber's error count, across the bank row to the south strip. The
per-bank error flags want a register in their channels before they are summed.

The clk_half miss is a reset path in every run. reset_half is a clk_eng register
(half_retime[1]) that gates s_in_tready without a register in between, so the output has one
engine period (943 ps) less the 850 ps budget and the uncertainty, 63 ps in all, for the flop
and two gates. Every other clk_half end meets timing.

All three placed netlists were proved equal to the RTL with scan_en held at 0 and scan_out
left out. The early sign-off runs on all three DEFs ended SIGNOFF PARTIAL with lock, placement
(taps), exceptions, constrained and sdc passed in both modes::

  PASS  sdc          21 of 21 items passed, 247 s
  figures: timed_endpoints=40289 exceptions=6 excepted_endpoints=24 max_delays_ns=0.943

A fourth run at 15:44, on RTL whose clock and reset unit aligns the clk_half and clk_qtr resets
to their own edges, gave 47,088 cells (9.3% SLVT), a starting utilization of 53.0% and 55.3%
placed. clk_eng missed by 175.1 ps (u_copy_engine/stage_e[123] into the bypass words), with a
total negative slack of -86.7 ns. clk_half missed by 55.4 ps on the same reset path, now from
u_clock_reset/half_aligned to s_in_tready. The placed-design check, the equivalence job and the
early sign-off run passed again.

Not checked here: hold, clock tree, routing, parasitics. The picture in doc/images/placed.png
is of the 15:44 run.
