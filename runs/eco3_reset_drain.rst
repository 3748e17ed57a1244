Third functional ECO: the reload drain left by a lone rst_half_n
================================================================

A lone rst_half_n during a window reload left the refetch unit draining the aborted burst on
m_rf while the register block, out of its reset, took the next CTRL.START. If that job's drop
beat was accepted during the drain, its reload was never issued and the job hung; a job without
a replay read REPLAYING and BUSY until the drain had ended. The fault is in the RTL of every
release from 1.1 to 1.5, the speed grade of 1.5 included. Release 1.6 mends it as a third
functional ECO, lzd_engine_eco3, on the routed database of release 1.4, and lays out the speed
grade again from the RTL under the three patches.

Cause
-----

rst_half_n resets the register block, which clears job_busy, but not the refetch unit, which
job_abort sends into a drain of the bursts already issued. The refetch unit copied the drop
toggle on every edge of STATE_READ, so a drop beat of the next job accepted during the drain
was taken as seen, and once the drain ended, STATE_WAIT waited for a toggle that never came. The
register block read refetch_busy as the running job's reload, in STATUS.REPLAYING, in the clear
of replay_pending and in job_end.

Fix
---

eco/eco3_rtl.patch: in STATE_READ the refetch unit follows the drop toggle only while no abort
is drained or job_abort is high. The register block sets drain_left under its reset and clears
it on the first edge at which refetch_busy is low; refetch_own, refetch_busy without drain_left,
takes its place in job_end, in the clear of replay_pending and in REPLAYING, while the enables
of the copy engine's and the refetch unit's branches keep refetch_busy. VERSION is 0x4C5A0103.
The specification derives the change and its targets (section "Third functional ECO").

ECO stage
---------

``make eco3-layout`` on the development build (this machine, 8 threads): the ECO stage
(eco/eco3.tcl) added 1 scan flop and 22 gates, moved the 4 logic loads of refetch_busy's three
copy nets and one input of the first ECO's OR3, touched 42 nets (19 of them with wires) and
routed them with 0 router markers and 0 antenna violations; the flow's ECO stage then added no
cell. Sign-off figures of the development build (``signoff run signoff/lzd_engine_eco3.toml
--only frozen``, then ``--only slack,electrical``)::

    PASS  frozen       5 of 5 items passed, 292 s
    figures: cells_added 23, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 46
    PASS  electrical   13 of 13 items passed, 762 s
    PASS  slack        42 of 42 items passed, 763 s
    figures: period_ns=0.943 setup_slack_ns=0.012471 hold_slack_ns=0.010529

.. list-table::
   :header-rows: 1

   * - figure
     - lzd_engine_eco2 (release 1.4 layout)
     - lzd_engine_eco3
     - target
   * - cells added to the frozen database
     - 27
     - 23
     - at most 85
   * - nets routed again
     - 64
     - 46
     - at most 180
   * - setup / hold slack (sign-off)
     - +12.3 / +10.5 ps
     - +12.5 / +10.5 ps
     - not negative
   * - insertion at clk_eng, SS / TT / FF (own check)
     - 321.7 / 241.2 / 198.7 ps
     - 321.7 / 241.2 / 198.7 ps
     - 350 ps
   * - skew in clk_eng / at crossing pairs, SS
     - 39.4 / 26.7 ps
     - 39.4 / 26.7 ps
     - 80 ps
   * - idle standard-cell power
     - 3.42%
     - 3.42% (1.29 of 37.7 mW)
     - 15%
   * - SLVT share
     - 19.65%
     - 19.64%
     - 35%

``make eco3-equiv`` proved the change in two steps, as for the second ECO: the RTL under the
three patches against its synthesized netlist (mode replace) and that netlist against the ECO'd
one register by register (mode strict), both EQUIVALENT. ``make eco3-own-checks`` passed 7 of 7.

The new nets of the branch enables run from the register block in the north strip to the enable
registers at the clock entry in the south, across the bank band, so the layout XOR against the
second ECO's GDS (``make eco3-drc-xor``) lists 40 drc windows, 15 of them in columns 10 to 12 over
the banks, where none of the known draws of the check reads (section "DRC windows" below).
