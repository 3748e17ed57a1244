First static IR-drop runs
=========================

The whole sign-off run on the chain layout of commit 7073e85 (record "Clean routing") was the
first to judge IR drop. Its feed points were one 1.6 um point on an M9 strap at each bump of
the assumed array. The ir check failed on both rails::

   FAIL  ir           0 of 2 items passed, 1244 s
           fail drop/VDD: 55.792 % (at most 2.5), 391 mV at u_token_queue/u_literal_ram_high/u_macro (5.289, 19.104)
           fail drop/VSS: 76.203 % (at most 2.5), 533 mV at u_token_queue/u_literal_ram_high/u_macro (5.289, 18.72)

The workload gave 96.5 mW, of which the 11 macros took 66.0 mW (about 6.0 mW each: the
power.macro_mw charge of the specification and the Liberty views' own power). The runs below
repeat the sign-off's VDD analysis script by hand on the same database, each with one change.
They are diagnoses, not sign-off runs.

.. list-table::
   :header-rows: 1

   * - change to the VDD analysis
     - average drop (mV)
     - worst drop (mV)
   * - none
     - 21.5
     - 391
   * - M8 resistance set to 0.01 ohm a square
     - 13.9
     - 337
   * - every via layer at 0.1 ohm a cut
     - 9.1
     - 189
   * - M9 resistance set to 0.01 ohm a square
     - 9.2
     - 59
   * - M1 and M2 resistance set to 0.01 ohm a square
     - 16.3
     - 270
   * - macro power set to zero
     - 9.4
     - 44.7 (channel 1)
   * - feed points over a 16 um pad at each bump
     - 8.3
     - 354
   * - 16 um pads and macro power set to zero
     - 3.7
     - 37.6 (channel 1)

Every part of the grid adds to the average, and the single 1.6 um point at each bump costs more
than any one layer. The assumed bump array now gives each bump a 16 um pad, which lands on
every M9 strap of its net beneath it (scripts/power_sources.py, the integration notes).

The worst drop stays at the macros. The analysis reports each macro at the centre of its supply
pin shapes, and the drop there does not follow the grid around it: with the pads, four of the
eight banks read 2.1 to 5.1 mV and the other four 42.5 to 46.1 mV, and the three queue macros
210 to 354 mV. At the queue macro the drop, 391 mV for 8.5 mA, equals the 46 ohm of one
single-cut stack from M4 to M9 (V4 to V8 at the sign-off's resistances), as if the whole macro
current entered one stack. How the analysis spreads a macro's current over its pins was not
read, so this is what was seen, not a diagnosis of the tool.

Two grid changes were tried on the same netlist, each through the chain to global routing:

.. list-table::
   :header-rows: 1

   * - change
     - global-route overflow (tracks)
   * - full via arrays at the macros' stacks (no one-cut limit)
     - 67
   * - M9 straps every 5.4 um for each net and an M8 cross strap every 6 rows
     - 622

Both overflowed, since every stack stands in the signal layers M3 to M7, so neither was
carried on. IR drop stays open in signoff/pending with the figures of the last whole run.

Cross straps over the macros
----------------------------

The current file of the sign-off's VDD analysis (ir/VDD.current.csv) showed where the queue
macro's current went: into 44 M4 segments from the macro's centre line to its one VDD strap,
and then 23 mA along that M9 strap for about 100 um to the north end of the west column. The
special nets of the final DEF showed why: the cross grid stops at every macro, so no M8 cross
strap crossed the three queue macros or the bank row between y = 47 and 207 um. Over the bank
row each bank's M9 straps met the next bank's only at the row's ends.

Each macro now has a grid of its own with M8 straps on the lines of the cross straps, the grid
is built untrimmed, and the 1 um gaps that the halos leave between the two kinds of strap are
bridged on M8, which carries no signals. Runs of the chain on the netlist of commit f0a8e6c,
each followed by the sign-off's power and ir checks:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
     - global-route overflow
     - router markers
   * - cross straps every 42 rows, stopping at the macros (make signoff at f0a8e6c)
     - 50.9% (356 mV)
     - 75.5% (528 mV)
     - 0
     - 0
   * - M8 straps over the macros, bridged, every 42 rows
     - 9.0% (63.3 mV)
     - 15.8% (111 mV)
     - 0
     - 0
   * - the same every 14 rows
     - not run
     - not run
     - 1 track
     - not routed
   * - the same every 10 rows
     - 4.3% (30.3 mV)
     - 7.5% (52.7 mV)
     - 0
     - 0

The run every 42 rows passed the sign-off's drc and lvs checks. The grid now has a cross strap
of each net every 10 rows. The worst drop stays at the queue macros, whose 6 mW each on
281 um2 is about 15 times the block's mean power density, and whose VSS strap lies 43 um from
the nearest VSS bump of the assumed array. The run every 14 rows overflowed by one track on
another placement and was not routed; that run tells nothing about the grid itself.
