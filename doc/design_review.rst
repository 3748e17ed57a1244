Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases through it. Every finding below was accepted and the specification carries its fix.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - 2:1 data of 5 literals and an 11-byte match per sequence puts two sequences in each input beat, and one token per clk_half cycle halves the output. A cycle limited to two segments also loses bytes when it covers a match tail, a literal run and a match head.
     - high
     - two tokens per match queue entry, two sequences decoded per clk_half cycle, two sequences per copy cycle
     - workload run (bytes_per_kcycle), throughput table of the reference model
   * - DR-2
     - A 2,100-byte literal run longer than the free literal queue hangs the job, and so does a part-filled literal entry held back behind literal-free sequences.
     - high
     - literal run tokens written as soon as the count is decoded, split every 1 KiB, part-filled entries written with their byte mask
     - bench runs with literal runs of 2 KiB to 64 KiB and with 120 literal-free sequences after a 5-byte run
   * - DR-3
     - A long match at offset 128 to 143 reads a bank in the cycle its source word is written back and gets the previous word with good parity.
     - high
     - bank reads only of words written in an earlier cycle, bypass for every other byte, depth derived from the 8-cycle loop
     - pipeline model, bench run of long matches around the bypass depth at every output phase
   * - DR-4
     - After an error at checkpoint 1,024, a replay of four literals and an offset-4 match reads bytes 1,024 to 1,027 from rows that still hold scrubber zeros.
     - high
     - during replay the bypass serves bytes from the checkpoint on, and only bytes before it come from the reloaded banks
     - pipeline model (replay without bypass), bench run of an error whose replay begins with a short-offset match, also at checkpoint 0
   * - DR-5
     - A marked or last beat can be accepted before the parity result of a read that fed it, so the consumer commits bad bytes.
     - high
     - beats passed only after their reads passed parity, and no marked or last beat passed while an error is pending
     - bench run with an error in the last read before each checkpoint and before m_out_tlast
   * - DR-6
     - A packer joining two engine cycles per beat leaves beats off the 32-byte grid at COPY_BYTES 12 or 20, so a mark falls inside a beat and bytes are duplicated after a replay.
     - high
     - output aligner on clk_eng building beats at multiples of 32
     - bench runs with input bubbles at COPY_BYTES 12, 16 and 20, checking every beat's alignment and tkeep
   * - DR-7
     - rst_eng_n alone stops or speeds the divided clocks, and gated branches never see their synchronous reset, so m_out_tvalid is unknown after power-on.
     - high
     - phase counter reset only by all three resets, gates held open through every reset and 4 clk_qtr cycles after, minimum lengths in clk_qtr cycles
     - four-state run after reset, bench runs of each reset alone in mid-traffic at its minimum length
   * - DR-8
     - After SLVERR at beat 3 of a 128-beat burst, or rst_qtr_n alone after beat 40, the owed beats arrive in the next refetch and are written as its rows, and withdrawn valids break AXI4.
     - high
     - drain every issued burst after an error response, no valid withdrawn except under its own interface reset, partners share that reset
     - bench runs of SLVERR in mid-burst followed by a new job, and of each reset alone with a handshake pending
   * - DR-9
     - Insertion targets of 350 and 420 ps put the clock means 70 ps apart, leaving 10 ps of the crossing-skew bound, and a divider gate before the branch gates adds a gate to the divided clocks.
     - high
     - one gate per branch, which also divides, all sinks balanced to one mean insertion of at most 350 ps
     - insertion and per-pair skew script on the routed design at every corner
   * - DR-10
     - The copy engine can read literal bytes that the parser has not yet written, and a masked completion write can meet a read of the same entry.
     - high
     - published literal count, reads only below it, the same-cycle read outcome stated and not relied on
     - bench run of 400 literals and a 4-byte match, 2 literals and a 6-byte match, then 200 literal-free matches at offset 300
   * - DR-11
     - Two bank-sourced matches spanning five words each and the write-backs need more than one access of a bank in 6 to 11% of full-rate cycles.
     - medium
     - reuse word per bank, stall on a conflict, write buffers of two words, loss budgeted in the model
     - pipeline model (stall served, write bound kept), bench run of back-to-back bank-sourced matches at every source alignment, throughput table
   * - DR-12
     - A match needing bytes produced earlier in the same cycle (9 literals, then 7 bytes at offset 1) finds them in no bypass.
     - medium
     - forwarding inside the replicate network
     - bench runs of 2 literals then offset 2 and 9 literals then offset 1 at every output phase
   * - DR-13
     - An empty block has no beat to carry m_out_tlast, a bank's last part-filled word is never written, and the mark was described as set after commit.
     - low
     - end beat for a job without output, part-filled words written at job end, mark set on the beat that ends at the checkpoint
     - bench runs of an empty block and of outputs of 0, 1 and 31 bytes modulo 32
   * - DR-14
     - Real 2:1 streams fill both ports exactly, so even an ideal engine with 128-entry queues reaches about 13 to 13.5 bytes per engine cycle against 16.
     - high
     - none that keeps the macros and port widths, the target stands, the workload mix follows these statistics and a miss stays listed with its figure
     - workload run (bytes_per_kcycle), throughput table of the reference model

