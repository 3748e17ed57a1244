Placed-design check on a flipped bank
=====================================

Made by ``python3 scripts/check_placed.py --def build/flow/fault/flipped.def --settings flow/settings.tcl --netlist build/flow/synth.v``,
where flipped.def is build/flow/placed.def of the first placement on the RTL with one line changed:
g_bank[2] stands in orientation N instead of FN, so its pin edge faces its neighbour's back and
not the channel of its pair.

The check failed on orientation alone and exited 1. The other six checks passed, as they should,
since the bank keeps its place, halo and pins::

  FAIL  orientation g_bank[2].u_bank_port/u_ram/u_macro is N, not FN
  6 of 7 checks passed

.. list-table::
   :header-rows: 1

   * - input
     - orientation
     - exit
   * - build/flow/placed.def
     - PASS, 4 mirrored pairs (FN N), channels 14.01 um
     - 0
   * - build/flow/fault/flipped.def
     - FAIL, g_bank[2] is N, not FN
     - 1

Only this fault was planted. The other checks (utilization, keep-outs, pin sides, scan chains,
layers) have not been seen to fail on a bad input yet.

Outline
-------

The floorplan now takes the die outline fixed at RTL freeze (282.474 x 235.980 um), and the
outline item holds the placed die to it. Run on the placed DEF of a clean-checkout build of
commit dad45cf with a copy of flow/settings.tcl whose die_width is 290 um::

  FAIL  outline     die 282.474 x 235.980 um (66658 um2), fixed outline 290.000 x 235.980 um; ...
  6 of 7 checks passed

With the committed settings the same DEF passes 7 of 7.

