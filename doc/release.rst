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