Review of the specification
---------------------------

A later review of the specification worked the following cases.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - outcome
   * - 1
     - The divider starts whenever the resets release, so the neighbours cannot know the phase of clk_half and clk_qtr, and a port on a divided clock can be one engine period off its partner while static timing passes.
     - Fixed: clk_sync aligns the divider to the chip's divider and is constrained on clk_eng ("lzd_engine interface", section "Clocks and phase")
   * - 2
     - A marked beat waits on m_out with m_out_tready low when a parity error hits. The engine replays from the last accepted checkpoint while the consumer already holds the newer mark, so 1 KiB is delivered twice.
     - Fixed: the restart point is the last checkpoint whose beat was passed to the packer, and the packer delivers through that mark before the drop beat. The checkpoint model reproduces the case when the restart point is the last accepted checkpoint
   * - 3
     - A match at offset 65,535 at position 65,600, 200 literals, then a match at offset 204 reuse the word last read from a bank after its row was rewritten, and return stale history.
     - Fixed: the reuse word is invalid after any write to its row, at job start and at a parity error. The pipeline model reproduces the case when the word stays valid
   * - 4
     - Running domains sample an asynchronously asserted reset as a timed signal, so a state machine can split and a gate enable can glitch.
     - Fixed: two plain stages on the free-running root clock follow each synchronizer before any logic or gate enable, and their delay is counted in the minimum reset length
   * - 5
     - Refetch can read the output buffer before the consumer's last writes have reached it.
     - Fixed: the first refetch read follows the acceptance of the drop beat, and the consumer accepts a drop beat only when the bytes up to its last mark are readable (integration notes). The checkpoint model reproduces the case when either rule is dropped
   * - 6
     - No stage has headroom above 16 bytes per cycle, so bank conflicts and long sequences that need two tokens cost throughput that the 16-byte target cannot spare.
     - Still open and listed: with two sequences per copy cycle and the bank ports' busy rule the workload run gives 14,674 bytes per 1,000 engine cycles against 16,000 on its draw of seed 1 (mean 14,643 over thirty draws, specification, section "Speed grade 1160"), from 13,381 with one match per cycle on the same testbench (run records "Two sequences per copy cycle", "Bank busy for due words" and "Throughput by stage"). The cycle model puts the bound of these single-port banks inside the 8-cycle loop between 15,363 and 16,000. The tests are the workload run (bytes_per_kcycle) and the banks run

Review of the two-sequence copy cycle
-------------------------------------

