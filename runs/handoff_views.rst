Hand-off views
==============

``make place layout views handoff-records`` ran with 4 threads on commit 8a097cf, whose layout
inputs are unchanged since commit fc8c8e5. The layout flow gave the same placed slack as the
last whole sign-off run (+47.8 ps at clk_eng), and its own final timing read +13.2 ps setup at
SS and +12.3 ps hold at FF. The whole sign-off was not run on this build.

The records now committed in runs/handoff were written again by ``make handoff-records`` on
the build of the release run (``make signoff`` on a clean checkout of commit 8b496a8); the
figures below are those of the first build. On the release build the clock report gave
9,485 crossing pairs at each corner, with the worst pair skew at 21.9 / 19.8 / 18.8 ps at
SS / TT / FF, and idle power 1.25 of 36.9 mW (3.39%).

Constraints for a top
---------------------

Both mode SDCs source the sign-off's SDC procedures and take each clock's reference register
from the session that reads them (at_mean_arrival), so a top can read neither. The first views
carried them as they were. flow/view_sdc.tcl now writes one copy for each mode and corner with
the registers named. Its first version ran in the layout tool, whose copy of those procedures
picked other registers than openroad does. Read back in openroad, those copies were 0.4 ps off
in the worst setup slack of mode func at SS. The script now runs in openroad, reading the
corner's SPEF before the constraints as the sign-off does.

The order matters to the mode SDCs themselves. Read before the parasitics, the func SDC gave
+85.4 ps of setup slack at TT, and read after them +90.9 ps, because at_mean_arrival picks its
register when the SDC is read. The view copies have their registers fixed, so the order no
longer moves them.

.. list-table::
   :header-rows: 1

   * - func, worst slack read back in openroad (ps)
     - SS setup
     - TT setup
     - FF setup
     - FF hold
   * - mode SDC, read before the SPEF
     - +14.2
     - +85.4
     - +129.6
     - +13.4
   * - mode SDC, read after the SPEF
     - +13.8
     - +90.9
     - +129.5
     - +12.9
   * - view SDC, registers picked in the layout tool
     - +13.4
     - not run
     - not run
     - not run
   * - view SDC, registers picked in openroad
     - +13.8
     - +90.9
     - +129.5
     - +12.9

In mode shift the view SDCs gave the mode SDC's figures at every corner (+793.1 / +844.3 /
+870.1 ps setup, +52.2 / +29.1 / +16.9 ps hold).

Abstract and parasitics
-----------------------

The first abstract marked clk_eng and scan_clk as plain signals, which scripts/check_lef.py
reported::

   clock pin clk_eng has USE SIGNAL
   clock pin scan_clk has USE SIGNAL
   FAIL: 2 faults in build/flow/views/lzd_engine.lef

flow/views.tcl now marks both before it writes the abstract, and the check passes: 935 signal
pins on their edges and layers, 26 VDD and 26 VSS straps on M9, and M1 to M9 blocked over the
whole block. The same abstract written by openroad from the final DEF has the same pins and
obstructions.

The kit has one set of extraction rules (one density model), so the SPEF of each corner holds
the same parasitics. The three files, each extracted in its own session, have the same total
capacitance on every one of the 59,263 nets. They differ in at most 166 of about 3.0 million
lines, in the numbering of some inner nodes and in the last digit of some values.

Records
-------

.. list-table::
   :header-rows: 1

   * - record
     - SS
     - TT
     - FF
   * - clk_eng mean insertion (ps)
     - 306.3
     - 230.0
     - 189.8
   * - skew within clk_eng / clk_half / clk_qtr (ps)
     - 36.5 / 28.6 / 14.9
     - 30.0 / 22.0 / 13.5
     - 25.4 / 18.8 / 14.2
   * - crossing pairs, worst skew (ps)
     - 7,922, +38.6
     - 7,922, +29.4
     - 7,922, +24.0
   * - idle / sustained standard-cell power at TT
     -
     - 1.11 / 30.7 mW, 3.62%
     -

Not run: the whole sign-off, a top reading the views, and a comparison of the timing models with
flat timing of the netlist.

Release 1.1: constraints read back on the release build
-------------------------------------------------------

``make views-readback`` (scripts/view_readback.tcl) opened a top-level reader's session in
openroad for each mode and corner on the views of the release 1.1 build (``make signoff`` on a
clean checkout of commit 67ef9a1): the routed netlist, the corner's SPEF and the view SDC, with
the kit's Liberty files and without the sign-off's SDC procedures. A second session read the
mode's own SDC in the same way, as the sign-off does, and the target requires the two to give
the same clocks, worst slacks and count of unconstrained endpoints.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup / hold, view SDC (ps)
     - the same, mode SDC (ps)
     - unconstrained endpoints (both)
   * - func, SS
     - +18.9 / +29.9
     - +18.9 / +29.9
     - 0
   * - func, TT
     - +94.1 / +20.8
     - +94.1 / +20.8
     - 0
   * - func, FF
     - +134.2 / +13.2
     - +134.2 / +13.2
     - 0
   * - shift, SS
     - +762.3 / +51.5
     - +762.3 / +51.5
     - 16,404
   * - shift, TT
     - +822.6 / +32.7
     - +822.6 / +32.7
     - 16,404
   * - shift, FF
     - +853.3 / +18.5
     - +853.3 / +18.5
     - 16,404

In mode shift openroad lists the functional outputs and the flops' data pins as unconstrained
for both SDCs alike; the layout tool's check on the placed design lists none. With the clk_eng
period of the func view at SS changed from 943 to 900 ps in a copy, the target failed: the view
gave -24.1 ps of setup against the mode SDC's +18.9 ps.
