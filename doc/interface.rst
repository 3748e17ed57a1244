lzd_engine interface
====================

lzd_engine decompresses one LZ4 block per job. Compressed bytes arrive on s_in, decompressed bytes leave on m_out, software controls the engine over the csr AXI4-Lite port, and the m_rf AXI4 read port reloads the history window from the job's output buffer after a parity error. This chapter states what is seen at every port and register. It is the reference for the testbench.

Clocks and phase
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period, lzd_engine
     - period, lzd_engine_1160
     - made from
     - ports timed on it
   * - clk_eng
     - 943 ps
     - 862 ps
     - input port
     - clk_sync
   * - clk_half
     - 1,886 ps
     - 1,724 ps
     - clk_eng, every second rising edge
     - s_in, csr, m_out
   * - clk_qtr
     - 3,772 ps
     - 3,448 ps
     - clk_eng, every fourth rising edge
     - m_rf
   * - scan_clk
     - 10 ns
     - 10 ns
     - input port
     - every port in mode shift

The speed grade lzd_engine_1160 has the same function at the shorter periods, and everything in this chapter holds for both grades, with the neighbours' clocks at 580 and 290 MHz for the speed grade. In release 1.5 the speed grade had the function of release 1.4 (VERSION 0x4C5A0102).

clk_half and clk_qtr are made inside the block. Their rising edges coincide with rising edges of clk_eng. The neighbouring blocks run on the chip's own 530 MHz and 265 MHz clocks, so the block aligns its divider to them through clk_sync. clk_sync is high for exactly one clk_eng cycle, the cycle that ends at a rising edge common to the chip's 265 MHz and 530 MHz clocks, and is repeated every four clk_eng cycles or less often. Counting from the clk_eng edge that samples clk_sync high, the second edge after it is a clk_half edge and the fourth is a clk_qtr edge, so both divided clocks line up with the chip's. A misaligned divider is corrected by the first clk_sync pulse, which can shorten one clk_half period to one clk_eng cycle and one clk_qtr period to three, so the first pulse must come before any reset is released. While clk_sync stays low the divider runs on from its last alignment. Once the divider is aligned, every pulse must agree with it, because a pulse that moves it during operation shortens a clk_half period to one clk_eng cycle, for which no path of the block is timed. The release of all three resets together restarts the divider (see below), so that release must fall in the clk_eng cycle that ends at a clk_qtr edge of the chip, or a clk_sync pulse must realign the divider before any traffic. While all three resets are asserted together, every branch clock passes every clk_eng edge, so each divided domain sees its reset, and the first clk_eng edge after a release is a clk_qtr edge.

Every transfer on s_in, csr and m_out happens on a clk_half edge, and every transfer on m_rf on a clk_qtr edge. A partner sees the block's outputs change only just after those edges, and the block samples inputs only at those edges.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - rst_eng_n
     - copy engine, bank ports, scrubber, queue read side
     - 4 clk_qtr cycles
   * - rst_half_n
     - parser, queue write side, packer, registers
     - 4 clk_qtr cycles
   * - rst_qtr_n
     - refetch unit
     - 4 clk_qtr cycles

Each reset is active low and may be asserted and released at any time, with no relation to the clocks. Its assertion reaches the logic after at most 4 clk_eng cycles (two synchronizer stages and two retiming stages on clk_eng). Its release reaches the logic at the fourth clk_eng edge after the pin rises, when the pin meets the synchronizer's setup and hold times. A release of all three resets in the clk_eng cycle that ends at a clk_qtr edge of the chip therefore leaves the divider aligned with no clk_sync pulse. The resets of the clk_half and clk_qtr domains then change only on an edge of their own clock, one more clk_half or clk_qtr period at most, so the readies and valids that they gate change only just after those edges. While a domain is in reset, none of its ports accepts or offers a transfer: s_in_tready, csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid, m_out_tvalid and m_rf_arvalid, m_rf_rready are low, and csr_irq is low. An output valid that was high is withdrawn only while the reset of its own interface is asserted.

