Speed grade timing of the second ECO's layout
=============================================

The routed layout of release 1.4, the second ECO's database as the release run of commit
635f590 built it, was timed at the periods of the 1.16 GHz speed grade: 862 ps for clk_eng,
1724 ps for clk_half and 3448 ps for clk_qtr, with scan_clk at 10 ns. Nothing was placed or
routed again. The run read the release run's final database and its SS and FF parasitics, which
one RC rule set extracted, the RVT, LVT and SLVT libraries of each corner with the typical views
of the two macros, and the constraints of each mode with the engine period from
LZD_ENGINE_PERIOD. The clocks were propagated, and the port budgets count from the mean clock
arrival of the extracted tree. The budgets themselves are those of the 1.06 GHz design (850,
660, 1040 and 1510 ps), as the speed grade's limits give them. The scan inputs were timed for
setup and hold, with LZD_SCAN_IN_HOLD_ONLY unset. Every loaded net of the netlist was annotated,
and the 226 drivers without parasitics have no load.

Each failing endpoint is counted once, with its worst path, and takes the first class that fits,
in this order: scan (an SI or SE endpoint, a path from scan_in, scan_en or scan_mode, or a path
to scan_out), SRAM pins (a startpoint or endpoint on fakeram7_2048x39 or fakeregfile_128x64),
clock-gate enables (the ENA pin of an ICG cell), ports by prefix (s_in\_, csr\_, m_out\_, m_rf\_,
and the resets with the other ports) and, last, the launch and capture clocks of a path between
registers.

Results
-------

Mode func fails setup at SS on 289 endpoints. Setup at FF and hold at both corners are met.
Mode shift could not be timed (see below).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - setup TNS (ps)
     - failing setup endpoints
     - hold WNS (ps)
     - failing hold endpoints
   * - func, SS
     - -68.7
     - -7,464.2
     - 289 of 21,754
     - +30.0
     - 0
   * - func, FF
     - +51.0
     - 0
     - 0
     - +13.1
     - 0
   * - shift, SS and FF
     - not timed
     - not timed
     - not timed
     - not timed
     - not timed

The failing endpoints of func at SS fall into these classes. No endpoint failed in the classes
that are left out of the table (clock-gate enables and the s_in, csr, m_out and m_rf ports).

.. list-table::
   :header-rows: 1

   * - class
     - WNS (ps)
     - TNS (ps)
     - endpoints
   * - scan
     - -68.7
     - -912.7
     - 22
   * - SRAM pins
     - -22.4
     - -90.3
     - 7
   * - port reset/other
     - -49.6
     - -49.6
     - 1
   * - clk_eng to clk_eng
     - -54.7
     - -6,260.1
     - 256
   * - clk_eng to clk_half
     - -63.8
     - -108.4
     - 2
   * - clk_qtr to clk_eng
     - -43.0
     - -43.0
     - 1
   * - all endpoints
     - -68.7
     - -7,464.2
     - 289

Paths between clk_eng registers carry 84% of the TNS. 252 of their 256 endpoints are in the copy
engine, and most are captured from current_match_clipped: head_token (60 endpoints, worst
-44.9 ps), second_token (46, -45.6 ps) and position (27, -43.7 ps), followed by rows_to_cut and
pass_row into the row and literal counters. The worst of the class runs from the token queue's
half_count into the copy engine's literal_count, 832.1 ps of data path through 24 cell outputs,
among them a carry chain of four full adders. These paths fail on logic depth at the shorter
period, and none of them is a crossing.

The scan class holds the 16 scan inputs, each into its chain's first flop, and 6 scan outputs.
Both sides of mode func's test pins have a 660 ps budget on clk_eng, which leaves 202 ps at
862 ps. scan_in[14] needs 161.2 ps through a rebuffer and a hold buffer and lacks 68.7 ps, and
the scan outputs lack 2.6 to 13.4 ps. These paths carry no data in mode func. With
LZD_SCAN_IN_HOLD_ONLY=1, which the constraints provide for a grade whose period leaves the scan
inputs no window, the 16 scan inputs leave the setup check and the class keeps the 6 scan
outputs (WNS -13.4 ps, TNS -49.6 ps). Func at SS then fails on 273 endpoints, WNS -63.8 ps and
TNS -6,601.0 ps, and hold at FF stays at +13.1 ps.

