DRC windows of the ECO'd GDS
============================

The sign-off's drc check cuts the die into 29 x 24 windows of 9.74 x 9.83 um (696 windows) and
runs the kit's KLayout deck on a draw of 140 of them, a fifth. Its --seed option draws others. The
hand-off GDS of lzd_engine_eco1 was checked by 20 draws in the time this release had, with the
cores shared with the mutants runs and the release run, each draw as ``make eco-drc-draw SEED=N THREADS=J`` (``signoff run
signoff/lzd_engine_eco1.toml -j J --only drc --seed N`` with its own --out), then
``make eco-drc-union``. The windows of each draw are found from that run's own output by
scripts/drc_windows.py: a window's GDS keeps whole every shape that meets the window, so the
extents of the upright routing layers (M3, M5, M7) give its column and those of the level ones
(M2, M4, M6) its row, within 0.8 um of the window's edges, and only a single fitting slot is taken.
A window that the layers leave between two slots (a few wires near an edge, over a macro) is
placed by the deck's own small markers, and one that neither places is listed as unidentified
and not counted as read. On the draw with --seed 2 the markers alone placed 127 of the 140
windows, each where the layers placed it.

Draws default and 2 ran in the release run of 1.2 on its GDS, the others on the development
build of the same commit. The two GDS files are equal apart from the dates of their 306 library
and structure records (``scripts/gds_same.py``), and their DEF files are equal byte for byte.

.. list-table::
   :header-rows: 1

   * - draw
     - result
     - windows placed
     - unidentified
     - new
     - union
   * - default
     - pass, 3 of 3 items
     - 140
     - 0
     - 140
     - 140
   * - 2
     - pass, 3 of 3 items
     - 140
     - 0
     - 77
     - 217
   * - 3
     - pass, 3 of 3 items
     - 140
     - 0
     - 43
     - 260
   * - 4
     - pass, 3 of 3 items
     - 140
     - 0
     - 29
     - 289
   * - 5
     - pass, 3 of 3 items
     - 140
     - 0
     - 24
     - 313
   * - 6
     - pass, 3 of 3 items
     - 120
     - 20
     - 15
     - 328
   * - 7
     - pass, 3 of 3 items
     - 122
     - 18
     - 9
     - 337
   * - 8
     - pass, 3 of 3 items
     - 140
     - 0
     - 15
     - 352
   * - 9
     - pass, 3 of 3 items
     - 140
     - 0
     - 13
     - 365
   * - 10
     - pass, 3 of 3 items
     - 139
     - 1
     - 9
     - 374
   * - 11
     - pass, 3 of 3 items
     - 140
     - 0
     - 7
     - 381
   * - 12
     - pass, 3 of 3 items
     - 140
     - 0
     - 9
     - 390
   * - 13
     - pass, 3 of 3 items
     - 140
     - 0
     - 18
     - 408
   * - 14
     - pass, 3 of 3 items
     - 139
     - 1
     - 9
     - 417
   * - 15
     - pass, 3 of 3 items
     - 140
     - 0
     - 7
     - 424
   * - 16
     - pass, 3 of 3 items
     - 140
     - 0
     - 12
     - 436
   * - 17
     - pass, 3 of 3 items
     - 140
     - 0
     - 6
     - 442
   * - 18
     - pass, 3 of 3 items
     - 140
     - 0
     - 7
     - 449
   * - 19
     - pass, 3 of 3 items
     - 139
     - 1
     - 6
     - 455
   * - 20
     - pass, 3 of 3 items
     - 139
     - 1
     - 3
     - 458

Every draw passed 3 of 3 items (wires, cells and deck), with 0 violations and 47,000 to 49,000
markers in the 15 to 18 rules that stock blocks break too. A draw took 24 to 38 minutes on 3 or 4
threads, with up to three side by side beside the mutants runs and the release run, about 4
minutes of it in the check's own window export on one core (runs of draws 3 to 20 logged their
times; draw 2 took 18 minutes in its own run after the release run of 1.2, and the default draw ran
inside that release run).