A reset of one domain alone aborts a running job in all three domains. The domains that are not in reset finish the transfer that is in progress on their own ports (a presented m_out beat stays until it is accepted, an issued m_rf burst is drained), return to idle and report error code RESET_ABORT in STATUS. A reset that is still asserted when the aborted job has ended holds its own domain until its release. After a lone reset of any domain, a job started after the release runs as it would without that reset. This holds also while the refetch port still drains a burst of the aborted job, which is possible after a lone rst_half_n, because the register block can take a START while the refetch unit drains. A reload that the new job needs is issued after that drain has ended. The drain sets neither BUSY nor REPLAYING of the new job, and the new job's end does not wait for it. The register settings survive unless rst_half_n was asserted, except ERR_INJECT.ARM, which rst_eng_n clears. After rst_half_n every register holds its reset value and STATUS reports idle with no error.

The minimum length of 4 clk_qtr cycles (16 clk_eng cycles) covers the 4-cycle delay to the logic and the alignment to the domain's edges, one full clk_qtr cycle in which every clk_qtr register sees the reset, and the clock gates, which are held open while any reset is asserted and for 4 clk_qtr cycles after the last one is released. A reset that is shorter than its minimum length has no defined effect. A valid that is presented while its domain is in reset is served as if it were presented just before the first clk_half (or clk_qtr) edge at which the domain is out of reset, and a csr access then takes its three edges from there.

A job counts a lone rst_eng_n as asserted during the job if the engine domain is still in reset in the clk_eng cycle that ends at the first clk_half edge after the one that takes the CTRL.START write. A START taken on clk_half edge S after a lone rst_eng_n therefore runs normally if the release reaches the logic on clk_eng edge S + 1 or earlier, and is aborted with RESET_ABORT if the release reaches it later. In mode func, a START taken on the third clk_eng edge after the pin rises, or on any later edge, runs normally.

In releases with VERSION 0x4C5A0100 to 0x4C5A0102 (releases 1.1 to 1.5), a job started while the refetch port drains a burst of a job aborted by a lone rst_half_n hangs if its own drop beat is accepted during the drain, and that job reads REPLAYING and BUSY while the drain runs.

Mode pins
---------

scan_mode and scan_en are held at 0 in mode func, and scan_clk then has no effect, whether it runs or stands at either level. In mode shift both are 1, scan_clk clocks every register except the reset synchronizers, and the 16 chains run from scan_in[i] to scan_out[i]. The chains invert, because the scan flops have only an inverted output. In mode func scan_out is driven by the chains' last flops and has no meaning.

A change of scan_mode is made only while clk_eng and scan_clk both stand low, because the root mux passes a rising edge when its selected input is high at the change. After mode shift every scan flop, the phase counter and the unit enables among them, holds shifted data, and the synchronizers may still hold a released reset. Before any traffic in mode func, all three resets are therefore asserted together for at least 16 clk_eng edges, with clk_sync running, as at power-on. Without that reset the first clk_sync pulse can give two clk_half edges one clk_eng cycle apart.

With scan_mode at 1 and scan_en at 0, as in a scan capture cycle, scan_clk takes the place of clk_eng at the root, the reset pins pass the synchronizers through their bypass and the gates follow their enables. Every port then behaves as in mode func, with scan_clk in place of clk_eng, and clk_eng has no effect, whether it runs or stands at either level. Neither mode's constraints time this setting, which is used at the 10 ns of scan_clk.

The bypass leaves only the two retiming stages, so in this setting a reset release reaches the logic at the second scan_clk edge after the pin rises, when the pin meets the setup and hold times of the first retiming stage. After a lone rst_eng_n, a CTRL.START taken on any clk_half edge after the pin rises therefore runs normally, and one taken on an earlier edge is aborted with RESET_ABORT (section "Resets").

Registers
---------

