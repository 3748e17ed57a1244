First layout from synthesis to GDS
==================================

The run below took the RTL of the working tree through synthesis, floorplan, placement, clock
tree, global routing, detailed routing, ECO, fill and the GDS merge with
``make BUILD=build/placefix place``, ``make BUILD=build/placefix placed-check`` and
``make BUILD=build/placefix BACKEND_DIR=build/placefix/flow BACKEND_PLACED=build/placefix/flow/placed.odb layout``,
on 4 threads, with LAYOUT_KEEP_GOING unset. The RTL changed between some of the runs, and the
scripts changed between all of them. The chain did not reach GDS in any run: the latest stopped
at global routing, and an earlier one stopped at detailed routing.

Changes in the floorplan and placement
--------------------------------------

Every macro origin steps up from its planned place until the centres of its signal pins lie
on the M4 tracks (y) and the M5 tracks (x). The floorplan checks all pins of the 11 macros
afterwards and stops if one lies off the tracks. That check stopped the floorplan once, with
624 queue pins off the tracks, when the queue offset below was added to the placement but not
yet to the check. The bank row now stands at y = 43.2 um, a multiple of 2.16 um.

No bank pair can abut the next with its pins on the tracks, so the pairs stand 116 nm apart,
over the 72 nm that the wide M4 obstructions need. The channels became 14.04 um wide.

The M4 obstruction of the queue macro stops 76 nm short of its pins, and a via on the pin
centre put its M4 pad 65 nm from it. The queue macros are set 8 nm further east of the track, so
the via lands towards the outer edge of the pin. This was added after the run of 17:25, and
it did not cure the markers there (see below).

The M8 to M9 vias of the cross straps have a cut pitch of 0.21 um in place of 0.114 um. Each
cross strap lies on a rail of its own net, whose single V8 cut stood 17 nm from the two rows of
the array. The clk_eng pin is placed with ``-force_to_die_boundary`` and the floorplan checks
that it lies inside the die.

The root mux, its select inverter and the seven branch gates are placed in the third row from
the clk_eng pin eastwards and fixed, and placement marks them dont-touch once the scan enable
tree is built. The tree stage no longer moves them. Placement builds the scan enable tree and
buffers the inputs (buffer_ports, then insert_buffer for scan_mode) ahead of repair. The tree
stage no longer does either, and it keeps its buffer_inputs after repair. Soft placement
blockages cover the north and south mouths of the four bank channels. The placement density
was lowered from 0.65 to 0.6 and placement became routability-driven.

The shift-mode constraints take the reset pins off the tester's input delays and give them the
same exceptions as the functional mode, a 943 ps maximum delay and no hold check.

Results
-------

Latest run (17:32 to 17:34), slow and fast corners, propagated clocks after the tree.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow / fast (ps)
     - setup TNS slow (ps)
     - hold WNS slow / fast (ps)
     - overflow (tracks)
     - router markers
     - area
   * - placement (ideal clocks, slow)
     - +15.2 (clk_eng), +72.4 (clk_half), +443.6 (clk_qtr)
     - not reported
     - not reported
     - not routed
     - not routed
     - 55.2% of the core
   * - clock tree
     - +17.9 / +116.9
     - 0.0
     - +15.1 / +12.0
     - not routed
     - not routed
     - 36,369 um2, 56%
   * - global route
     - +9.2 / +121.8
     - 0.0
     - +34.1 / +12.0
     - 5
     - not run
     - 36,459 um2, 56%
   * - detailed route, ECO, fill, GDS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

The mode shift at placement had +5,761.7 ps of setup slack (scan_clk), and its unconstrained
report was empty. The placed-design check passed all 7 of its checks.

Global routing in the latest run ended with these lines::

   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (199.5, 35.3) (201.8, 37.6) um: 104% of what detailed routing can fill; 0.1% of the die is above 100%.
   global route: overflow 5 tracks, setup slack 9.2 ps

In the earlier run of 17:25 (RTL as then, mouth blockages 6 um deep, no queue offset),
global routing ended without overflow and detailed routing ended with::

   [WARNING DRT-9910] 1426 violations are left after 8 rounds; this layout does not close.
   detailed route: 1416 violations outside the grid, 10 in the grid, 0 antenna violations

Of those markers, all of the 1,416 outside the grid lay at the east pin edge of the three queue
macros (x = 9.38 to 9.50 um). They were 786 M4 spacing, 315 end-of-line spacing, 159 corner
spacing, 153 end-of-line keep-out and 3 V5 cut spacing markers. The 10 in the grid were V8 cut
shorts at x = 56.41 and 110.82 um, 5 each, over the first two channels.

.. list-table::
   :header-rows: 1

   * - figure
     - trial runs before the change
     - run of 17:25
     - run of 17:32
   * - macro pins without access
     - 1,132 (DRT-0073)
     - none reported
     - not routed
   * - global route overflow
     - 1 track
     - 0
     - 5 tracks
   * - router markers outside the grid
     - 5
     - 1,416 (queue pins)
     - 1,020 (queue pins, in the trial with LAYOUT_KEEP_GOING=1)
   * - router markers in the grid
     - about 1,900
     - 10
     - 5 (in the trial)
   * - setup WNS at global route, slow
     - -72.5 ps
     - not recorded
     - +9.2 ps

Open items
----------

- Global routing still overflows by one track on a few gcell edges, which move from run to
  run. In the latest run they lay 6 to 9 um below the bank row between x = 185 and 207 um,
  between the mouth blockages of channels 2 and 3. Earlier runs put them on M6 over the bank
  edges next to the channels. A blockage along the whole south edge of the bank row has not
  been tried.
- The queue pins are not routable as placed. A trial of the latest placement with
  LAYOUT_KEEP_GOING=1 (into build/placefix/trial, not a sign-off run) routed it in detail
  despite the overflow and left 1,020 markers outside the grid, all at the queue pin edge
  (393 M4 spacing, 315 end-of-line spacing, 159 corner spacing, 153 end-of-line keep-out),
  5 V8 cut spacing markers in the grid at x = 56.37 um, and no antenna violations. Its setup
  slack after extraction was +3.1 ps slow and +126.4 ps fast, and hold +21.7 and +3.7 ps. The
  trial runs before the change, with the queues off the M5 tracks, had no such markers, so the
  queue placement needs another answer than the 8 nm offset.
- The V8 markers in the grid over channels 0 and 1 (10 cut shorts at 17:25, 5 cut spacing
  markers in the trial) have no known cause yet.
- Hold and removal in the mode shift on the reset paths were not reported at placement, only
  setup. The sign-off was not run.
- Detailed routing, ECO, fill and the GDS were not reached with LAYOUT_KEEP_GOING unset, so
  antennas and timing after extraction are unchecked for the latest placement.
