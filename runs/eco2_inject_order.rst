Second functional ECO: ERR_INJECT ordered against the injection's use
======================================================================

Release 1.3 found that a write of 0 to ERR_INJECT, landing 24 engine edges after the input
release of a job whose injection is armed, leaves two words with bad parity (the csr run's case
inject_write_during_use). The cause was then found by reading the RTL only. This release traced
it in a waveform and fixed it as a second functional ECO, lzd_engine_eco2, on the routed database
of release 1.2.

Trace
-----

The trace is of the lzd_engine_eco1 RTL (release 1.2, the same injection logic as 1.1) in the
simulator with a VCD of the whole design: the csr run of a private copy of the testbench that ran
one small job, the scrubber pass, and then inject_write_during_use at the distance of 24 engine
edges alone. It ends with "2 bad words", as the sign-off's bench did. The table gives each signal
in the clk_eng cycle that ends at the named edge. E is the clk_half edge at which csr_bvalid rises
for the write of 0 (4698.969 ns in the run); clk_half edges are E, E + 2, E + 4, and clk_qtr
edges E and E + 4.

.. list-table::
   :header-rows: 1

   * - cycle ending at
     - write_fire
     - inject_write_pending
     - inject_request
     - inject_seen (register block)
     - inject_done
     - inject_seen (copy engine)
     - bank_inject[0]
     - apply_inject (bank 0)
     - inject_taken (bank 0)
   * - E
     - 1
     - 0
     - 1
     - 0
     - 0
     - 0
     - 1
     - 1
     - 0
   * - E + 1
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
     - 1
   * - E + 2
     - 0
     - 1
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
   * - E + 3
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - E + 4
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0
     - 0
   * - E + 5
     - 0
     - 0
     - 0
     - 1
     - 1
     - 0
     - 1
     - 0
     - 0
   * - E + 10
     - 0
     - 0
     - 0
     - 1
     - 1
     - 0
     - 1
     - 1
     - 0

Bank 0 writes the first marked word on edge E itself, the edge at which the register block takes
the write of 0 and sets inject_request to the inject_done that it sees, 0. The copy engine
registers the use (inject_seen) at E + 1 and toggles inject_done only on the next clk_half edge,
E + 2. The register block sees the toggle in the clk_half cycle from E + 2 to E + 4, but
inject_write_pending, which applies a write again when a use shows with it, has fallen at E + 2.
inject_request (0) and inject_done (1) then differ, so the injection is armed again: the copy
engine sets bank_inject[0] at E + 3, and the next write of bank 0, at E + 10, marks a second
word. The runs at other distances were not traced: by the same timing, at 26 edges or more the use
has shown before the write lands, and at 22 or less the write lands before the bank writes, which
matches their results of 1 and 0 words.

Fix
---

The cause is that a use reaches the register block two to three engine edges after its word, on
either phase of clk_half, while the write is applied again only on the one clk_half edge after
it. The patch (eco/eco2_rtl.patch, on top of eco/rtl.patch) makes the report's delay exact and
the window match it:

- The copy engine toggles inject_done exactly two engine edges after the marked word, on any
  edge. A use that the engine decided before a write at E marks a word on E + 1 or earlier, so it
  shows in the two clk_half cycles after E; a use decided after the write shows later.
- The register block holds the write's window for those two cycles (inject_write_pending and the
  new inject_write_late). A use that shows in the window takes the written value against the new
  inject_done at once, through inject_toggle, which the copy engine reads and which ARM reads
  back, so neither sees a stale arm.
- The engine domain's reset holds inject_toggle and inject_request at inject_done, so ARM is 0
  after it (interface chapter, section "Error injection").

VERSION is 0x4C5A0102. The chapter's section "Error injection" gives the edges, which the
testbench's new cases check.

The review of the fix (doc/design_review.rst, findings ECO2-1 to ECO2-4) showed one more fault of
the same handshake, in releases 1.1 to 1.3 as well: under a lone rst_half_n the register block
held inject_request at inject_done, so a use reported during that reset armed the reset BANK
for a cycle, and each use repeated it (6 or 14 words of bank 0 marked while the reset lasted).
inject_toggle now follows inject_done under that reset as well. The test of an outcome that
release 1.3 left open found a fault of the pass end: a CTRL.SCRUB taken on the last two edges
of a pass left running by a lone rst_half_n was served by that pass's end, which set SCRUB_DONE
before any pass of the request had run. A scrub_done that arrives while the register block's
own request is still in scrub_launch or scrub_start no longer counts. Both fixes are in the same
patch, and ECO 2 fixes all three faults.

ECO stage
---------

eco/eco2.tcl finds every object by query on the first ECO's final database. In the copy engine
it moves one pin: the OR2 that combined inject_seen with the complement of phase[0] takes
inject_seen on both inputs, so inject_done toggles on the edge after inject_seen on any edge.
In the register block it adds the register inject_write_late (a scan flop on the csr branch
clock, joined to the shortest chain within 25 um), the window, the report test, the written
value against the new inject_done, the reset terms and the two muxes, and moves every logic load
of inject_request, inject_write_pending and scrub_done (outside scrub_done's own next state) to
the new signals. For VERSION 0x4C5A0102 the first ECO's OR3 at csr_rdata[0] gives its VERSION
input to the SCRUB_FIRST term, and csr_rdata[1] takes the VERSION select through a new OR2.

.. code-block:: text

   eco2: _061938_ (_069851_ _061939_) takes inject_seen for the phase
   eco2: inject_request has 4 logic loads, inject_write_pending 2
   eco2: scrub_done has 2 logic loads
   eco2: 27 cells added, 1 of them flops
   eco2: chain lengths after 644 645 644 644 640 644 645 644 644 644 642 642 639 639 639 640
   eco2: 46 nets touched, 19 of them had wires
   eco2: detailed route, 0 violations outside the grid, 0 in the grid, 0 antenna violations

The stage leaves setup at -69.3 ps at SS (the flow's own estimate, on the new path from the copy
engine's inject_done through the register block's mux into bank_inject), which the release
flow's ECO stage repairs to +16.5 ps by resizing 5 cells, 4 of them a threshold swap; hold stays
at +29.9 ps (SS) and +13.2 ps (FF).

The first runs of the stage showed two faults of the stage itself, each found by the sign-off's
equiv check on the development build: the VERSION read was missing (csr_rdata[0] and [1]
differed), and the pass-end term took all three loads of scrub_done, one of which is the
scrubber's own hold of it (u_scrubber.scrub_done differed). Both were fixed in the stage before
the release run.