The csr port is AXI4-Lite with 32-bit data and 12-bit byte addresses. Every register is 32 bits wide at a 4-byte aligned address, and csr_wstrb enables bytes. A read of an unlisted address returns zero with OKAY, and a write there is ignored with OKAY. csr_bresp and csr_rresp are always OKAY. The port accepts one write and one read at a time. A write is accepted when both its address and data are presented, csr_awready and csr_wready rise together for one cycle, and csr_bvalid follows on the next edge. A read is answered by csr_rvalid on the edge after csr_arready. Reads have no side effects. Address bits 1:0 are ignored. An access takes at least three clk_half edges from its valid to its response, also the first one after a reset. A read on the edge of a write to the same register returns the old value. Bits that no field names read as 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - write
     - 0
     - bit 0 START, bit 1 SCRUB; writing 1 starts the action, the bits read as 0
   * - 0x004
     - STATUS
     - read, write 1 to clear bits 1 and 2
     - 0
     - bit 0 BUSY (a job runs), bit 1 DONE (sticky), bit 2 ERROR (sticky), bits 7:4 CODE (last job's error code), bit 8 SCRUBBING (a scrubber pass runs), bit 9 REPLAYING (a replay of the running job waits for its window reload, or that reload runs); CODE is written at the end of each job and kept by START
   * - 0x008
     - IRQ_ENABLE
     - read and write
     - 0
     - bit 0 DONE, bit 1 ERROR, bit 2 SCRUB_DONE
   * - 0x00C
     - IRQ_STATUS
     - read, write 1 to clear
     - 0
     - bit 0 DONE, bit 1 ERROR, bit 2 SCRUB_DONE (a pass ran to its end)
   * - 0x010
     - OUT_BASE_LO
     - read and write
     - 0
     - bits 31:5 of the output buffer address; bits 4:0 read as 0
   * - 0x014
     - OUT_BASE_HI
     - read and write
     - 0
     - bits 63:32 of the output buffer address
   * - 0x018
     - OUT_BYTES
     - read
     - 0
     - bytes delivered on m_out by the running or last job, counting each accepted beat's kept bytes; after a replay it counts the bytes after the checkpoint again
   * - 0x01C
     - IN_BYTES
     - read
     - 0
     - compressed bytes accepted on s_in by the running or last job
   * - 0x020
     - REPLAYS
     - read
     - 0
     - parity errors that started a replay in the running or last job, including one that the job's error end overtook before its drop beat
   * - 0x024
     - SCRUB_ERRORS
     - read, write any value to clear
     - 0
     - words with bad parity found by the scrubber since the last clear, saturating at 2^32 - 1
   * - 0x028
     - ERR_INJECT
     - read and write
     - 0
     - bits 2:0 BANK, bits 5:4 BYTE, bit 8 ARM; while ARM is set, the next word written to bank BANK by any source gets the parity bit of byte BYTE inverted, and ARM then clears (section "Error injection")
   * - 0x02C
     - VERSION
     - read
     - 0x4C5A0103
     - constant; the low byte is the revision: 0x00 in release 1.1, 0x01 from the register SCRUB_FIRST on (release 1.2), 0x02 from the ordered ERR_INJECT write on (release 1.4), 0x03 from the reset drain fix on (release 1.6)
   * - 0x030
     - SCRUB_FIRST
     - read
     - 0
     - bits 10:0 ROW, bits 23:16 BANKS, bit 31 VALID, other bits 0; the first row at which the scrubber found a word with bad parity since SCRUB_ERRORS was last cleared, with a BANKS bit set for each bank whose word at that row had bad parity; cleared with SCRUB_ERRORS

csr_irq is high while any bit of IRQ_STATUS & IRQ_ENABLE is set.

The history window is held in eight banks of 2,048 words, and each word holds four bytes of the output. Byte p of a job's output is byte p mod 4 of the word at row (p / 32) mod 2,048 of bank (p / 4) mod 8. Every output byte is written to its word. A word inside which the output of a job ends is written before STATUS.BUSY falls, with undefined bytes after the last one and with parity that matches them.

A scrubber pass begins at a clk_half edge P, which is the second edge after the one that takes the CTRL.SCRUB write, or the edge after the one at which STATUS.BUSY falls at the end of a job. Row r of all eight banks is read in the clk_eng cycle that starts at edge P + r. The scrubber registers the row's result at edge P + r + 2, SCRUB_FIRST takes the row at P + r + 3 if a word was bad and VALID is clear, and SCRUB_ERRORS adds the row's bad words at P + r + 4. The pass ends at edge P + 2,050, where SCRUBBING falls and SCRUB_DONE is set. A clear acts on both registers alike: a row that SCRUB_FIRST takes on the edge of the clear or later stays in SCRUB_FIRST and is counted in SCRUB_ERRORS, and a row taken before that edge is dropped from both. From edge P + 2,051 on, one edge after the pass ends, VALID is therefore set exactly when SCRUB_ERRORS is not zero. Only the scrubber's reads set SCRUB_FIRST. A bad word that a copy read finds during a job touches neither register. SCRUB_FIRST and SCRUB_ERRORS are registers of the clk_half domain, so rst_half_n clears them and rst_eng_n and rst_qtr_n leave them as they are.

Error injection
---------------

An injection is armed by a write of ERR_INJECT with ARM set and used by the first word written to bank BANK after that, by a copy write-back, a refetch row or a scrubber write alike. The used word gets the parity bit of byte BYTE inverted, and exactly one word is marked for each injection that is used. A copy read checks all four bytes of the word, so a read of any byte of a marked word causes a replay, or ends the job with PARITY if it is the fourth parity error between two checkpoints. Edges in this section are clk_eng edges. A word is written on the edge at which its bank macro takes it. For a use of a word written on edge W, the copy engine reports the use at edge W + 2, and from then on ARM is 0. No word is marked on the three edges after a use, so the next marked word, of any bank, is written on W + 4 or later. A read returns ARM as it is in the clk_eng cycle that ends at the edge at which csr_rvalid rises, so a read whose csr_rvalid rises at edge W + 3 or later returns 0, and an earlier one returns 1.

A write of ERR_INJECT takes effect at the clk_half edge E at which csr_bvalid rises for it. The bank ports act on the written value from edge E + 2 on. A word written on edge E + 1 or earlier takes the injection as it was armed before the write, and a word written on edge E + 2 or later takes the written value, but for the three edges after a use. Whatever a use before E + 2 does, the written value stands from E on:

.. list-table::
   :header-rows: 1

   * - write at E
     - outcome
   * - ARM 1 while ARM is 0
     - one injection is armed
   * - ARM 1 while an armed injection marks no word up to E + 1
     - one injection stays armed; both writes together mark one word
   * - ARM 1 while the armed injection marks a word on an edge up to E + 1, whether or not ARM still reads 1
     - that word (edge W) is marked for the first injection, and a second injection is armed, which marks the first word of its bank written on E + 2 or W + 4, whichever is later
   * - ARM 0 while the armed injection marks a word on an edge up to E + 1
     - that word stays marked, ARM reads 0 from E on, and no later word is marked
   * - ARM 0 while an armed injection marks no word up to E + 1
     - no word is marked
   * - BANK or BYTE changed while ARM is set
     - a word written on E + 2 or later is marked at the new bank and byte; a word written up to E + 1 at the old ones

An armed injection stays armed until a word of its bank is written, with no limit while the engine is idle. A job, a refetch or a scrubber pass can write that word, and the scrubber pass that follows every job and every CTRL.SCRUB writes every word, so an injection armed before a job is used by the end of that job's pass at the latest, at the row that the pass writes next. rst_eng_n clears ARM, because it drops the record of a use in progress: ARM reads 0 while the engine domain is in reset, a write during that reset sets BANK and BYTE and leaves ARM at 0, and a word marked before the reset stays marked. rst_half_n gives ERR_INJECT its reset value: ARM reads 0 while the register block is in reset, and no word is marked for a use reported from the first clk_half edge of that reset on. rst_qtr_n leaves ERR_INJECT as it is.

Releases 1.1 to 1.3 (VERSION 0x4C5A0100 and 0x4C5A0101) do not order a write against a use in this way: a write that lands while the copy engine reports a use can arm the injection again, so that one armed injection marks two words, and a lone rst_half_n that begins while a use is reported arms the reset BANK, bank 0, for a cycle on every use, so that words of bank 0 are marked while the reset lasts. In those releases rst_eng_n also leaves ARM as it is.

Requests that meet on one register are resolved as follows.

.. list-table::
   :header-rows: 1

   * - requests on one edge
     - outcome
   * - STATUS write of 1 to DONE or ERROR, and the hardware sets the same bit
     - the bit stays set; the event is not lost
   * - IRQ_STATUS write of 1, and the hardware sets the same bit
     - the bit stays set
   * - SCRUB_ERRORS write, and a bad row that SCRUB_FIRST takes on the same edge (P + r + 3)
     - the row stands: SCRUB_FIRST holds it with VALID set, and SCRUB_ERRORS counts its bad words at the next edge (it reads 1 for one bad word)
   * - ERR_INJECT write, and the hardware uses the armed injection and clears ARM
     - the written value stands, so a write that sets ARM arms a new injection (section "Error injection" gives the edges)
   * - CTRL.START while a job runs, up to the edge at which BUSY falls
     - ignored
   * - CTRL.START on the edge at which a pass ends
     - the job starts, and SCRUB_DONE is not set
   * - CTRL.SCRUB while a job or a pass runs
     - ignored
   * - CTRL.SCRUB on the edge at which a pass ends and sets SCRUB_DONE
     - ignored, as the pass still runs on that edge; a CTRL.SCRUB taken on a later edge starts a new pass
   * - CTRL.START and CTRL.SCRUB in one write, while idle
     - the job starts and SCRUB is ignored
   * - SCRUB_ERRORS write with csr_wstrb zero
     - ignored; the register clears only on a write with a strobe set, and so does SCRUB_FIRST
   * - bad words at one row in several banks
     - one capture, with a BANKS bit set for each of those banks
   * - a bad row while VALID is set
     - SCRUB_FIRST keeps the first row and its banks, in later passes too, and SCRUB_ERRORS counts the new words
   * - SCRUB_FIRST read, and the scrubber's capture on the edge at which csr_arready is high
     - the read returns the value before the capture
   * - CTRL.START while a scrubber pass runs
     - the job starts and SCRUB_DONE is not set. SCRUBBING falls at once, and the pass stops at the second edge after the one that takes the START write (S); the rows read after edges S and S + 1 are still checked, taken into SCRUB_FIRST by S + 4 and counted by S + 5, and no later row is read
   * - rst_eng_n alone during a scrubber pass
     - the pass ends; a row not yet reported to the register block is neither captured nor counted, and SCRUB_FIRST and SCRUB_ERRORS keep their values
   * - rst_half_n alone during a scrubber pass
     - SCRUB_FIRST and SCRUB_ERRORS clear; the scrubber goes on to the end of its pass, and the rows reported after the register block leaves reset are captured and counted
   * - CTRL.SCRUB taken on edge X after rst_half_n alone has left a pass running, which ends at edge D (P + 2,050 of that pass)
     - SCRUBBING is set from X on. If X is D - 3 or earlier, the request is served by that pass. SCRUBBING falls and SCRUB_DONE is set at D, and no other pass begins. If X is D - 2 or D - 1, that pass has ended by X + 2, where a new pass begins and serves the request. No SCRUB_DONE is set until the new pass ends at X + 2,052, where SCRUBBING falls and SCRUB_DONE is set. If X is D or later, the request is taken as while idle. The pass left by the reset sets SCRUB_DONE only if it serves a request.
   * - rst_qtr_n alone during a scrubber pass
     - no effect on the pass, SCRUB_FIRST or SCRUB_ERRORS
   * - several errors on one edge
     - one code is kept, in this order: RESET_ABORT, FORMAT or OFFSET, PARITY, REFETCH; the first error of a job stands
   * - OUT_BASE write while a job runs
     - the running job keeps the address that it latched at START; the new value serves the next job

Error codes
-----------

.. list-table::
   :header-rows: 1

   * - CODE
     - name
     - cause
   * - 0
     - NONE
     - the job ended normally
   * - 1
     - FORMAT
     - a match offset of zero, or a sequence that the block ends inside (s_in_tlast before the sequence's last byte)
   * - 2
     - OFFSET
     - a match offset larger than the number of bytes output before the match
   * - 3
     - PARITY
     - a fourth parity error between two checkpoints
   * - 4
     - REFETCH
     - an error response (SLVERR or DECERR) on m_rf
   * - 5
     - RESET_ABORT
     - a reset of one domain alone during the job

Compressed input
----------------

s_in carries one LZ4 block per job, as defined in the LZ4 Block Format Description, section "Compressed block format". Bytes are little-endian within a beat: byte k of the beat is s_in_tdata[8k+7:8k], and a beat holds the bytes whose s_in_tkeep bits are set. Kept bytes must be contiguous from byte 0. Only the last beat of a block may be partial, and it may hold no byte (s_in_tkeep zero). s_in_tlast marks the last beat of the block. A block with no sequence (one beat with s_in_tkeep zero and s_in_tlast set) is a valid empty block. The engine accepts s_in beats only while a job runs, and s_in_tready is low before START. The block's end conditions of the format (the last five bytes are literals, the last match starts at least 12 bytes before the end) are not checked. A match longer than the output buffer, or any length, is accepted; lengths are not limited.

After an error the parser goes on accepting and discarding beats until s_in_tlast, so the source is never left holding a partial block, and the job ends only after that beat.

Decompressed output
-------------------

m_out carries the decompressed bytes in order, 32 bytes to a beat. Byte k of the beat is m_out_tdata[8k+7:8k]. Every beat starts at an output position that is a multiple of 32, and every beat but the last of a job is full (m_out_tkeep all ones). The last beat of a normal job has m_out_tlast set and holds the remaining 1 to 32 bytes from byte 0. A job with no output ends with an end beat: m_out_tlast set, m_out_tkeep zero and m_out_tuser zero. A full beat that could be the job's last is held until the next token shows whether more output follows, so while the input pauses, the output can stop up to 32 bytes short of the bytes decoded.

m_out_tuser[0] marks a checkpoint: it is set on the beat that ends at the checkpoint position. A checkpoint position is a multiple of 32. One is taken at the first multiple of 32 at or after 1,024 bytes past the previous one (or the job start), or sooner, at the first multiple of 32 after the copy engine has read 96 entries of the match queue or of the literal queue since the previous one. A beat with m_out_tlast never carries a checkpoint mark.

m_out_tuser[1] marks a drop beat, which has m_out_tkeep zero and carries no data. It tells the consumer to discard every byte after its last checkpoint mark (or all bytes of the job, if no mark has been seen). After a drop beat the stream goes on from that checkpoint. A drop beat with m_out_tlast set ends a job in error: the consumer discards every byte after its last checkpoint mark, and STATUS gives the error code.

The consumer must make every byte up to and including the last checkpoint mark readable through the refetch port before it accepts a drop beat (before m_out_tready is high while the drop beat is presented). The engine issues no refetch read before the drop beat is accepted, and before the drop beat it delivers every beat up to its last checkpoint mark.

Refetch port
------------

m_rf reads the output buffer after a parity error. With R the checkpoint that replay starts from, it reads the bytes from max(0, R - 65,536) up to R, from address OUT_BASE plus that byte offset, in incrementing bursts of 32-byte beats (m_rf_arsize 5, m_rf_arburst INCR) that do not cross a 4 KiB boundary and have at most 128 beats (m_rf_arlen at most 127). m_rf_arid is always 0, and the port expects data in order. Up to two bursts are outstanding. m_rf_rresp other than OKAY on any beat ends the job with REFETCH, after every beat of every issued burst has arrived, and m_rf_rready stays high until then. No burst is issued after a beat with an error response. An address that is already presented then stays until it is taken, as m_rf_arvalid is never withdrawn before m_rf_arready except under rst_qtr_n, and its burst is drained with the others.

A job that is aborted while its window reload runs, by a lone rst_eng_n or rst_half_n or by an error that the parser finds, issues no further burst and drains the bursts already issued. The parser finds an error only when it decodes the faulty sequence, which waits while the queues are full, so the reload can still run to its end before the error is found. The beats of the drain are discarded. No bank word is written for them, so the banks keep the words that they held and an armed injection stays armed. After such a reset, every beat accepted on a clk_qtr edge 4 clk_qtr cycles or more after the pin falls, up to the end of the drain, belongs to the drain. Rows written before the abort stay written.

Normal operation of a job
-------------------------

1. Software writes OUT_BASE and sets CTRL.START. STATUS.BUSY rises, DONE and ERROR stay as they were, and OUT_BYTES, IN_BYTES and REPLAYS clear.
2. The engine accepts the block on s_in until s_in_tlast and delivers the output on m_out.
3. STATUS.BUSY falls, DONE (or ERROR with CODE) and IRQ_STATUS are set, and SCRUBBING rises for the pass that follows, all on the second clk_half edge after the beat with m_out_tlast is accepted, once the beat with s_in_tlast has been taken and no refetch burst of the job is owed.
4. The scrubber then runs one pass over the history window (2,050 clk_half cycles, from edge P to P + 2,050), during which STATUS.SCRUBBING is set. A new START ends the pass at once.

Between jobs only the divider, the register block and the clock gates' enables are clocked.
