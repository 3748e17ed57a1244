Clean routing
=============

The trial layouts of the first pass reached GDS only with LAYOUT_KEEP_GOING set. Detailed
routing left about 1,020 markers at the east pin edge of the three queue macros and 5 V8 cut
spacing markers in the grid, and global routing overflowed by 5 to 11 tracks below the bank
row. This record covers the three causes and the chain run that followed at commit 7073e85.
Every run used 4 threads.

Queue macro pins
----------------

All markers outside the grid lay between x = 9.424 and 9.445 um, between a signal net and
VDD or VSS on M4 (393 metal spacing, 315 end-of-line spacing, 159 corner spacing and 153
end-of-line keep-out markers)::

   violation type: Metal Spacing
   	srcs: net:_010173_ net:VDD
   	bbox = (9.4240, 2.5200) - (9.4450, 2.5440) on Layer M4

The fakeregfile_128x64 abstract draws its supply pins on M4 as rectangles 96 nm tall from
48 nm inside the edge, and its signal pins as 24 nm squares on the edge. Of the 624
connected queue pins, 447 stand closer than 72 nm to a supply rectangle, the spacing that M4
needs next to metal wider than 25 nm, and 24 nm away at the closest. The router's checker
leaves the pin and the supply rectangle alone, since both are the macro's, but a wire or via
pad that reaches past the pin's inner edge makes a new edge 21 nm from the supply. The M5
track lay 8 nm off the pin centre, so the 46 nm M4 pad of a via on it reached 3 nm past that
edge. With the track 11 nm off the centre, the pad ends on the edge.

The check was a detailed route of the trial's global-route database with the three queue
macros moved 3 and 4 nm west (an 11 and 12 nm offset). Both left no marker at the queue pins.
The floorplan now sets the offset to 11 nm (queue_track_shift in flow/settings.tcl), and its
track check follows it.

Grid cuts over channel 0
------------------------

The 5 V8 markers were cut spacing on VSS at x = 56.37 um, one under each cross strap over the
first channel. Bank 0's halo cut the rails short inside an M9 strap there, so the rail's
single stacked cut stood at the centre of what was left (x = 56.439 um), 13 nm off the centre
of the cross strap's 4-column via array, and 52 nm from its nearest cut against the 57 nm
spacing. The cross strap lies on that rail and already joins it to the M9 strap, so the power
grid script now takes out any single stack cut that stands closer than the V8 spacing to a
cut of an array on the same net. On the trial database this took out the 5 cuts, and a detailed
route left no marker at all. The floorplan of the chain run below has no such cut (the banks
stand 108 nm further east), and the script reports 0 taken out.

Overflow below the bank row
---------------------------

Global routing of the first chain run of this series (build/s2, commit 5f8d032 scripts plus the
two changes above and setup repair at placement) overflowed by 11 tracks, on gcell edges 4
to 8 um below the bank row at x = 196 and 201 um, under the back-to-back edge of banks 5 and 6,
and on the pin edges of banks 5 and 6 inside channels 2 and 3. Every edge was one track over
the adjusted capacity, with free tracks. The banks block M1 to M4, so the wires from the west
column to the packer pass below them, through the cells packed against the row's south edge
between the mouth blockages.

Lower layer adjustments only moved the overflow about, on the same placement:

.. list-table::
   :header-rows: 1

   * - adjustment M2-M3 / M4-M7
     - overflow after repair (tracks)
     - setup slack at global route (ps)
   * - 0.25 / 0.10 (as set)
     - 11
     - +11.4
   * - 0.20 / 0.10
     - 10
     - +8.4
   * - 0.25 / 0.05
     - 6
     - +12.0
   * - 0.15 / 0.05
     - 3
     - +13.1

A soft placement blockage along the whole south edge of the bank row, in addition to the
mouth blockages, cleared it. Both depths tried reached detailed routing without overflow and
with no marker:

.. list-table::
   :header-rows: 1

   * - strip depth
     - placed clk_eng slack (ps)
     - overflow (tracks)
     - tightest gcell area
     - setup slack at global route (ps)
     - router markers
   * - none
     - +44.3
     - 11
     - 107%
     - +11.4
     - not routed
   * - 4 um
     - +58.8
     - 0
     - 94%
     - +9.0
     - 0
   * - 6 um
     - +36.5
     - 0
     - 99%
     - +6.7
     - 0

The strip is 4 um deep (row_edge_depth).

Setup repair at placement
-------------------------

The placed clk_eng slack of the CI chain at commit c2d31b2 was -72.5 ps, on a path from
head_token through a ripple of seven FAx1 carries into current_match_left, against +15.2 ps
for a run with the RTL one commit older. Synthesis sizes those carries for its own wire
estimate. The placement script now runs setup repair after repair_design, at the slow corner
with ideal clocks and a 10 ps margin (place_setup_margin). On the same netlist it ended at
+44.3 ps, and at +58.8 ps with the strip above (worst path stage_a_reach_base to stage_b).
Repair resized 18,596 instances, 13,866 of them to another threshold voltage, so the SLVT share
is read again on the final netlist.

Chain run
---------

``make place placed-check layout`` at commit 7073e85, with the synthesized netlist of the RTL
at 1e4d216, ran from floorplan to GDS with LAYOUT_KEEP_GOING unset, in about 4 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow / fast (ps)
     - hold WNS slow / fast (ps)
     - overflow
     - router markers
   * - placement (ideal clocks)
     - +58.8 / not timed
     - not timed
     - not routed
     - not routed
   * - clock tree
     - +10.7 / +112.5
     - +22.4 / +12.0
     - not routed
     - not routed
   * - global route
     - +9.0 at the slow corner
     - not printed
     - 0
     - not routed
   * - detailed route (extracted)
     - +7.4 / +134.4
     - +21.7 / +3.0
     - 0
     - 0, and 0 antenna violations
   * - ECO
     - +7.4 / +134.4
     - +21.7 / +3.0
     - 0
     - nothing to repair

The tree's mean late arrival at the slow corner with the 5% derate was 353.6 ps at the clk_eng
registers (340.6 to 366.0 ps). The insertion limit of 350 ps is judged without derates, by the
project's clock report on the final layout.
