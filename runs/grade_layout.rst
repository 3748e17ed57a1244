Speed grade 1160 layout
=======================

The grade lzd_engine_1160 was laid out afresh from the RTL under both ECO patches, synthesized at 862 ps, in lzd_engine's outline, by ``make grade-layout`` with the grade's settings (specification, section "Speed grade 1160"). Every run below started from the same netlist of 57,681 cells (8.7% SLVT) and the same floorplan, at 54.6% starting utilization, and each took 4 to 8 minutes from synthesis to the ECO stage on 4 threads, in at most 2.6 GiB. Setup is at SS and hold at FF in the flow's two-corner session, with the margins of the flow's own stages.

Run 1, lzd_engine's flow at 862 ps
----------------------------------

With lzd_engine's settings alone, placement ended at -63.1 ps with ideal clocks on clk_eng, at scan_out[14] from u_packer/buffer_data[1][1], and the tree at -72.1 ps (TNS -1,979 ps). Global routing had no overflow but stopped at its slack floor of -50 ps (-50.7 ps). Two classes made up the misses:

- The scan ports of mode func. The chains of the east and west slices ended on the packer's and west column's flops, over 100 um from their scan_out pins in the middle of the south edge, and began as far from their scan_in pins. At 862 ps the catch-all budget of 660 ps leaves about 130 ps for clock-to-output, wire and port buffer::

    u_packer/buffer_data[0][0]/QN (SDFHx1_ASAP7_75t_R)   91.8   443.3
    rebuffer18743/Y, rebuffer22959/Y, rebuffer22960/Y     67.7   511.0
    output14263/Y (BUFx6f_ASAP7_75t_SL)                   42.5   553.5
    scan_out[15]   required 482.2   slack -72.1

- The copy engine's output position (position, row_slot), 35 levels of SLVT logic from current_match_clipped and current_literals_clipped, -33.8 ps after the tree, ending on SDFHx1 flops of RVT that the release flow's repair may not size.

Run 2, chain ends at the pins, sized scan flops, high effort
------------------------------------------------------------

Each chain now starts at the flop nearest to its scan_in pin and ends at the one nearest to its scan_out pin, repair may size the scan flops and change their threshold voltage, repair runs at the layout tool's high effort, and the tree may spend 30 ps of skew on late paths under a bound of 60 ps. Placement reached -39.6 ps, the tree +6.2 ps of setup, and detailed routing ended clean (0 violations, 0 antenna faults). The ECO stage reached +12.0 ps of setup but left hold at -10.9 ps (TNS -131 ps) on the chain heads, every one a path from scan_in through the port buffer and one hold buffer::

    scan_in[0] (in)                             1.5   1004.5
    hold45284/Y (BUFx4_ASAP7_75t_R)            40.7   1045.1     at FF: 16.5
    input13725/Y (BUFx4_ASAP7_75t_R)           40.9   1086.0     at FF: 16.8
    u_copy_engine/stage_c[73]/SI   setup slack +14.2 at SS, hold slack -8.7 at FF

Hold repair declined to add more, because each buffer that mends 8.7 ps at FF takes about 21 ps at SS: the kit's buffers are 2.4 to 2.5 times slower at SS than at FF, so with +14.2 ps of setup the port has no window.

Run 3a, balanced tree, and run 3b, chain heads in the slices
------------------------------------------------------------

Run 3a repeated run 2 with lzd_engine's tree, bounded to 40 ps of skew and no skew spent on purpose. The tree gave +6.3 ps, the same as run 2, and the ECO stage +12.7 ps with the same chain heads at -12.1 ps, so the skew on purpose gained nothing and is not used. The sign-off's timing checks on this layout (``signoff run signoff/lzd_engine_1160.toml --only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics``) passed every setup item and failed hold at func SS, TT and FF (-3.1, -9.5 and -15.3 ps) and shift TT and FF (-5.9 and -10.4 ps), all at scan_in[9] to u_copy_engine/slot_second_copy[4]/SI, 16 to 17 endpoints each.

Run 3b kept the tree of run 2 and moved the chain heads back into their slices, so that the wire from the pin would give the hold delay. The tree then ended at -32.1 ps of setup on the scan hop into u_copy_engine/beat_data[59]/SI and -17.2 ps of hold, and the run was stopped at global routing.

