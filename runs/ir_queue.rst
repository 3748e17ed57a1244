IR drop at the queue macros
===========================

The whole sign-off run on commit 2430c07 (record "First static IR-drop runs", section "Cross
straps over the macros") failed the ir check at the three queue macros, which then stood at the
south end of the west column on one M9 strap pair::

   fail drop/VDD: 4.33 % (at most 2.5), 30.3 mV at u_token_queue/u_literal_ram_low/u_macro
   fail drop/VSS: 7.54 % (at most 2.5), 52.7 mV at u_token_queue/u_literal_ram_high/u_macro

Every figure below is from the sign-off's own analysis files (ir/VDD.current.csv,
ir/VSS.voltage.csv and the others) or from the sign-off's VDD and VSS analysis script repeated
by hand, with that run's instance powers, on a placed DEF and the feed points that
scripts/power_sources.py gives for it. On the placed DEF of the old floorplan the hand run gave
4.32% and 7.52%, the sign-off's figures to the digit, so the hand runs were used to judge each
change before a layout was made. They are diagnoses, not sign-off runs. All runs used 6
threads or fewer.

Where the drop accrued
----------------------

The analysis feeds each queue macro's current into its M4 supply pins at the macro's centre
line (x = 5.289 um). In VSS.current.csv each pin then carried about 0.3 mA along 3.2 um of M4
(16 ohm) to a single-cut stack under the one VSS strap (46.3 ohm from V4 to V8 at the
sign-off's resistances). Only 28 or 29 of the 44 pins of each supply carried current, because
pdngen had dropped the other stacks where an M8 strap of the other supply crossed the pin (32
obstructed M4 to M9 vias per macro in the failed-via report). That path costs about 19 mV. The
cells beside the macro read 18.7 mV, and the rest, some 34 mV on VSS, accrued in the grid
between the strap and the nearest VSS bump, 43 um away, with up to 2.5 mA along the strap at
x = 2.6 um.

Trials in the south strip
-------------------------

These trials ran on a branch with the frozen netlist and the 25 um east column; none of them is
in the flow, which keeps the queue macros at the south end of the west column.

Placement. Each queue macro stood in the south strip on a bump pad of one supply, with an
M9 strap pair that no other macro shares One strap was fed by the
pad, and the other lay one strap pitch (10.8 um) from a fed strap of its own supply. The
macros were placed by query from the bump array and the strap grid, and the placed check of
that branch held them to these rules instead of the west edge. It was run on the placed DEF of the old floorplan and failed its new queues item
there, on all three macros. The s_in and csr pins keep their old span of the west edge
(y = 111.2 um and up).

Stacks. Over each queue macro the M4 pins met the M9 straps through via arrays (26 or 27 cuts
on V4, 15 to 23 on V6 to V8). V5 stayed at one cut, because the kit's via rule for 24 nm M5
gives no more. The macro's own M8 straps carried only the supply whose strap is not fed, so none
of its 44 stacks was obstructed.

Hop straps. With the macros on the pads, the current file showed the unfed supply crossing to
the fed strap on the M8 cross straps beside the macro: 8.4 mA over 26 straps at x = 164 um,
about 0.5 mA on each 15 ohm strap, some 7.5 mV. Two more M8 straps of that supply were laid in
each cross-strap pitch between the two M9 straps, on rails of their own supply (flow/pdn.tcl,
section "queue macro hops"). A line that would half cover a stack's M8 pad over the macro was
left out. The first layout laid every line and gave 77 router markers in the grid (V8 cut
spacing, M8 spacing and min step where a hop strap half covered a pad), and 9 of the 27 lines
per macro remained.

Routing. The literal queues first stood in the middle of the south strip (VDD bump at
x = 125 um and VSS bump at x = 150 um). Global routing overflowed across them, because over a
queue macro M6 is the only horizontal routing layer and every stack blocks two M6 tracks. The
fed supply then kept a stack on every other pin, and the literal queues stood on the VSS bump
at x = 200 um, one on each side of its centre. The trials, each through global routing after
repair on a scratch copy of the flow:

.. list-table::
   :header-rows: 1

   * - literal queues, stacks, other change
     - placed clk_eng slack (ps)
     - global-route overflow (tracks)
   * - x = 125 and 151 um, full arrays on every pin
     - +34.4
     - 2 (channel 3)
   * - the same, parser held to the west column
     - +29.8
     - 5 (over the low literal queue)
   * - x = 125 and 151 um, arrays four cuts wide, parser region
     - +49.1
     - 16 (over the low literal queue)
   * - the same without the parser region
     - +33.5
     - 4 (over the low literal queue)
   * - the same, match and low literal queues on the first row
     - +26.4
     - 86
   * - x = 125 and 151 um, full arrays, fed supply on every other pin
     - +41.1
     - 2 (channel 3)
   * - the same, parser region
     - +35.8
     - 9
   * - the same, placement density 0.5 instead of 0.6
     - +9.3
     - 3
   * - x = 189 and 206 um (VSS bump at 200 um)
     - +44.8
     - 1, and -27.0 ps setup at global routing (scan_in[14] to the packer)
   * - x = 151 and 206 um
     - -14.7
     - 3
   * - x = 125 and 151 um, west pins kept above 111.2 um
     - -65.4
     - 24
   * - x = 189 and 206 um, west pins kept above 111.2 um (this layout)
     - +46.8
     - 4 (channel 3, x = 217 um, y = 192 to 202 um)

None of the trials routed without global-route overflow, so the parser region and the other
density were not kept. Every arrangement with the queue macros in the south strip moved the
copy engine north into the bank channels (the mean position of its named cells went from (163, 70) um
to between (177, 104) and (185, 116) um), and the first global routes overflowed by 10,000 to 23,000 tracks against 931
at commit 2430c07.

Results
-------

Hand analyses on placed DEFs (VDD and VSS drop at the worst queue macro):

.. list-table::
   :header-rows: 1

   * - layout
     - VDD drop
     - VSS drop
   * - old floorplan (repeats the sign-off)
     - 4.32% (30.2 mV)
     - 7.52% (52.6 mV)
   * - literal queues at x = 125 and 151 um, full arrays, M8 of both supplies over the macros
     - 2.44% (17.1 mV)
     - 2.03% (14.2 mV)
   * - the same, M8 of the unfed supply only
     - 2.29% (16.0 mV)
     - 1.84% (12.9 mV)
   * - the same, 27 hop straps per macro
     - 1.58% (11.1 mV)
     - 1.37% (9.6 mV)
   * - the same, cross straps every 6 rows instead of 10 (not kept)
     - 3.03% (21.2 mV)
     - 2.08% (14.6 mV)
   * - this layout, 9 hop straps per macro, fed supply on every other pin
     - 1.79% (12.5 mV)
     - 2.22% (15.5 mV)

Cross straps every 6 rows were worse, because the extra M8 straps of the other supply
obstructed 49 stacks per macro instead of 32.

The sign-off's power and ir checks on this layout (``signoff run signoff/lzd_engine.toml -j 6
--only power,ir``, 389 s and 808 s)::

   PASS  power        3 of 3 items passed, 389 s
   OPEN  ir           0 of 2 items passed, 808 s
           fail drop/VDD: 2.9797 % (at most 2.5), 20.9 mV at clkbuf_4_2__f__010240_ (176.472, 148.23)
           fail drop/VSS: 2.9453 % (at most 2.5), 20.6 mV at u_copy_engine/bank_write_data[85]$_DFF_P_ (166.779, 208.44)