The change to two sequences per copy cycle was reviewed against the requirements and the specification by working the following cases.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 1
     - Splitting a cycle on two rows of one bank into two parts costs a whole cycle each time. Cycles whose two matches both read the banks meet in one bank about half the time on the workload.
     - high
     - Fixed: the schedule defers the second match to the next cycle when the two windows could share a bank, so the cost is the room left before that match ("lzd_engine specification", section "History and parity")
     - workload run (bytes_per_kcycle); banks run, the four-sequence stretch repeated 64 times with its cycle count printed
   * - 2
     - A literal-free 16-byte match at offset 1 takes five cycles under the distance rule.
     - medium
     - Kept: replicating modulo the offset needs a divider per lane and match. The cost is stated in "Normal operation", and the workload run measures it
     - offsets run, 16-byte matches at offsets 1 to 15 at every output phase with the cycles of each offset printed
   * - 3
     - The copy engine's token slots and literal buffer are not named among the state that job_start clears and a replay discards, so a replay could copy tokens after the restart point first.
     - medium
     - Fixed in the text: both are emptied at job_start and at a replay, and the first token after a replay is the restart point's token with its stored offset
     - parity run, six jobs with one bad read just after and one just before a checkpoint while the token slots are full
   * - 4
     - The second part of a split cycle can be served a reuse word loaded by the first part.
     - medium
     - No longer applies: cycles are not split
     - banks run, a match on row r2, then r1, then r2 again in every bank, with and without forced writes before
   * - 5
     - A window of 18 to 20 bytes spans six words, not five.
     - low
     - Fixed: up to (COPY_BYTES + 6) / 4 words, rounded down
     - banks run, back-to-back bank-sourced matches of 18 to 24 bytes at every source alignment, at COPY_BYTES 16 only
   * - 6
     - The sum of both distances for a byte of the second match sourced in the first match can exceed 16 bits and select the wrong source.
     - low
     - Fixed in the text: such a byte is taken from the first match's source data at the lane of the sum modulo 32 and never classified again
     - banks run, a match at offset 65,535 followed in the same cycle by one at each offset 1 to 15, at every phase

Review of the bank port busy rule
---------------------------------

The rule that a bank port asserts busy only for a word that would reach its last cycle unwritten was reviewed the same way, against the requirements and the sections "History and parity" and "Bank ports". The cases below were found in the text, and none of them showed a fault in the rule itself.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 1
     - The bypass derivation counted a read in the cycle that schedules it, while the stage table has the macro read one cycle later, so the bound of 6 x COPY_BYTES + 3 bytes was called exact where 5 x COPY_BYTES + 3 is.
     - medium
     - Fixed: the derivation counts the read where it reaches the bank and gives 5 x COPY_BYTES + 3, and the 6 x COPY_BYTES + 3 of the pipeline model is explained by its reads in the schedule cycle. The depth of max(9 x COPY_BYTES + 4, 128) is unchanged. The pipeline model was not rerun at the new bound
     - offsets run, second matches 80 to 156 bytes behind a bank-sourced first match; the pipeline model's bound configuration, which fails with one byte less (run record "Model checking")
   * - 2
     - The texts disagreed on whether busy of one bank holds a cycle that reads only other banks, whether a held cycle with a two-row conflict still issues reads, and whether a reuse hit counts.
     - low
     - Fixed: a cycle is held only when it needs the busy bank, a reuse hit included, and a held cycle issues no read at all. The bank port asserts that no copy read meets a forced write-back
     - banks run, 16-byte matches that read one bank in every cycle for 48 to 128 matches, once with m_out stalled; the bank port's assertion on a buffered word that misses its last cycle
   * - 3
     - busy was said to depend on the read request of cycle t, which can be read as a loop through the issue stage.
     - low
     - Fixed: busy depends on the read requested in cycle t - 1 and its reuse compare, and on no signal of the issue stage
     - none: a change of the text only
   * - 4
     - The spacing of a bank's words above COPY_BYTES 16 rested on a row cut, not on the byte count that gives it in any case.
     - low
     - Fixed: the spacing is derived from the bytes that one cycle can carry. No testbench run was checked for a bank that takes words in consecutive cycles at COPY_BYTES 20
     - none at COPY_BYTES 20: the sign-off bench runs at 16 only

Review of the power grid
------------------------

