ECO of release 1.2: the scrubber's first bad row
================================================

Release 1.2 adds SCRUB_FIRST at 0x030 and VERSION 0x4C5A0101 (chapter "lzd_engine interface",
section "Registers") as a functional ECO on the final routed database of release 1.1, which make
rebuilds from the frozen sources (specification, section "Functional ECO"). The RTL and testbench
changes are the patches in eco/, applied to copies under build/eco/src. The figures below come
from the release run of 1.2, ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean
checkout of commit 1e9ecf5, whose ECO'd DEF is byte for byte that of the development build,
unless a line names another build.

The change
----------

Synthesis of the patched RTL by the frozen script gave 56,332 cells against 56,215, with the 50
new registers under the names that equivalence pairs and every other register name unchanged.
The ECO stage (eco/eco1.tcl) then built the same function in the routed netlist:

- 50 SDFHx1 flops: result_row, scrub_report_row and scrub_report_banks in the scrubber, on the
  clock_scrub leaf net of the nearest scrubber register, and scrub_first_valid, scrub_first_row
  and scrub_first_banks in the register block, on the clock_csr leaf net of the nearest register
  block register. No clock buffer was added.
- 184 logic cells: 49 OAI22x1 and one OAI21x1 (the next state of each new register bit), 20 OR2x2,
  one OR3x1 and 21 NOR2x1 for the gated read terms at csr_rdata, 37 BUFx2 and 18 INVx2 that tap
  the nearest copy of a frozen register, 19 BUFx4 that drive the report across to the register
  block, and 18 gates of address decode and control.
- Each new flop joined the shortest chain within 25 um, ahead of one of its flops. The chains went
  from 639 or 640 flops to 639 to 645, with their ends unchanged.

The cells stand in two clusters, around the scrubber (x 106 to 127 um, y 212 to 235 um) and around
the register block's read data registers (x 2 to 59 um, y 210 to 227 um). The stage's log read::

   eco1: 234 cells added, 50 of them flops
   eco1: chain lengths before 639 639 639 640 639 639 639 640 639 639 639 640 639 639 639 640
   eco1: chain lengths after 644 645 644 644 639 644 645 644 644 644 642 642 639 639 639 640
   eco1: 342 nets touched, 108 of them had wires
   eco1: detailed route, 0 violations outside the grid, 0 in the grid, 0 antenna violations

The release flow's ECO stage (flow/eco.tcl) then found hold at -5.8 ps at FF, on the scan inputs
of new flops whose chain link is a short wire from a neighbour on the same leaf net, and ran one
round::

   eco round 1: setup 16.5 ps, hold -5.8 ps
   eco round 1: 116 cells changed, 215 nets rerouted

The round added 94 hold buffers and made 22 frozen hold buffers BUFx4 in place of BUFx2, where
the new loads had taken their margin. It moved no frozen cell, and it left setup +16.5 ps at SS
and hold +13.2 ps at FF in the flow's own timing.

A first version of the stage put the new loads straight on the frozen nets. The scrub_write
flop then drove 15 loads, and a frozen path from it into a bank port's reuse_valid fell to
-57.4 ps at SS, with 85 slew violations on the new control nets. Tapping each frozen net once
through a new buffer or inverter, and larger drivers on the shared selects, brought setup back
to that of release 1.1.

Sign-off of the change
----------------------

The frozen check compares the final DEF with the one of release 1.1; equiv proves the ECO'd
netlist against the synthesis of the patched RTL, and rtl against the patched RTL::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   cells_added=328 cells_removed=0 cells_resized=22 cells_moved=0 nets_rerouted=562

The project's own proof (``make eco-equiv``) of the ECO'd netlist of the development build,
whose DEF equals the release build's byte for byte, against the patched RTL ended EQUIVALENT
(exit 0), with the 11 macros compared at their pins.

The drc check's 140 windows held 193 of the 328 added cells, in 27 windows
(``make eco-drc-windows``, which takes each window's box from its clipped GDS).

.. list-table::
   :header-rows: 1

   * - figure, release run of 1.2
     - lzd_engine (the release 1.1 layout)
     - lzd_engine_eco1 (the ECO'd layout)
   * - setup slack, worst mode and corner
     - +12.4 ps (func SS)
     - +12.4 ps (func SS)
   * - hold slack, worst mode and corner
     - +10.8 ps (shift FF)
     - +10.5 ps (shift FF, m_rf_rdata[26] into the refetch unit)
   * - static drop VDD / VSS
     - 1.59% (11.1 mV) / 1.90% (13.3 mV)
     - 1.59% (11.1 mV) / 1.90% (13.3 mV)
   * - power at the sustained workload
     - 103.79 mW
     - 103.88 mW
   * - signal wire length, vias
     - 667,232 um, 745,855
     - 670,862 um, 749,507
   * - placed cells, cell area
     - 68,104, 9,552.8 um2
     - 68,432, 9,597.6 um2
   * - router markers, DRC violations
     - 0, 0 in 140 windows
     - 0, 0 in 140 windows
   * - idle power (own check)
     - 3.32% (release 1.1 hand-off record)
     - 3.42% (1.29 of 37.7 mW)

The worst setup and hold paths of the ECO'd layout are frozen ones; the worst hold path of func
at FF is a chain link between two copy engine flops at +13.1 ps.

Not done
--------

- The new flops' scan inputs are tested by the scan shift check only, which flushes every chain
  in mode shift with every flop probed. No stuck-at pattern set was run.
- Whether the clk_sync rule of the interface holds at the top is left to the integration; the
  report registers miss a result between clk_half edges, which the scrubber's assertion reports
  in simulation (review finding ECO-2).
