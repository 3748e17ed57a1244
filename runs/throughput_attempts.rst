Throughput attempts
===================

The sign-off's goals check reads bytes_per_kcycle from the testbench's workload run and asks for
16,000. The frozen RTL gave 11,977 on the workload that the testbench drew at first. Once the
testbench drew the plan's four-row mix over 262,144 bytes it gave 13,381, and the cycle model
(run record "Throughput by stage") gave 13,419 with the stage that loses each cycle. Three
changes were built in turn from that model, each reviewed against the requirements before its
RTL was written (design review, sections "Review of the two-sequence copy cycle" and "Review of
the bank port busy rule").

.. list-table::
   :header-rows: 1

   * - attempt
     - workload run (bytes per 1,000 engine cycles)
     - cycle model (estimate)
     - cells
     - placed clk_eng slack (ps)
     - what limits it
   * - frozen RTL, one match per cycle
     - 13,381
     - 13,419
     - 47,838
     - +47.8
     - one match per cycle (1,485 cycles), forced write-backs (1,218)
   * - 1. two sequences per copy cycle, second match deferred on a possible bank conflict (run record "Two sequences per copy cycle")
     - 13,878
     - 13,926
     - 56,179
     - +8.4
     - forced write-backs (1,517 cycles, counted in a scratch build of the bench)
   * - 2. bank busy only for a word that is due (run record "Bank busy for due words")
     - 14,030
     - 14,051
     - 47,307
     - +34.9
     - one match per cycle
   * - 3. both changes together
     - 14,674
     - 14,693
     - 56,215
     - +9.3
     - second matches deferred (560 cycles), forced write-backs (441), overlapping matches (267), row cuts at a checkpoint (112), from the model

The workload figures come from the sign-off's bench check in each change's own worktree, with
the testbench of the plan's mix (attempt 1 at commit f1afc42, attempt 2 at 75825e2, attempt 3 on
the merge of both). The placed slack comes from ``make place`` in the same worktree, with ideal
clocks, on the floorplan of that worktree (attempts 1 and 2 with the 25 um east column, attempt 3
with the 9.5 um one).

The model's bank access budget explains why 16,000 is not reached. At 16 bytes every cycle the
banks take 4 writes and about 2.3 reads a cycle between them, 0.79 accesses per bank per
cycle on average, but a bank is asked for two accesses in 14% of cycles, and two rows of one
bank in 10.5% of cycles. A greedy schedule that keeps every rule of the single-port banks and
of the 8-cycle loop needs 17,063 cycles for the job, 15,363 bytes per 1,000 cycles, so the bound
with these macros lies between 15,363 and 16,000. The goal stays open in signoff/pending with
the best figure, 14,674, and this cause.
