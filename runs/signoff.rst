Whole sign-off run
==================

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` ran on a clean checkout of commit 2430c07,
with an empty HOME, from synthesis to GDS and the hand-off views, then the whole sign-off and
the project's own checks. The run wrote runs/signoff.csv. The checkout stood outside the
project's folder, so the lock check had nothing to compare there; ``signoff run
signoff/lzd_engine.toml --only lock`` in the project's folder passed 2 of 2 items.

Verdicts
--------

The sign-off's own lines, with the layout's floorplan check lines and the lock line (not applicable outside the project's folder) left out::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 75 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 151 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 175 s
   PASS  crossings    3 of 3 items passed, 217 s
   PASS  lvs          7 of 7 items passed, 508 s
   PASS  rtl          6 of 6 items passed, 560 s
   PASS  placement    4 of 4 items passed, 636 s
   PASS  grid         7 of 7 items passed, 728 s
   PASS  parasitics   3 of 3 items passed, 935 s
   PASS  electrical   13 of 13 items passed, 935 s
   PASS  slack        42 of 42 items passed, 938 s
   PASS  corners      11 of 11 items passed, 940 s
   PASS  power        3 of 3 items passed, 943 s
   PASS  gatesim      24 of 24 items passed, 1147 s
   OPEN  ir           0 of 2 items passed, 1404 s
           fail drop/VDD: 4.3256 % (at most 2.5), 30.3 mV at u_token_queue/u_literal_ram_low/u_macro (5.289, 55.824)
           fail drop/VSS: 7.5353 % (at most 2.5), 52.7 mV at u_token_queue/u_literal_ram_high/u_macro (5.289, 18.72)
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
     - +5.6 / +84.9 / +128.1
   * - hold slack, func, SS / TT / FF (ps)
     - +36.6 / +23.0 / +13.1
   * - setup slack, shift, SS / TT / FF (ps)
     - +794.1 / +845.0 / +870.5
   * - hold slack, shift, SS / TT / FF (ps)
     - +36.6 / +23.0 / +13.1
   * - mean clock arrival at clk_eng, SS / TT / FF (ps, the sign-off's clocks check)
     - 304.8 / 232.1 / 194.1
   * - clock skew, port skew (ps)
     - 39.1, 22.1
   * - power at the sustained workload (mW)
     - 96.8, of which the macros 66.0 and the clock 5.1
   * - router markers, DRC violations
     - 0, 0
   * - wire length (um), vias
     - 563,274, 623,788
   * - placed cells, cell area (um2), utilization
     - 57,889, 8,306.7, 55.7%
   * - mutants, all / control
     - 86.7% / 70.0%
   * - coverage, lines / branches
     - 99.0% / 97.8%

The project's own clock report on the same layout (derates off) gave a mean insertion at
clk_eng of 306.3, 230.0 and 189.8 ps at SS, TT and FF, skew of 36.5 ps within clk_eng and
28.6 ps within clk_half at SS, and a worst skew of 38.6 ps over the 7,922 register pairs that
cross between clk_eng and a divided clock.