The grid of release 1.1 was reviewed before its first layout by recomputing its drop budget (specification, section "Power grid") on a resistor network of the M8 lines and M9 straps, with the kit's resistances, the instance powers of the release 1.0 run and the assumed bump array. The cases worked were a queue macro at the west edge, a BUFx16f clock buffer in bank channel 2 and a copy engine flop in the south strip. The review confirmed the loads, the pin currents, the layer resistances, the M9 width and spacing, the V8 array and the channel and south strip figures (6.9 and 2.1 mV on VSS), and found the following.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - GR-1
     - The M8 lines stand 0.04 um apart and the facing line ends at the queue junction 0.10 um apart, while the design rule manual's M8.S.6 asks 0.12 um beside edges of 120 to 500 nm.
     - high
     - Fixed for the line ends, which now keep 0.12 um. The long lines keep the technology LEF's 0.04 um: the manual words M8.S.5 to M8.S.8 by edge length, which read literally asks 1 um between any two long M8 shapes, and the sign-off's DRC counts those rules among the ones that stock blocks break. Narrowing the lines to the literal reading would leave the queue macros at 20.6 mV on VSS by the review's network
     - the sign-off's drc check and the routing check's markers on the release run (run record "Power grid from the drop budget")
   * - GR-2
     - The budget was read as four V4 cuts under a 24 nm M5 pad, which holds one; with one cut the pin stack is 27.7 ohm and the bottom queue macro reaches 17.8 mV.
     - high
     - None needed: the stack built at a queue pin is the via VIA45_1_4 of the DEF, four V4 cuts under a 0.198 um M5 pad, with one V5 cut above it, as the budget counts. The budget line now names the pad width
     - the DEF after the grid step; the sign-off's ir check at the queue macros
   * - GR-3
     - The VDD drop at the queue macros was not in the budget, and it rests on which net the strap over their east edge carries, a default that the scripts did not state. With the other order VDD would reach 24.3 mV.
     - medium
     - Fixed: the M9 straps start with VSS explicitly in both grids, and the plan gives the order and a VDD line (about 14 mV)
     - the sign-off's ir check on VDD at the queue macros
   * - GR-4
     - A bank pin lies wholly under a line of its net for 38 of 217 VDD pins, not about a third, so each joined pin carries 0.23 mA, not 0.12 mA.
     - low
     - Fixed in the text, with the counts of the DEF (38 VDD and 43 VSS pins of a bank); a bank stays near 6 mV
     - the sign-off's ir check at the banks

Review of the first bad row
---------------------------

SCRUB_FIRST and the ECO that adds it were reviewed against the requirements, the interface and the plan before the ECO was finished, by working cases cycle by cycle on the frozen RTL and on a draft of the patch in simulation, with bad parity planted in the macro models, and by tracing the routed netlist of release 1.1. The cases worked without a fault were the crossing of the report from clk_eng to clk_half with the divider aligned (rows 5, 100, 1960 and 2047), clears on each edge from P + 101 to P + 105 around row 100, a clear with csr_wstrb zero, two banks bad at one row, later bad rows in the same and in later passes, a read on the capture edge, the normal end of a pass, the scrubber clock gate at the end of a pass and after a lone rst_half_n, each reset alone at its minimum length asserted at P + 101, P + 102 and P + 103, the frozen read mux at 0x030 and at bit 0 of VERSION, the register count, the row registers without reset and a parity error seen by a copy read. Resets in the first or last cycle of a transfer, the pass after a job and the interface rows that the change does not touch were not worked.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - ECO-1
     - The plan put a plain OR of the new read term at the D input of csr_rdata, where synthesis has folded the load enable and the reset. A SCRUB_FIRST read held by csr_rready, a read whose address moves to 0x030 while csr_rvalid is high, or a lone rst_half_n with csr_araddr at 0x02C then changes csr_rdata outside a read.
     - high
     - Fixed in the plan, which now states what the ECO stage builds: each new term is gated by csr_arready and the inverse of reset_half, and only the gated OR is called exact
     - equivalence of the ECO'd netlist with the patched RTL (the sign-off's equiv and rtl checks, and the project's own proof); the bench's reads of SCRUB_FIRST on the ECO'd netlist (the sign-off's gatesim)
   * - ECO-2
     - With clk_sync every 4,000 engine cycles and all three resets held across one pulse, the divider restarts at the release and the next pulse moves it in mid-pass. Results then arrive between clk_half edges, the report registers miss them, and SCRUB_FIRST reads 0 while SCRUB_ERRORS reads 2.
     - medium
     - The interface now requires every pulse after the first alignment to agree with the divider, and the release of all three resets to fall on a clk_qtr edge of the chip or to be followed by a realigning pulse before traffic, because a pulse that moves the divider in operation also shortens a clk_half period to one engine cycle, for which release 1.1 is not timed. The report path is not made to hold a result between edges. An assertion in the scrubber flags a result between clk_half edges in simulation
     - the scrubber's assertion in every bench run, including the phase run, which moves the bench's phase only between passes
   * - ECO-3
     - The interface gave no edge numbers for a report, a capture and a count, said the register block takes a row at the edge that loads the scrubber's report, and said no row is read after START, while rows read after the edge of the START write and the one after it are still checked (SCRUB_ERRORS reached 102 with rows 0 to 101 bad and START at P + 100).
     - medium
     - Fixed in the interface: the pass begins at edge P, row r is read after edge P + r, reported at P + r + 2, taken into SCRUB_FIRST at P + r + 3 and counted at P + r + 4, and the START row gives the rows read after S and S + 1
     - the bench's cases of START during a pass and of clears around a capture (testbench patch in eco/)
   * - ECO-4
     - The earlier row "SCRUB_ERRORS write, and the scrubber counts an error: the register reads 1 afterwards" named no edge. With a clear at P + r + 4, the edge at which the count is added, the row is dropped and the register reads 0.
     - low
     - Fixed: the row now names the edge P + r + 3, at which both registers keep the row
     - the bench's clear cases around a capture and the locked testbench's SCRUB_ERRORS collision sweep
   * - ECO-5
     - Following an input only through buffers ends at a register's QN net, with the wrong polarity and far from the new cell, because every copy of reset_half in the register block passes inverters (four inverters and a buffer before the csr_rdata[0] gate).
     - low
     - Fixed: the ECO stage follows buffers and inverters, counts the inversions and taps the nearest copy of either polarity through one new buffer or inverter
     - the ECO stage's record of the cells it added; equivalence of the ECO'd netlist
   * - ECO-6
     - The scan shift check shifts each chain by the length in the stitching step's record, which the 50 new flops make short on every chain that takes one.
     - low
     - Fixed: the ECO stage traces the chains after joining the flops and writes the position of every flop, which the own checks of the ECO'd layout use
     - the project's scan shift check on the ECO'd layout