The SRAM pins are the write data pins wd_in[32] to wd_in[35] of the macros of banks 0, 3, 6 and
7, launched by refetch_write on clk_qtr and by phase[1] and scrub_write on clk_eng. These paths
rest on the macros' typical-only views under the wider derate of the constraints, so their
figures are estimates. The other four endpoints are clk_sync into sync_sample on its 660 ps
budget (-49.6 ps), eng_retime[1] into the CSR's inject_request and csr_rdata[8] on clk_half,
which one engine period separates (-63.8 and -44.6 ps), and refetch_write into the reuse_valid
flag of bank 0 (clk_qtr to clk_eng, -43.0 ps). The path into inject_request passes 21 cell
outputs, 823.4 ps, among them the second ECO's cells, and its capture clock arrives 73.0 ps
before its launch clock.

No hold endpoint fails. The worst at FF is +13.1 ps on a chain hop in the copy engine
(pass_row[1] into the SI pin of end_row[3]), as at 943 ps, since hold does not depend on the
period.

Worst paths
-----------

The ten worst setup endpoints of func at SS, from build/grade_timing_eco2/func_SS/paths_setup.txt,
which also holds their full reports with the clock paths expanded. Delay is counted from the
launching clock pin, or from the external delay of a port, and skew is the capture clock latency
minus the launch clock latency, in ps::

    1 slack   -68.7  delay  161.2  stages  2  launch  347.5  capture  289.9  skew  -57.6  crpr   0.0  scan_in[14] -> u_copy_engine/beat_data[177]$_DFFE_PP_/SI
    2 slack   -63.8  delay  823.4  stages 21  launch  361.5  capture  288.5  skew  -73.0  crpr  20.1  u_clock_reset/eng_retime[1]$_DFF_P_/QN -> u_csr/inject_request$_DFFE_PP_/D
    3 slack   -62.7  delay  169.2  stages  4  launch  347.5  capture  291.9  skew  -55.6  crpr   0.0  scan_in[6] -> u_copy_engine/placed[20][6]$_DFF_P_/SI
    4 slack   -62.1  delay  164.6  stages  3  launch  347.5  capture  287.7  skew  -59.8  crpr   0.0  scan_in[12] -> u_copy_engine/bypass[1][123]$_DFFE_PP_/SI
    5 slack   -61.6  delay  165.6  stages  4  launch  347.5  capture  290.1  skew  -57.4  crpr   0.0  scan_in[5] -> u_copy_engine/bank_write_data[36]$_DFF_P_/SI
    6 slack   -58.4  delay  163.5  stages  4  launch  347.5  capture  290.2  skew  -57.3  crpr   0.0  scan_in[2] -> u_copy_engine/literal_slot[21][6]$_DFFE_PP_/SI
    7 slack   -57.5  delay  158.4  stages  3  launch  347.5  capture  289.3  skew  -58.2  crpr   0.0  scan_in[0] -> u_token_queue/half_data[239]$_DFFE_PP_/SI
    8 slack   -56.3  delay  136.6  stages  3  launch  347.5  capture  290.0  skew  -57.5  crpr   0.0  scan_in[13] -> u_copy_engine/beat_data[1]$_DFFE_PP_/SI
    9 slack   -55.2  delay  157.2  stages  4  launch  347.5  capture  288.3  skew  -59.2  crpr   0.0  scan_in[3] -> u_copy_engine/stage_d[30]$_DFF_P_/SI
   10 slack   -54.7  delay  832.1  stages 24  launch  340.2  capture  288.4  skew  -51.8  crpr  12.8  u_token_queue/half_count[4]$_SDFF_PP0_/QN -> u_copy_engine/literal_count[4]$_SDFF_PP0_/D