Run 4, the scan inputs timed for hold alone in mode func
--------------------------------------------------------

In mode func scan_en is 0, every scan flop takes D, and scan_in reaches no register, which the equivalence proof with scan_en at 0 shows. The grade's constraints drop the setup check from scan_in in that mode and keep its hold check in both modes and its setup check in mode shift. With run 3a's settings the tree gave +14.0 ps of setup and -5.1 ps of hold, and routing and the ECO stage mended every chain head. The ECO stage ended at +12.8 ps of setup with one endpoint at -7.2 ps of hold, the divider's alignment input::

    clk_sync (in)                               1.3   1000.5
    input13334/Y (BUFx4_ASAP7_75t_R)           41.9   1042.4     at FF: 17.0
    hold59715/Y (BUFx4_ASAP7_75t_R)            41.3   1083.7     at FF: 16.8
    u_clock_reset/sync_sample/D   setup slack +21.7 at SS, hold slack -7.2 at FF

clk_sync is a functional input at the catch-all budget, so it keeps both checks. sync_sample is clocked on the free-running root ahead of the branch gates, and its clock arrives 12 ps before the mean at SS and 9 ps after it at FF, which narrows the window further.

The sign-off's timing checks on run 4's layout (``--only slack,clocks,electrical,corners,parasitics``, with ``LAYOUT_KEEP_GOING=1`` so that the stages ran past the ECO stage's fault) passed every setup item, electrical 13 of 13, parasitics and corners, and failed hold only at clk_sync to u_clock_reset/sync_sample/D, one endpoint in each item: func SS -4.7, TT -11.2 and FF -16.0 ps, shift SS -1.0, TT -8.2 and FF -13.5 ps. The sign-off reads that hold 8.8 ps worse at FF than the flow's two-corner session.

Run 5, hold at clk_sync by wire
-------------------------------

A trial stage after the ECO stage gave each input that still missed hold a BUFx2 of SLVT placed 60 um along its row from the flop, so that the two wires would give delay that is the same at both corners. clk_sync took it, and hold at FF rose from -7.2 to +12.9 ps, but setup at SS fell from +21.7 to -41.8 ps::

    input13334/Y (BUFx4_ASAP7_75t_R)            41.9   1042.4
    hold59715/Y (BUFx4_ASAP7_75t_R)             53.9   1096.3     load 8.0 fF
    hold_detour_066051/Y (BUFx2_ASAP7_75t_SL)   41.8   1138.1     load 7.5 fF
    u_clock_reset/sync_sample/D                  4.0   1142.0     setup slack -41.8

The wires' own delay is a few ps; what they add is load on the buffers, whose delay is 2.4 times larger at SS, so the detour bought 20 ps of hold at FF for 63 ps of setup at SS. The stage was not kept. The flow's ECO stage of the grade now records the one hold miss and goes on, and the miss stays listed with run 4's figure. The three attempts at clk_sync were the repair at high effort (runs 2 to 4), a choice of port and hold buffers across the three threshold voltages (in the flow's session the best pair kept -7.2 ps, and a third buffer of SLVT gave +0.7 ps of setup and +1.8 ps of hold there, which the sign-off reads about 9 ps worse) and the wire detour of run 5.

Run 6, release 1.6: the RTL under the three patches
---------------------------------------------------