The ERR_INJECT fix of release 1.4 was reviewed before its ECO stage was run for the release, apart from the fix's design and from the requirements, the interface chapter's ERR_INJECT rows and section "Error injection", and the RTL patch alone. The review built its own directed bench on the patched RTL, placed each write, read and reset pin on a chosen clk_eng edge around a use by a scrubber write, a copy write-back and a refetch row, checked every marked word in the bank models and every ARM read against the chapter, and ran every case also in the scan capture setting and on the design before the fix, where it showed the original fault. The cases worked without a fault were writes of every kind (ARM 0, ARM 1 to the same and to another bank, csr_wstrb byte 0 or byte 1 alone) from seven edges before to six after a copy use, from the use to six edges after a scrubber use and from four before to ten after a refetch-row use, about 250 ARM reads around writes and uses, rst_eng_n alone at 11 places around a use and while idle, rst_qtr_n alone at 11 places, rst_half_n alone while idle, an injection never used, a second arm before the first use, two injections with a pass between, back-to-back writes, and a use on the last row of a pass with the copy clock stopping after it. Not run: scan_en at 1, and a rst_half_n chain fed by copy write-backs, as the job aborts under that reset.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - ECO2-1
     - BANK 3 armed and used by the scrubber at edge W, and a lone rst_half_n of 16 or 48 engine cycles whose first register-block edge falls at W or W + 2: after the reset ERR_INJECT reads 0, but 6 or 14 words are marked (bank 3 row 198, then bank 0 rows 200 to 224). In reset the register block holds inject_request at inject_done, so the use reported at W + 2 makes them differ until the next clk_half edge, which arms the reset BANK 0 again, and each use repeats it. Releases 1.1 to 1.3 do the same.
     - high
     - Fixed in the patch: inject_toggle follows inject_done under the register block's reset as under the engine's (two more gates in the ECO stage), and the chapter says that no word is marked for a use reported from the reset's first clk_half edge on
     - the csr run's review cases (rst_half_n at the report of a scrubber use)
   * - ECO2-2
     - A second injection armed by a write at E on the edge of a use at W = E marks bank 6 row 2 (written at E + 4), where the chapter gave the word written at E + 2. After a use the copy engine blocks every bank's injection on the three following edges.
     - medium
     - Fixed in the chapter: no word is marked on the three edges after a use, so a second injection armed around a use marks the first word of its bank written on E + 2 or W + 4, whichever is later. The count of marked words was already right
     - the csr run's review cases (a second arm on the edge of a use)
   * - ECO2-3
     - The chapter said an armed injection that no job uses stays armed across jobs, and in the next sentence that the pass after a job uses it: a 5-byte job that writes only banks 0 and 1 leaves BANK 7 armed until its pass uses it at row 0.
     - low
     - Fixed in the chapter: an injection stays armed until a word of its bank is written, with no limit while idle, and the pass after every job uses it at the latest
     - the csr run's review cases (an injection armed while idle and through a job)
   * - ECO2-4
     - The scrubber paragraph counts clk_half edges (P + r) and the injection section clk_eng edges (E + 1, W + 2) without saying so; bank 4's copy writes fall on odd clk_eng edges.
     - low
     - Fixed in the chapter: the injection section says that it counts clk_eng edges
     - the csr run's review cases (a use on an odd clk_eng edge)

