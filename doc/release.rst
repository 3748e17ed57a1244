Release 1.1
===========

Release 1.1 of lzd_engine is commit cd6573e. It changes the power grid and nothing that the drop did not call for: the grid is derived from a drop budget (specification, section "Power grid"), the ECO stage trims hold buffers on setup-critical paths that have hold to spare, and the hand-off views are read back by a top-level session. The RTL, the testbench, the constraints, the floorplan outline, the bump array, the signal layers and the place of the copy engine are those of release 1.0. It rests on one ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of commit cd6573e, with an empty HOME (the release run of 1.1). Later commits change only documents and run records.

Release 1.1 is not signed off: the release run ends SIGNOFF OPEN with one item open, the throughput goal, which is not part of this release. The static IR drop, open in release 1.0, is closed.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - check
     - result in the release run of 1.1
   * - sign-off
     - SIGNOFF OPEN: 26 checks pass, goals open, lock not applicable outside the project folder
   * - project's own checks
     - 7 of 7 pass: clock insertion and skew, clock slew, idle power, SLVT share, utilization, four-state, scan shift
   * - static IR drop
     - passes: 1.57% on VDD (11.0 mV) at the low literal queue and 1.88% on VSS (13.1 mV) at the high literal queue, against 2.5% per rail
   * - hand-off views read back by a top-level session (``make views-readback``)
     - the view SDC of each mode and corner gives the clocks, worst slacks and unconstrained endpoints of the mode's own SDC (run record "Hand-off views")

What changed from 1.0
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (commit 8b496a8)
     - release 1.1 (commit cd6573e)
   * - static drop, VDD
     - 4.33% (30.3 mV), low literal queue
     - 1.57% (11.0 mV), low literal queue
   * - static drop, VSS
     - 7.57% (53.0 mV), high literal queue
     - 1.88% (13.1 mV), high literal queue
   * - power at the sustained workload
     - 103.1 mW
     - 103.8 mW
   * - signal wire length
     - 670,781 um
     - 667,232 um
   * - global-route overflow, router markers, DRC violations
     - 0, 0, 0
     - 0, 0, 0 (the deck on 140 of 696 windows, and on 140 others with --seed 2)
   * - setup slack, func, SS (sign-off)
     - +22.6 ps
     - +12.4 ps
   * - hold slack, every mode, FF (sign-off)
     - +7.6 ps
     - +10.8 ps (shift, m_rf_rdata[26] into the refetch unit)
   * - ECO stage, setup at SS / hold at FF (flow's own timing, margins 12 and 10 ps)
     - +26.2 / +10.9 ps
     - +22.2 / +12.0 ps

The setup slack at the sign-off is 10 ps lower than in release 1.0, on the same kind of path: scan_in into the SI pin of a chain head in mode func. It stays above the ECO stage's setup margin of 12 ps, and the hold slack rose by 3.2 ps. The project's own checks read insertion of 321.6 / 241.1 / 198.6 ps at clk_eng (SS / TT / FF), skew of 39.4 ps in clk_eng at SS, idle power of 3.32% and an SLVT share of 19.75% (release 1.0: 14.96%).

The grid's run record is "Power grid from the drop budget" (estimates, layouts, the sign-off's power and ir checks), and the findings of its review are in the design review, section "Review of the power grid". A first release run on commit 67ef9a1 failed the sign-off's drc check on rule V6.S.1-2-3 (87 markers, the V6 arrays of the macro pin stacks 34 nm apart); everything else in it passed or stayed open as listed here. Commit cd6573e keeps three V6 cuts at 48 nm.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - throughput goal (goals: bench_bytes_per_kcycle)
     - 14,674 bytes per 1,000 engine cycles against 16,000
     - as in release 1.0: the single-port banks bind (run record "Throughput attempts"); not part of this release

Known weak
----------

