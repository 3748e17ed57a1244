Power grid from the drop budget
===============================

Release 1.0 ended SIGNOFF OPEN with the static drop at the queue macros over the
specification's 2.5% per rail. Its release run read::

   fail drop/VDD: 4.334 % (at most 2.5), 30.3 mV at u_token_queue/u_literal_ram_low/u_macro (5.289, 55.824)
   fail drop/VSS: 7.5656 % (at most 2.5), 53 mV at u_token_queue/u_literal_ram_high/u_macro (5.289, 18.72)

The grid of release 1.1 is derived from a drop budget (specification, section "Power grid").
This record gives the designs that were judged on the way, the layouts that were made of the
chosen one, and the sign-off's power and ir checks on them.

Estimates on the release 1.0 layout
-----------------------------------

Each design was first judged by ``scripts/ir_estimate.tcl``, a static analysis in the layout tool
with the kit's resistances, the pads of the assumed bump array as feed points and the instance
powers of a sign-off power run (the release 1.0 layout rebuilt at commit a013399, 103.07 mW with
the macro charges). The grid of each design was built on the release 1.0 floorplan and put into
that run's final DEF, so the cells and their powers are those of release 1.0. On the release 1.0
grid the estimate read 5.04% on VDD and 8.31% on VSS, against the sign-off's 4.33% and 7.57%: at
the queue macros it reads 5 to 10% high. These figures are estimates and were not used as
results.

.. list-table::
   :header-rows: 1

   * - design
     - VDD (worst, where)
     - VSS (worst, where)
     - outcome
   * - release 1.0 grid
     - 5.04%, queue macros
     - 8.31%, queue macros
     - the reference
   * - M8 line over every rail, M9 2 um every 3 um, rails joined by M7 straps
     - 1.31%, bank channel 2
     - 1.58%, queue macros
     - not kept: supply straps on M7 break the rule of signals on M1 to M7 and the grid on M8 and M9
   * - M8 lines at the rail pitch over the macros too, bank and queue pins joined where a line of their net lies over them
     - 8.40%, queue macros
     - 7.60%, queue macros
     - 24 of the 132 queue pins of each net joined
   * - queue lines on the queue pins, not joined to the row lines
     - 13.12%, queue macros
     - 13.74%, queue macros
     - the queue lines end at the macros, so the current climbs the M9 straps to the rows above y = 108 um
   * - the same with the junction strap (segments of 4 um on each net)
     - 2.01%, bank 1
     - 3.03%, queue macros
     - 14 mV of the 21 mV on VSS between the junction and the macro
   * - VSS lines 0.26 um, VSS queue lines 0.38 um, segments 5 um VSS and 3 um VDD
     - 2.01%, bank 1
     - 2.41%, queue macros
     -
   * - segments 7 um VSS and 3 um VDD
     - 2.01%, bank 1
     - 2.29%, queue macros
     - kept
   * - the same with M9 every 3.6 um
     - 2.16%, queue macros
     - 2.45%, queue macros
     - not kept; it did not remove the routing overflow below

Layouts
-------

Each layout ran the flow from the floorplan to GDS. Unless marked, the flow's route stage stops
on any global-route overflow and on any router marker.

.. list-table::
   :header-rows: 1

   * - layout
     - global-route overflow (tracks)
     - router markers in the grid
     - setup / hold after the ECO stage (ps)
   * - the chosen grid, stack pads as pdngen puts them
     - 10 (copy engine, M6 and M4)
     - not routed
     -
   * - the same, reserve of M4 to M7 at 5%
     - 9
     - not routed
     -
   * - stack pads on the tracks of M3 to M7 (kept going)
     - 0
     - 1,218: 692 M5 pads that are not rectangles, and 526 at the junction
     -
   * - pads on the M4 and M6 tracks
     - 1 or 2
     - 692 (M5 pads)
     -
   * - pads on the M4 tracks only (kept going)
     - 2
     - 497, at the junction only
     -
   * - every second stack below the bank row, pads on the M4 tracks, reserve 5%
     - 0
     - 36 (lone V8 cuts left at the bottom rail)
     - 2.5 / 13.4, ECO fault on the scan-input heads
   * - the same, lone cuts taken with their stacks, hold buffers with hold to spare taken out in the ECO stage (commit 5906aaa)
     - 0
     - 0
     - 17.2 / 13.1
   * - the west column keeps all of its stacks, reserve 5% (commit d511411)
     - 1 (bank channel 1)
     - not routed
     -
   * - the same, reserve 10% as in release 1.0 (commit dd0c4f5)
     - 0
     - 0
     - 22.2 / 12.0