The launch latency of the scan inputs (347.5 ps) is that of their reference pin, the clk_eng
register nearest the mean arrival. The end of the report of path 2::

                 20.8    0.1 2046.9 v u_csr/inject_request$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                             2046.9   data arrival time
   ...
     31   17.1   31.4   32.2 2010.2 ^ clkbuf_leaf_0__010740_/Y (BUFx8_ASAP7_75t_SL)
                 32.0    2.3 2012.5 ^ u_csr/inject_request$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                       -30.0 1982.5   clock uncertainty
                        20.1 2002.5   clock reconvergence pessimism
                       -19.4 1983.1   library setup time
                             1983.1   data required time
   -------------------------------------------------------------------------
                             1983.1   data required time
                             -2046.9   data arrival time
   -------------------------------------------------------------------------
                              -63.8   slack (VIOLATED)

Agreement with the sign-off
---------------------------

The same script at the design's own period (LZD_ENGINE_PERIOD unset, 943 ps) gives the release
sign-off's figures for mode func. The sign-off's timing reports of the release run were read for
this comparison.

.. list-table::
   :header-rows: 1

   * - figure at 943 ps
     - this script (ps)
     - release sign-off (ps)
   * - setup, func SS
     - +12.3
     - +12.3
   * - hold, func SS
     - +30.0
     - +30.0
   * - setup, func FF
     - +132.0
     - +132.0
   * - hold, func FF
     - +13.1
     - +13.1
   * - hold, shift FF
     - not timed
     - +10.5

The worst setup path at 943 ps is the same scan_in[14] path, and the reference pin of the port
budgets at SS is the sign-off's (the clock pin of u_copy_engine/stage_b[159]).

Mode shift
----------

Mode shift was not timed. With SE at 1, the timer disables the unconditioned CLK to GCLK arc of
the kit's ICG cells by the constant, and the conditioned arc that stays carries the falling edge
only. The rising edge of scan_clk therefore stops at the seven branch gates, and 10,276 of the
10,296 register clock pins see no rising clock arrival. The script fails both shift sessions on
that count instead of reporting the few paths ahead of the gates. The release sign-off reads
+10.5 ps of hold at FF in mode shift. The mode's constraints use the engine period only for the
reset bound, so its hold does not depend on the grade, but no shift figure at 862 ps was
measured here.

What was run
------------

``make grade-timing-eco2 GRADE_TIMING_SESSIONS="func_SS func_FF shift_SS shift_FF"``, with
GRADE_TIMING_RUN set to the release run's sign-off folder of lzd_engine_eco2 and the constraints of commit 8444362, which read the engine period from LZD_ENGINE_PERIOD,
ran the four sessions of 862 ps one after the other with 4 threads each (9 minutes), and exited
with an error on the two shift sessions. The target's default sessions are now those of mode func. The check at 943 ps added
``GRADE_TIMING_PERIOD= GRADE_TIMING_SESSIONS="func_SS func_FF"
GRADE_TIMING_DIR=build/grade_timing_eco2/period_943``, and the scan input variant
``GRADE_TIMING_SCAN_IN_HOLD_ONLY=1 GRADE_TIMING_SESSIONS="func_SS func_FF"
GRADE_TIMING_DIR=build/grade_timing_eco2/scan_in_hold_only``. The constraint files were
unchanged from before to after these runs. The tables are in build/grade_timing_eco2
(classes.txt and classes.csv, and in each session's folder the failing endpoints, one CSV per
check).

The script was seen to fail on a copy of the SS parasitics without three loaded nets (three
loaded drivers without parasitics), the target on a missing database, and the report reader on a
line that it did not know (the recovery time of a reset path in mode shift, since added). Mode
shift, the TT corner, crosstalk and the IR drop of the layout were not analysed, and the layout
was not extracted again.
