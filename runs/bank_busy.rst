Bank busy for due words
=======================

The sign-off's goals check reads the workload run's bytes_per_kcycle, which was 13,381 on the frozen RTL against the goal of 16,000. The cycle model (run record "Throughput by stage") charged 1,218 engine cycles of that gap to bank stalls and counted 5,027 forced writes where about 450 words find no free cycle. The frozen bank port registered busy at the end of a buffered word's second cycle, so the issue stage held every read of that bank before the port knew whether the word would still be written in its third cycle.

The port now asserts busy in the cycle before a word's last one, and only when the access of that cycle does not write the word. busy is combinational on the port's buffer and on the copy read already in flight after the reuse word compare, and the issue stage uses it in the same cycle, as before. The full-buffer term is gone, since under the bound two entries are enough. Above COPY_BYTES 16 the last cycle is the third, because a bank can then take three words in four cycles. An assertion in the port flags a word that is still buffered after its last cycle. The copy engine is unchanged. The rule and the reasons for the bound are in the specification, section "History and parity".

Results
-------

Every figure below comes from this worktree with 4 threads: ``make bench`` and ``make mutants`` for the function checks, ``make place`` for placement with ideal clocks. The frozen figures for cells and slack come from ``make place`` on the frozen RTL in the same worktree just before the change.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL
     - busy for due words
   * - bytes_per_kcycle, workload run
     - 13,381 (run record "Throughput by stage")
     - 14,030
   * - cycle model, bytes per 1,000 cycles (estimate)
     - 13,419
     - 14,051
   * - bench items
     - 16 of 16
     - 16 of 16
   * - mutants, all / control
     - 86.7% / 70% (run record "Mutants")
     - 86.7% (26 of 30) / 75% (15 of 20)
   * - synthesized cells, macros aside
     - 47,838
     - 47,307
   * - placed clk_eng setup slack
     - +47.8 ps
     - +34.9 ps
   * - worst path from a port's reuse row register, placed
     - not measured
     - +52.9 ps

Placement report lines after the change::

  clk_eng          34.9  u_copy_engine/current_match_left[8]$_SDFFE_PP0P_/QN -> u_copy_engine/current_distance[3]$_SDFFE_PP0P_/D
  clk_half        111.4  scan_in[15] -> u_packer/m_out_tdata[0]$_DFFE_PP_/SI
  clk_qtr         481.8  u_copy_engine/refetch_request$_SDFFE_PP0P_/QN -> u_refetch/remaining[8]$_DFFE_PP_/D

The worst clk_eng path lies in the copy engine's schedule. busy now depends on the read request, the read row and the reuse row of the same cycle. The worst path that starts at a port's reuse row register, whose compare feeds busy, ends at the schedule's current_literals_left with +52.9 ps, and the worst paths from the copy engine's read row and read request registers have +63.6 and +80.5 ps. The cell count fell by 531. Only a few registers and the full-buffer compare left the bank ports, so most of that difference is synthesis restructuring the copy engine differently, as seen before between runs (run record "COPY_BYTES from the trial synthesis").

The mutant of buffer_age that survived before (109) is now caught, by the new assertion in the reset_min run. The other survivors are those listed in the run record "Mutants". With busy held low, the new assertion fails in 5 of the 12 bench runs (workload, resets, reset_min, csr, banks). The flow's floorplan check passes 7 of 7, the early sign-off on the placed DEF passes, and the placed netlist is equivalent to the RTL. busy is no longer a register, so the four-state run was repeated, and no control output is unknown after reset on the RTL or on the synthesized netlist.

COPY_BYTES 12 and 20
--------------------

The sign-off's bench runs only at COPY_BYTES 16. The testbench was also built outside the sign-off at 12 and 20, with the same simulator command and lzd_pkg's COPY_BYTES set by define, and its 12 runs each passed at both values. The workload run gave 10,467 at 12 and 11,551 at 20. The same build at 20, with the port's last cycle kept at the fourth, stops the workload run with a write buffer overflow in bank 3, which confirms that the earlier last cycle is needed above 16.

The frozen port has the same exposure above 16, found by reasoning and not seen in a run: with a bank's words entering in cycles c, c + 2 and c + 3 and reads of that bank in c + 1 to c + 3, its registered busy comes one cycle too late and the third word overflows the buffer. The frozen port at 20 passed the workload, random, offsets, phase and banks runs (11,523 on the workload).

Not run
-------

The whole sign-off, routing and the gate-level runs were not run on this change. The pipeline model was not rerun. It is unchanged, because it already holds a read only on a word in its last cycle, and it was not run at the tighter bypass bound that the specification now derives. The testbench counts no forced writes, so the fall from 5,027 forced writes is a model figure. Only seed 1 of the workload was run.