Review of the speed grade 1160
------------------------------

The plan of the speed grade lzd_engine_1160 was reviewed before its first layout against the requirements and the plan alone, by working its budgets at 862, 1,724 and 3,448 ps and its limits. Every finding was accepted, and the specification's section "Speed grade 1160" carries its fix. Checked without a fault were the static drop at 1.16 GHz (about 2.03 to 2.08% on VSS), the idle share, the bank read into its channel register, the literal-count path (about -55 ps at 862 ps, -3 ps with no branch skew) and the 0.36% margin of the rate goal.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - SG-1
     - The requirements run clk_qtr at the memory fabric's 265 MHz, and no divider of 1.16 GHz gives it: with the fabric at 3,772 ps the refetch edges slip 324 ps a cycle and the 1,510 ps budget has no reference. Stream and register partners left at 530 MHz fail the same way.
     - high
     - The grade serves a chip whose spine runs at 1.16 GHz and whose partners run on the block's divided clocks (580 and 290 MHz). The integration notes say so, and a top that keeps its fabric at 265 MHz puts an asynchronous bridge on the refetch port outside the block
     - integration notes, section "Speed grade 1160"; the view read-back of both modes at the grade's periods
   * - SG-2
     - The port rows gave the period less the outside delay only. For m_out, 1,724 - 1,040 - 30 ps leaves 654 ps, but the launch clock reaches the packer about 1.05 x 350 ps late, so a 400 ps output path that met the row fails by about 134 ps.
     - medium
     - Every port row subtracts uncertainty and the launch clock's insertion or adds the capture clock's (outputs 287 to 1,541 ps, inputs 987 to 2,241 ps), and the packer's branch gets an insertion budget of its own
     - the timing run of the 1.06 GHz layout at the grade's periods (run record "Speed grade timing of the second ECO's layout"); the port items of the grade's sign-off
   * - SG-3
     - The clk_eng row derated only the data path, and the crossing row gave the bare period. With 5% on about 620 ps of unshared clock path a same-clock path has about 763 ps and a crossing with 80 ps of skew about 687 ps, so a 760 ps clk_half to clk_eng path met both rows and fails by about 77 ps.
     - medium
     - The rows give 763 and 687 ps with their derivation
     - the timing run at the grade's periods; the setup items of the grade's sign-off for each clock pair
   * - SG-4
     - A die kept from the 1.06 GHz part cannot also start at 53% once synthesis at 862 ps grows the cell area: 10% more cell area gives about 54.3%, which a check held to 53% rejects.
     - low
     - The grade's outline target is lzd_engine's die, and its starting utilization is reported as measured
     - the project's utilization check on the grade's placed design