The union grew slowly after the first draws, by 3 to 18 windows a draw from draw 6 on. After 20
draws, 109 of the 238 unread windows lie wholly over a macro (160 of the die's windows do), and
the rest lie in the standard-cell regions. The draws were stopped short of the 40 that would have been
tried, so 238 windows of the hand-off GDS have been read by no passing draw. They are
listed in runs/drc/union.txt (lines ``unread COLUMN ROW``, column 0 at the west edge, row 0 at the
south edge), and the README lists their count among the known weak points.

Release 1.4: the second ECO's GDS
---------------------------------

``make eco2-drc-xor`` runs a layout XOR of the second ECO's GDS against the first ECO's
(scripts/gds_xor.py: every layer and datatype, the top cell flattened, labels compared by text
and place, dates and other non-shape records left out) and lists the windows of the drc check's
grid that lie within the deck's largest spacing rule, 1 um, of a difference
(runs/drc/eco2/xor.txt, generated). On the GDS of the release commit it lists 31 windows, all in
the north band where the register block's injection logic and the copy engine's inject registers
stand (rows 21 to 23): 3,301 shapes and 1,815 labels differ, none outside every window. Every
other window holds the same shapes as in the first ECO's GDS, so it carries the union of the 20
draws of release 1.3 above. The script was seen to fail on a missing or truncated GDS, a
different top cell, a missing DEF or a DEF without a die area, and a missing deck, and to list no
window for a GDS against itself and against a copy that differs only in its dates; on the first
ECO against release 1.1 it lists 106 windows, among them every window that holds an added,
resized or filler-changed cell of the first ECO.

No seeded draw ran to its end on the new GDS in this release. Draws with --seed 2 and 10 were started twice on it and stopped each time, once when the disk filled and once to free the cores and memory for the release run. The release run's own drc check, the default draw, passed 3 of 3 items with 0 violations on the new GDS (runs/drc/eco2/draw_default.txt, generated). ``make eco2-drc-union`` on that draw fails, as it must: the default draw read 12 of the 31 windows that the XOR lists, and 19 stay unread on the new GDS, holding all 27 of the ECO's cells (runs/drc/eco2/union.txt, generated, lists them). Every other window carries the 20 draws of release 1.3 on the first ECO's GDS.

Release 1.5: the second ECO's GDS
---------------------------------

The draws are fixed by their seed and the grid, not by the GDS: the default draw reads the same
140 windows on the 1.1 GDS and on the second ECO's. So the seeds of release 1.3's draws on the
1.1 GDS show which windows each seed reads, and draws 14, 10, 6, 13 and 3 were chosen to cover
the 19 unread windows (``make eco2-drc-draw SEED=N``, 2 or 4 threads, in the project's checkout
on the release GDS of 1.4, whose DEF equals that of 1.4's release run). Each passed 3 of 3 items
with 0 violations. Together with the default draw they read 335 windows, 30 of the 31 that the
second ECO changed, and all 27 of its cells (runs/drc/eco2/union.txt, generated).

.. list-table::
   :header-rows: 1

   * - draw
     - result
     - windows placed
     - unidentified
     - new
     - union
     - time, peak memory
   * - default (release run of 1.4)
     - pass
     - 140
     - 0
     - 140
     - 140
     - part of the sign-off
   * - 3
     - pass, 3 of 3 items
     - 140
     - 0
     - 72
     - 212
     - 1,630 s with 4 threads, 4.8 GiB
   * - 6
     - pass, 3 of 3 items
     - 139
     - 1
     - 47
     - 259
     - about 3,000 s with 2 threads
   * - 10
     - pass, 3 of 3 items
     - 139
     - 1
     - 27
     - 286
     - 3,322 s with 2 threads, 4.3 GiB
   * - 13
     - pass, 3 of 3 items
     - 140
     - 0
     - 33
     - 319
     - 3,067 s with 2 threads, 4.1 GiB
   * - 14
     - pass, 3 of 3 items
     - 139
     - 1
     - 16
     - 335
     - 3,137 s with 2 threads, 4.2 GiB

No draw of release 1.3 read window (1, 22), over the north end of the west column, and none of
seeds 21 to 32 takes it either: each was started, its 140 window files were placed by the same
method as scripts/drc_windows.py when the check had cut them, and it was stopped there. The draws
are strongly weighted: of the 696 windows, 238 were read by none of release 1.3's 20 draws and
some by 18 of them. ``make eco2-drc-union`` therefore still fails on that one window, which holds
none of the ECO's cells, only wires that the ECO's incremental routing moved. It stays open on a
'tool:' row in signoff/pending, and the router's own check, 0 markers over the whole routed
database after the ECO stage, stands in for it, for routing rules only.

Release 1.5: the speed grade's GDS
----------------------------------

The grade's GDS was read by the default draw of its sign-off only, 140 of 696 windows with 0
violations (development sign-off on run 4's layout). A draw takes about 110 core-minutes, and the
twenty that release 1.3 ran on the 1.1 GDS to read 458 windows did not fit beside the grade's
closure and the release run, so the union of 458 windows is not reached, and the windows still
unread are those that runs/drc/1160/union.txt lists.

Release 1.6: window (1, 22) of the second ECO's GDS, and the third ECO's GDS
---------------------------------------------------------------------------

The draws were probed further by the method above, each started with ``--only drc --seed N``,
stopped once its 140 window files were cut, and its windows placed by scripts/drc_windows.py's
own placement. Of seeds 33 to 39, seed 36 takes window (1, 22). ``make eco2-drc-draw SEED=36``
then ran to its end on the second ECO's GDS (3 threads) and passed with 0 violations, 138
windows placed and 2 unidentified, and ``make eco2-drc-union`` passes: all 31 windows that the
second ECO changed are read by passing draws (runs/drc/eco2/union.txt). The 'tool:' row is
removed.

The third ECO's GDS differs from the second's in 40 windows (``make eco3-drc-xor``,
runs/drc/eco3/xor.txt). 15 of them lie in columns 10 to 12 over the bank band, where the two
long new nets of the branch enables run from the register block to the clock entry; none of the
20 draws of release 1.3 takes any of these 15, and the probes of seeds 34 to 45 took between two
and five of the 25 windows that draws 11 and 14 left unread. Draws 11, 14 and 43 ran to their end
on the new GDS (3 threads each) and passed with 0 violations. ``make eco3-drc-union`` fails with
20 of the 40 windows unread (runs/drc/eco3/union.txt lists them), which stays listed in
signoff/pending.