Release 1.6 lays the grade out again from the RTL under the three ECO patches, with run 4's
settings unchanged (``make grade-layout``, 4 threads). Synthesis at 862 ps gave 57,125 cells
(57,681 in run 4), and the flow's ECO stage ended at +12.4 ps of setup at SS and +5.5 ps of hold
at FF, which it records as short of its margins and goes on. The sign-off's timing checks on
this layout (``signoff run signoff/lzd_engine_1160.toml -j 4 --only slack,electrical``, 771 s)
passed every setup and hold item, clk_sync included::

    setup/func/SS pass 0.013287 ns (at least 0), clk_sync to u_clock_reset/sync_sample$_DFF_P_/D
    hold/func/FF pass 0.006576 ns (at least 0), clk_sync to u_clock_reset/sync_sample$_DFF_P_/D
    hold/shift/FF pass 0.009994 ns (at least 0), clk_sync to u_clock_reset/sync_sample$_DFF_P_/D
    fail pending/hold/*: nothing fails under the pending row lzd_engine_1160:slack:hold/*: remove the row

The catch-all budget still binds clk_sync, which keeps only 13.3 ps of setup at SS and 6.6 ps of
hold at FF. Why this layout opens the window that run 4 did not was not traced (synthesis of the
patched RTL gave 556 fewer cells, so the placement differs throughout), so a later layout
can lose it again. The row was removed. ``make grade-own-checks`` passed 7
of 7 (idle power 3.32%, 1.35 of 40.7 mW; SLVT 11.57% of 67,116 instances; utilization 57.27%
placed and 57.55% routed in lzd_engine's outline, starting at 54.53%), and ``make
grade-final-equiv`` proved the final netlist equal to the RTL under the three patches.

Development sign-off
--------------------

``signoff run signoff/lzd_engine_1160.toml -j 8`` on run 4's layout (the development build, final DEF sha256 e1f8714a...) took 3,371 s and peaked at 21.8 GiB over its whole process tree (scripts/peak_memory.py), of which the sign-off's own process held about 8.5 GiB; the single-threaded constraint audit of mode func at SS set its length. 26 checks passed: lock, size, structure, design, crossings, equiv 6 of 6, coverage (99.315% of lines, 98.777% of branches), bench 16 of 16 at 0.862 ns, placement, lvs 7 of 7, grid 7 of 7, electrical 13 of 13, parasitics, corners, power (110.7 mW at TT on the workload), macros, gatesim 24 of 24, ir (1.70% on VDD, 2.06% on VSS), drc 3 of 3 with 0 violations on the default draw, mutants 27 of 30 and 16 of 20, routing 6 of 6, exceptions, clocks 16 of 16, constrained 19 of 19 and sdc 21 of 21. Setup slack was +27.5 ps. It failed slack on the clk_sync hold items above, the goal bench_bytes_per_kcycle (14,674 against 16,000, while throughput_mbytes_per_s passed at 17,022) and record, since runs/signoff.csv had no row of the grade yet; the pending rows for the first two were written after this run, and the release run's --record writes the third.

The project's own checks on the same build (``make grade-own-checks``, 1,184 s, 1.8 GiB) passed 7 of 7: insertion 309.8, 231.8 and 190.7 ps mean at clk_eng at SS, TT and FF, with 37.3 ps of skew in clk_eng at SS and 23.4 ps at the worst of 9,696 crossing pairs; clock-path slew within the limit in both modes at every corner; idle power 3.53% (1.45 of 41.1 mW); SLVT 19.76% of 67,710 instances; starting utilization 54.59% in lzd_engine's outline; the four-state runs; every chain shifting with its length and polarity. ``make grade-equiv`` and ``make grade-final-equiv`` proved the placed and final netlists equal to the RTL under both patches (EQUIVALENT, 111 and 26 s).

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS (ps)
     - after the tree (ps, setup / hold)
     - after routing (ps)
     - after the ECO stage (ps)
     - remaining misses
   * - 1
     - -63.1
     - -72.1 / +1.2
     - stopped at global routing, -50.7
     - not run
     - scan ports, copy engine position
   * - 2
     - -39.6
     - +6.2 / -12.1
     - +0.7 / -10.9, 0 violations
     - +12.0 / -10.9
     - 16 chain heads (hold)
   * - 3a
     - -39.6
     - +6.3 / -13.0
     - -8.5 / -12.1, 0 violations
     - +12.7 / -12.1
     - 16 chain heads (hold)
   * - 3b
     - -28.3
     - -32.1 / -17.2
     - stopped
     - not run
     - scan hops, chain heads
   * - 4
     - -42.0
     - +14.0 / -5.1
     - -6.2 / -7.2, 0 violations
     - +12.8 / -7.2
     - clk_sync (hold)
   * - 5
     - -42.0
     - as run 4
     - as run 4
     - -41.8 / +12.9 after the trial stage
     - clk_sync (setup), stage not kept