.. list-table::
   :header-rows: 1

   * - figure
     - commit 2430c07 (whole sign-off)
     - this layout (power and ir only)
   * - worst VDD drop
     - 4.33% (30.3 mV), low literal queue
     - 2.98% (20.9 mV), a clock buffer in bank channel 2
   * - worst VSS drop
     - 7.54% (52.7 mV), high literal queue
     - 2.95% (20.6 mV), a copy engine flop in bank channel 2
   * - worst queue macro, VDD / VSS (ir/VDD.voltage.csv, ir/VSS.voltage.csv)
     - 30.3 / 52.7 mV
     - 12.6 mV (1.80%, match queue) / 15.5 mV (2.22%, high literal queue)
   * - workload power
     - 96.8 mW
     - 98.8 mW
   * - global-route overflow
     - 0
     - 4 tracks (route stage fails, layout made with LAYOUT_KEEP_GOING)
   * - router markers
     - 0
     - 0 (0 violations outside the grid, 0 in the grid, 0 antenna violations)
   * - placed clk_eng setup slack (``make place``)
     - +47.8 ps
     - +46.8 ps
   * - setup slack after routing (the flow's own timing, SS)
     - not recorded here
     - +17.0 ps

The queue macros met the specification's 2.5% on both rails, and the hand analysis of the
placed DEF gave the same queue figures within 0.2 mV. The ir check still failed, then on standard
cells in bank channel 2. The worst VDD node is a BUFx16f clock buffer at x = 176.5 um, 7 um
from the nearest VDD strap in the channel (x = 169.48 um), because the next strap (x = 180.28
um) lies over bank 5, where no rail stack reaches the cells. 48 VDD nodes and 28 VSS nodes
exceed 17.5 mV, all in that channel. The copy engine logic that left the south strip for the
channels draws its current there, so the move of the queue macros traded the drop at the
macros for one in the channel, and the approach does not pass as it stands. The channel grid
was not changed.

Outcome of these trials
-----------------------

- The ir check failed at 2.98% (VDD) and 2.95% (VSS) on standard cells in bank channel 2, as
  above.
- Global routing overflowed by 4 tracks in channel 3, so the flow's route stage failed. The
  layout above was made with LAYOUT_KEEP_GOING set, and detailed routing then left 0
  violations, 0 markers in the grid and 0 antenna violations. The overflow follows from the
  copy engine leaving the south strip, not from the queue macros' own tracks.
- pdngen added a 0.4 um VSS strap at x = 199.156 um in the channel between the two literal
  queues, under the VSS pad at x = 200 um, which brought 10 more VSS feed points.
- Only the power and ir checks were run on this layout.

Trials beside bank 0
--------------------

With the east column sized to the packer, the west column is 48.7 um wide, and the pad columns
at x = 25 um (VDD) and x = 50 um (VSS) both fall in it or at its edge. Four arrangements were
placed there with the same placement code, stacks and hop straps, on the netlist with two
sequences per copy cycle and the bank busy rule (56,215 cells), each through the chain to
global routing (8 threads). Pair A is the VDD strap at 39.88 um with the fed VSS strap at
45.28 um, pair B the fed VDD strap at 29.08 um with the VSS strap at 34.48 um.

.. list-table::
   :header-rows: 1

   * - match queue / low literal queue / high literal queue (pad row y, strap pair, pins)
     - placed clk_eng slack (ps)
     - global-route overflow (tracks)
   * - 25 A east / 75 B west / 125 A west
     - -4.8
     - 32 (north end of bank 4, x = 163 to 196 um, y = 184 to 226 um)
   * - the same, M6 reserve at global routing halved
     - -4.8
     - 32 (unchanged: the edges over capacity are not M6 edges)
   * - 75 A west / 125 B west / 175 A west
     - +19.4
     - 145 (the same place)
   * - 25 A east / 67 B west / 117 A west, each covering a whole pad
     - -83.4 (packer beat_ready to the copy engine)
     - 10, and -36.6 ps setup at global routing

In every arrangement the copy engine followed the literal queues' pins north: with the queue
macros beside bank 0 from y = 58 um up, 1,200 of its cells stood in the north strip against 406
in the routed layout with the queues at the west edge, and the wires between its two parts
crossed the north end of bank 4. None of the arrangements reached global routing without
overflow, so the IR drop of none of them was analysed, and the flow keeps the queue macros at
the west edge.

Result
------

The drop at the queue macros stays open. The whole sign-off run of the release reads it in
signoff/pending, with its figures. What the trials show: on a bump pad with its own strap pair
and via arrays a queue macro stays under 2.5% (1.8% and 2.2% at the worst macro), but every
such place tried moved the copy engine out of the south strip, and with it the routing overflow
and the drop into the bank channels. A fix needs the copy engine held in the south strip while
the queue macros stand on the pads, or a grid that feeds the channels from both sides; neither
was tried.
