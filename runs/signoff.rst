Whole sign-off run
==================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean checkout of commit f0a8e6c,
with an empty HOME, from synthesis to GDS and the hand-off views, then the whole sign-off and
the project's own checks. The run wrote runs/signoff.csv. The checkout stood outside the
project's folder, so the lock check had nothing to compare there; ``signoff run
signoff/lzd_engine.toml --only lock`` in the project's folder passed 2 of 2 items.

Verdicts
--------

The sign-off's own lines, with the layout's floorplan check lines left out::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 62 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 111 s
   PASS  placement    4 of 4 items passed, 138 s
   PASS  crossings    3 of 3 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  rtl          6 of 6 items passed, 282 s
   PASS  lvs          7 of 7 items passed, 405 s
   PASS  gatesim      24 of 24 items passed, 472 s
   PASS  power        3 of 3 items passed, 641 s
   PASS  grid         7 of 7 items passed, 661 s
   PASS  macros       11 of 11 items passed, 724 s
   PASS  parasitics   3 of 3 items passed, 740 s
   PASS  electrical   13 of 13 items passed, 740 s
   PASS  slack        42 of 42 items passed, 742 s
   PASS  corners      11 of 11 items passed, 742 s
   OPEN  ir           0 of 2 items passed, 947 s
   PASS  drc          3 of 3 items passed, 1267 s
   PASS  mutants      2 of 2 items passed, 1314 s
   PASS  exceptions   3 of 3 items passed, 1735 s
   PASS  constrained  19 of 19 items passed, 1735 s
   PASS  clocks       16 of 16 items passed, 1735 s
   PASS  sdc          21 of 21 items passed, 1736 s
   PASS  routing      6 of 6 items passed, 1776 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        0 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lzd_engine (not signed off): 25 passed; open: ir, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The two open checks stand in signoff/pending::

   OPEN  ir           0 of 2 items passed, 947 s
           fail drop/VDD: 50.862 % (at most 2.5), 356 mV at u_token_queue/u_literal_ram_high/u_macro (5.289, 19.104)
           fail drop/VSS: 75.489 % (at most 2.5), 528 mV at u_token_queue/u_literal_ram_high/u_macro (5.289, 18.72)
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_bytes_per_kcycle: 11977 (at least 16000)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF (ps)
     - +24.6 / +95.3 / +135.4
   * - hold slack, func, SS / TT / FF (ps)
     - +30.6 / +16.0 / +6.5
   * - setup slack, shift, SS / TT / FF (ps)
     - +789.0 / +840.8 / +867.9
   * - hold slack, shift, SS / TT / FF (ps)
     - +30.6 / +18.3 / +9.1
   * - mean clock arrival at clk_eng, SS / TT / FF (ps, the sign-off's clocks check)
     - 312.9 / 235.6 / 194.8
   * - clock skew, port skew (ps)
     - 31.1, 17.5
   * - power at the sustained workload (mW)
     - 96.8, of which the macros 66.0 and the clock 4.9
   * - router markers, DRC violations
     - 0, 0
   * - wire length (um), vias
     - 559,629, 616,264
   * - placed cells, cell area (um2), utilization
     - 58,605, 8,367.4, 55.8%
   * - mutants, all / control
     - 86.7% / 70.0%
   * - coverage, lines / branches
     - 99.0% / 97.8%

The project's own clock report on the same layout (derates off) gave a mean insertion at
clk_eng of 316.6, 234.8 and 191.2 ps at SS, TT and FF, skew within clk_eng of 17.5 ps at
SS and 32.6 ps within clk_half, and a worst skew of 23.8 ps over the 7,922 register pairs that
cross between clk_eng and a divided clock.