The section was reviewed again, after its first draft and the timing run of the 1.06 GHz layout at the grade's periods, against the requirements, the section, the grade's constraints and limits and that run alone, by working cases at the grade's budgets and at mode changes. Checked without a fault were the sums of the budget rows, the generated clocks' edges at 1,724 and 3,448 ps, the agreement of constraints and limits on uncertainty, derates, periods and port delays, the rate goal (17,022 MB/s), the die area, the new exception (each scan_in reaches only its chain head's SI pin, every SE pin takes scan_en through buffers, and the exception removes exactly the 16 setup endpoints of the heads), the crossings at one engine period, the reset bound of 862 ps and hold at both corners. The review's own timing session on the routed layout was stopped on the loaded machine before it reported, so its port figures rest on the run's reports and on the constraints.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - SG-5
     - The port rows added the capture insertion to inputs and took the launch insertion from outputs, but a port delay counts from a reference register's clock pin. scan_in[14] launches at its reference's 347.5 ps (late) and is captured at 289.9 ps (early), so an input loses 57.6 ps: s_in has about 764 ps derated, not 1,177, and a 1,000 ps s_in path that met the row fails by 286 ps. Outputs err the other way, and SG-2's 400 ps m_out path meets by about 200 ps.
     - high
     - Fixed in the specification: every port row is the period less the outside delay, uncertainty and the OCV between the reference and the port's register (about 33 ps at the mean), about 590 to 1,786 ps. SG-2's failing case is withdrawn with its insertion terms
     - the setup items of the grade's sign-off at every corner (run record "Speed grade 1160 layout")
   * - SG-6
     - clk_sync, a functional input at the catch-all budget, misses setup into sync_sample by 49.6 ps on the 1.06 GHz layout at 862 ps, and the section named no change for it.
     - high
     - Not closed. The grade's layout meets its setup (+21.7 ps) and misses hold at FF by 16.0 ps in the sign-off's timing; the path has no window for cells, and neither repair at high effort nor a buffer placed 60 um away to add wire delay mended it. Listed as open with its figure
     - the hold items of the grade's sign-off, on the open list
   * - SG-7
     - The section's list of worst paths left out the reset_eng crossings into inject_request (-63.8 ps, 21 levels) and csr_rdata (-44.6 ps), the refetch write across clk_qtr and clk_eng into reuse_valid (-43.0 ps) and the bank write data pins.
     - medium
     - Fixed in the specification: the classes are listed with their figures. Synthesis at 862 ps and repair close every one of them in the grade's layout
     - the setup items of the grade's sign-off
   * - SG-8
     - Mode shift was not timed at the grade's periods: the own timing script's shift sessions end with 10,276 register clock pins without a rising arrival, since the kit's clock gates pass no rising edge with SE at 1 in the timer, and the cited run record did not exist yet.
     - medium
     - Fixed: the run record says that its script leaves mode shift out and why, and the grade's sign-off times mode shift at every corner
     - the shift items of the grade's sign-off
   * - SG-9
     - The grade's period and exception came only from the environment, and the view constraints copied the conditionals: a top reading the grade's view without the variables times clk_eng at 943 ps and the literal-count path at about +26 ps instead of -54.7 ps. A value of 0 still applied the exception.
     - high
     - Fixed: the view constraints carry the period and the exception as values, the read-back reads them with the grade's variables unset, and the exception takes the variable's value. A period file that a session reads sets the variable for the rest of that session, so one session reads one grade only, as the sign-off and the flow do
     - make grade-views-readback
   * - SG-10
     - The integration notes had no section for the grade, still gave 530 and 265 MHz partners, and the interface chapter's clock table gave 943 ps only.
     - medium
     - Fixed: integration notes, section "Speed grade 1160", and the clock table of the interface chapter gives both grades
     - a reading of the notes; the grade's view read-back
   * - SG-11
     - Nothing specified the return from mode shift to func: the phase counter holds shifted data, so the first clk_sync can give two clk_half edges 862 ps apart; the root mux passes a stray edge if scan_mode falls with clk_eng high; a reset released just before scan_mode falls reaches the logic for one or two edges only. This holds for both grades.
     - medium
     - Fixed in the interface chapter and the integration notes: scan_mode changes only with both clocks stopped low, and all three resets are then asserted together for at least 16 clk_eng edges with clk_sync running, as at power-on. No testbench case was added, since the bench is locked in this release
     - not covered by a test; listed as a known weakness
   * - SG-12
     - The clk_eng row left out the tree's skew and said nothing of clock-to-output and setup: a 763 ps path on the literal-count pair misses by 23.8 ps.
     - low
     - Fixed in the specification: the row takes off the 40 ps skew bound (about 725 ps) and every figure covers clock-to-output, logic and setup
     - the setup items of the grade's sign-off
   * - SG-13
     - No row covered the branch gates' enables, clocked about 93 ps from the root while their registers launch at about 347 ps: a 600 ps enable path meets the crossing row and fails by about 72 ps.
     - low
     - Fixed in the specification: a row of about 531 ps
     - the gating items of the grade's sign-off
   * - SG-14
     - The scan_in window read 130 ps where the run leaves 92.5 ps, the grade was said to keep lzd_engine's chains while their ends move, and the heading of the section after the grade's had been lost.
     - low
     - Fixed in the specification
     - a reading of the specification