The junction markers came from two faults of the first script, both mended: a V8 array made
for a 0.3 um queue line was reused on 0.26 um row lines, and row lines that pass between the
queue macros were cut at the junction. The scan-input heads are the first flops of the chains,
reached from scan_in through a port buffer and hold buffers. In mode func their setup and hold
windows are narrow, and route-stage hold repair left buffers that the ECO stage's setup repair
keeps. The ECO stage now takes out a hold buffer on a path under the setup margin when the
endpoint keeps its hold margin without it, and makes a larger one a BUFx2 when 6 ps of hold is
to spare. On the layout of commit 5906aaa the heads went from 2.5 to 17.2 ps, and on a later
layout from 9.7 to 13.5 ps with hold at 11.1 ps.

Sign-off power and ir checks
----------------------------

``signoff run signoff/lzd_engine.toml -j 8 --only power,ir`` (and -j 6), each with its own --out,
on two of the layouts:

.. list-table::
   :header-rows: 1

   * - layout
     - power (mW)
     - VDD
     - VSS
   * - commit 5906aaa (every second stack below the bank row, west column included)
     - 104.44
     - pass
     - 2.65% (18.6 mV) at _073291_ (10.908, 34.02)
   * - commit dd0c4f5 (the west column keeps all of its stacks)
     - 103.79
     - 1.57% (11.0 mV) at the low literal queue
     - 1.88% (13.1 mV) at the high literal queue

On commit 5906aaa the worst VSS point was the start of the row at y = 34 um east of the lowest
queue macro. The rows there had lost every second stack, so their first VSS stack stood 6 um in,
on a rail whose row line carries the queue current away from the junction. With every stack
kept in the west column the same cells read under the queue macro, and the ir check passed.
Stacks added at the rail ends (commit aa48849) were tried before that check had ended; the
layout routed clean but missed the ECO setup margin, and they were taken out again.

The release run of 1.1 is recorded in runs/signoff.rst and in the run table.

Release runs
------------

The first release run of 1.1 (commit 67ef9a1) passed the ir check on both rails, VDD 1.5709%
(11.0 mV) and VSS 1.8757% (13.1 mV), and failed the drc check::

   fail rule/V6.S.1-2-3: 87 of 'Min. spacing between V6 : 45nm' at (148.80, 208.75) in lzd_engine, ...

The four-cut V6 arrays of the macro pin stacks had their cuts 34 nm apart, as pdngen's via rule
makes them. Spaced to 48 nm with four cuts, the arrays outgrew the M6 pads around the stacks
and the router's check found 1,824 M6 shapes that were not rectangles. Three cuts at 48 nm fit
the old length, and the release run of commit cd6573e passed drc (and the drc check with
--seed 2 on 140 other windows) and ir at the same figures. Setup at the sign-off is +12.4 ps at
SS, against +22.6 ps in release 1.0, on scan_in[14] into a chain head's SI pin.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (commit 8b496a8)
     - release 1.1 (commit cd6573e)
   * - VDD drop, where
     - 4.33% (30.3 mV), low literal queue
     - 1.57% (11.0 mV), low literal queue
   * - VSS drop, where
     - 7.57% (53.0 mV), high literal queue
     - 1.88% (13.1 mV), high literal queue
   * - power at the workload (mW)
     - 103.1
     - 103.8
   * - signal wire length (um)
     - 670,781
     - 667,232
   * - global-route overflow (tracks)
     - 0
     - 0
   * - setup, worst of every mode and corner (ps, sign-off)
     - +22.6
     - +12.4
   * - hold, worst of every mode and corner (ps, sign-off)
     - +7.6
     - +10.8

Not made: an RTL change for power (a queue macro's clock gated by its access). The drop met
the budget without it.
