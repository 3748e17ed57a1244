Two sequences per copy cycle
============================

The sign-off's goals check gave 11,977 output bytes per 1,000 engine cycles on the 2:1 workload against 16,000. The copy engine took the current token's literals and match and only the next token's literals, so every cycle that reached a second match ended there. After the testbench's workload was redrawn from the plan's four-row mix, the frozen RTL gives 13,381 on it (``make bench`` at commit 68aa3be).

The copy engine now takes up to four parts per cycle from two sequences, as "Normal operation" states, and defers the next token's match when the two source windows could reach a common bank ("History and parity"). The merge stage has a second history select and rotation, and a second-match byte whose source is a first-match byte is rotated from the first match's source by the sum of both distances. A first version split a conflicting cycle into two parts one cycle apart. The review of the specification showed that the split costs a whole cycle on about 9% of cycles, so the deferral replaced it before the RTL was written.

The first synthesis of the change met the bench but missed placed timing on the schedule loop:

.. code-block:: text

   clk_eng  -22.3  u_copy_engine/current_literals_left[5]$_SDFFE_PP0P_/QN -> u_copy_engine/position[29]$_SDFFE_PP0P_/D

The path began with the clips of the current token's literal count, match length and distance to 32. These are now registers loaded with the counts, and the loop starts from them:

.. code-block:: text

   clk_eng    8.4  u_copy_engine/current_match_clipped[1]$_SDFFE_PP0P_/QN -> u_copy_engine/row_slot[1]$_SDFFE_PP0P_/D
   tns max 0.00

Every figure below comes from ``make bench THREADS=4``, ``make place THREADS=4`` and ``make mutants THREADS=4`` in one build at commit f1afc42, except the frozen row.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL (1e4d216, testbench of 68aa3be)
     - two sequences per cycle (f1afc42)
   * - workload, bytes per 1,000 engine cycles
     - 13,381
     - 13,878
   * - bench items
     - 16 of 16
     - 16 of 16
   * - mutants, all / control
     - 26 of 30 / 14 of 20 (whole sign-off run at 2430c07, earlier testbench)
     - 26 of 30 (86.7%) / 14 of 20 (70%)
   * - synthesized cells, macros aside
     - 47,838
     - 56,179
   * - starting utilization in the fixed outline
     - 52.9%
     - 54.4%
   * - placed clk_eng worst slack, SS
     - +47.8 ps
     - +8.4 ps

The cell count grows by 8,341 (17%). Most of it is the second history select and the two added rotations of the merge stage, 256 bits each. The outline is the one fixed at RTL freeze, and the floorplan check passes in it (7 of 7). Writing the three rotations as byte shifts of a doubled vector gave 57,382 cells and -49.8 ps, and a rewrite of the schedule's sums as precomputed minima gave -59.6 ps. Both were dropped.

Other widths and seeds
----------------------

Scratch builds of the same testbench with LZD_COPY_BYTES set to 12 and to 20 passed all 12 runs at seed 1. Their workload runs gave 11,286 and 13,612 bytes per 1,000 engine cycles. At 20 every row end cuts the cycle, so 16 stays the planned width. At COPY_BYTES 16 the random, offsets, literals, parity, refetch and banks runs also passed at seeds 2 to 9 (48 runs). The sign-off's bench runs seed 1 only.

Where the cycles go
-------------------

The workload job of 262,144 bytes would need 16,384 engine cycles at 16 bytes per cycle. The copy engine ran for 18,908 (counted from the copy engine's first to its last scheduled cycle). Counters bound into the copy engine in a scratch build of the same testbench, outside the repository, charge the 2,524 missing cycles as follows (short cycles in missing bytes divided by 16):

.. list-table::
   :header-rows: 1

   * - cause
     - engine cycles
   * - schedule held by a bank whose write-back is forced
     - 1,517
   * - next token's match deferred on a possible bank conflict (1,453 cycles short)
     - 561
   * - match limited to its distance (443 cycles short)
     - 276
   * - row cut where a checkpoint may fall
     - 117
   * - next token's match limited to its offset
     - 29
   * - token loads, empty token buffer and the rest
     - 24

The bank ports now limit throughput. Their busy flag rises for a word at the end of its second cycle in the write buffer, and two source windows per cycle leave fewer cycles without a copy read of a bank, so more writes are forced. The deferral is the second cause. It tests whole windows against a bound one cycle old and compares no rows, so some deferred matches would not have met another row.

Not run or not checked
----------------------

The early sign-off on the placed DEF (``make flow-early``: placement, exceptions, constrained, sdc) passed, and equivalence of the placed netlist with the RTL (``make equiv``) ended EQUIVALENT, both at f1afc42. Routing, the routed timing and the whole sign-off were not run on this RTL. The Murphi pipeline model was not changed and was not run, so it still checks one match per cycle. The reference model's throughput model still follows the frozen RTL. The counters above were a probe and are not kept. The ten surviving mutants are the same changes as those listed in the run record "Mutants", with the same reasons. For the two that disable a reuse word the reason now rests on the deferral, because no cycle asks a bank for two rows. No testbench case checks the rate of a short-offset match or that a deferred match costs no more than its cycle's room.