- The setup slack at SS is +12.4 ps, on scan_in[14] to the SI pin of a copy engine flop in mode func; the scan-input heads of the chains have the narrowest windows of the block.
- The M8 lines keep the technology LEF's 0.04 um spacing; the design rule manual's M8.S.5 to M8.S.8, worded by edge length, would ask 1 um between long M8 shapes. The sign-off's DRC counts those rules among the ones that stock blocks break and does not judge them (review finding GR-1).
- The drop figures rest on the SRAM views' power (typical only) and the specification's macro charge, and are estimates as the sign-off notes.
- Release 1.0's other weaknesses stand: the synthesized cell count of 56,215, the Liberty models that time every port against clk_eng, and the typical-only SRAM views.

Hand-over
---------

As in release 1.0 (section "Hand-over" below), built by ``make views`` and ``make handoff-records`` from the release run of 1.1. Release 1.0 stays buildable from commit 8b496a8.

Release 1.0
===========

Release 1.0 of lzd_engine is commit 8b496a8 and rests on one ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of that commit, with an empty HOME (the release run). Later commits change only documents and run records. Release 1.0 is not signed off: the release run ends SIGNOFF OPEN with two items open, the static IR drop at the queue macros and the throughput goal. ``signoff run signoff/lzd_engine.toml --release`` on the same build ends SIGNOFF FAIL, with 26 checks passing and ir and goals failing, since the release bars let nothing stay open.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - check
     - result in the release run
   * - sign-off
     - SIGNOFF OPEN: 25 checks pass, ir and goals open, lock not applicable outside the project folder
   * - project's own checks
     - 7 of 7 pass: clock insertion and skew, clock slew, idle power, SLVT share, utilization, four-state, scan shift
   * - ``--release``
     - SIGNOFF FAIL, with 26 checks passing and ir and goals failing, since the release bars let nothing stay open

The lock check needs the project's own folder and is not applicable in a clean checkout elsewhere. ``signoff run signoff/lzd_engine.toml --only lock`` in the project's folder passed 2 of 2 items.

Open items
----------

Each stands in signoff/pending with its figure.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - static IR drop (ir)
     - 4.33% on VDD (30.3 mV) and 7.57% on VSS (53.0 mV) against 2.5% per rail
     - each queue macro draws about 6 mW on 281 um2, and its VSS strap lies 43 um from the nearest VSS bump of the assumed array. On a bump pad with via arrays a queue macro reads under 2.5%, but every such arrangement tried moved the copy engine out of the south strip and overflowed global routing (run record "IR drop at the queue macros")
   * - throughput goal (goals: bench_bytes_per_kcycle)
     - 14,674 bytes per 1,000 engine cycles against 16,000
     - the single-port banks bind: second matches deferred for a possible bank conflict and forced write-backs. Three attempts were built (run record "Throughput attempts"), and the cycle model bounds these banks inside the 8-cycle loop at 15,363 to 16,000 bytes per 1,000 cycles

Everything else that the sign-off judges passes in modes func and shift at SS, TT and FF. The figures are in the README's table and in the run record "Whole sign-off run".

Known weak
----------

- Hold slack at FF is +7.6 ps, on scan_in[15] to a packer flop's SI pin. The ECO stage works to 10 ps of hold margin, and the sign-off has read hold up to 6.5 ps worse than the flow.
- The control mutant bar is met with 75% (15 of 20) against 70%; the survivors and the reasons why no test reaches them are in the run record "Mutants".
- The synthesized cell count is 56,215 against the requirements' estimate of about 48,000. Two sequences per copy cycle added about 8,900 cells, and the plan gives the new size.
- The Liberty models time every port against clk_eng; a top that uses them adds the multicycles given in the integration notes.
- Every figure that rests on the SRAM views (typical only, derated by 10%) is an estimate.

Hand-over
---------

The top-level team receives what the integration notes list in their section "Hand-over": the routed database and GDS, the LEF, the netlists, SPEF and Liberty models at SS, TT and FF, the constraints of modes func and shift for each corner, all built by ``make views`` from the release run's routed database; the per-pair skew report and the idle-power record in runs/handoff, made by ``make handoff-records`` on the release build; and the specification, the interface chapter and the integration notes.
