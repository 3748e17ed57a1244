Unit interfaces
===============

This chapter states the signals between the units of lzd_engine and the rules that both sides keep. The port lists themselves are in rtl/lzd_engine.sv, and the names below are its net names. Every unit resets synchronously on its domain's timed reset (reset_eng, reset_half or reset_quarter from lzd_clock_reset), which is high while the reset is asserted.

Clock branches
--------------

.. list-table::
   :header-rows: 1

   * - branch
     - kind
     - units
   * - clock_root
     - clk_eng, free-running
     - divider phase, reset retiming, gate enables
   * - clock_copy
     - clk_eng, gated by enable_copy
     - lzd_copy_engine, lzd_bank_port (8) and their macros
   * - clock_scrub
     - clk_eng, gated by enable_scrub
     - lzd_scrubber
   * - clock_queue_read
     - clk_eng, gated by enable_queue_read
     - lzd_token_queue read side, read clocks of the three queue macros
   * - clock_parser
     - clk_half, gated by enable_parser
     - lzd_parser, lzd_token_queue write side, write clocks of the queue macros
   * - clock_packer
     - clk_half, gated by enable_packer
     - lzd_packer
   * - clock_csr
     - clk_half, free-running
     - lzd_csr
   * - clock_refetch
     - clk_qtr, gated by enable_refetch
     - lzd_refetch

Every gate is held open while any reset is asserted and for 16 clk_eng cycles after, so each unit sees its synchronous reset.

Crossings between clk_eng and a divided clock
---------------------------------------------

All rising edges of clk_half and clk_qtr are also clk_eng edges, and the timing of every crossing is checked with one clk_eng period. half_edge_next is high in each clk_eng cycle that ends at a clk_half edge, and quarter_edge_next in each one that ends at a clk_qtr edge. Both are clock_root registers' outputs.

- A clk_eng register that a clk_half unit reads changes only on clk_half edges (it is loaded only in cycles where half_edge_next is high). The clk_qtr rule is the same with quarter_edge_next.
- A clk_eng unit acts on a pulse or a handshake from a clk_half unit only in cycles where half_edge_next is high, so it sees the pulse exactly once, at the same edge as the clk_half side. Levels and pointers that only grow can be read in any cycle.
- A handshake across the boundary (beat_valid and beat_ready) completes at a clk_half edge where both are high, and both sides see the same values there.
- Events that a clk_eng unit reports to lzd_csr (counts, toggles) are held in registers that change only on clk_half edges, and a count gives the events since the previous clk_half edge.
- A toggle signal (replay_toggle, drop_toggle, inject_done) flips once for each event, and the receiver compares it with its own copy.

Job control
-----------

lzd_csr holds the job state. CTRL.START raises the unit enables, and one clk_half cycle later job_start is high for one clk_half cycle. Every unit clears its job state on job_start: positions, pointers, counters, the copy engine's token slots and literal buffer, the bypass, the reuse words and buffered words. job_abort is high from an error or a lone reset until the job ends. The job ends when end_accepted has been seen and input_done is high, and then the scrubber is started (scrub_start, one clk_half cycle) unless reset_eng is high. The enables fall one clk_half cycle after the job and the pass have ended, and stay on while refetch_busy or scrub_busy is high. The job also waits for refetch_busy to fall, except for a drain that a lone rst_half_n left running: drain_left is set under the register block's reset and clears once refetch_busy is low, and refetch_own (refetch_busy with drain_left clear) holds the job's end and sets REPLAYING. A clk_qtr unit can miss the one-cycle job_start, so the refetch unit also resynchronizes its copy of drop_toggle while idle and whenever job_abort is high. In a drain of an aborted reload it keeps that copy once job_abort has fallen, so that the drop beat of a job started during the drain stays pending until the drain ends. job_abort is held high while reset_half is asserted, so a lone rst_half_n stops the clk_eng and clk_qtr units too. drop_toggle flips only for drop beats without m_out_tlast. refetch_error stays high from the end of the drain until job_abort is seen.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - job_start
     - csr
     - all
     - one clk_half cycle; clear job state
   * - job_abort
     - csr
     - all
     - level; stop the job and return to idle
   * - out_base
     - csr
     - refetch
     - output buffer address, latched at START, stable for the job
   * - in_bytes_add
     - parser
     - csr
     - compressed bytes accepted at this clk_half edge
   * - parser_error, parser_error_code
     - parser
     - csr
     - level until job_start; FORMAT or OFFSET
   * - input_done
     - parser
     - csr
     - level; the beat with s_in_tlast has been accepted (during a job, until job_start)
   * - replay_toggle
     - copy engine
     - csr
     - flips for each replay
   * - parity_fail
     - copy engine
     - csr
     - level until job_start; a fourth parity error between checkpoints
   * - out_bytes_add
     - packer
     - csr
     - kept bytes of the beat accepted at this clk_half edge
   * - end_accepted
     - packer
     - csr
     - one clk_half cycle; the beat with m_out_tlast was accepted
   * - refetch_error, refetch_busy
     - refetch
     - csr
     - error response seen (level until job_start); reads outstanding or pending
   * - scrub_busy, scrub_done, scrub_errors_add
     - scrubber
     - csr
     - a pass runs; one clk_half cycle at the end of a full pass; bad words found since the previous clk_half edge
   * - scrub_report_row, scrub_report_banks
     - scrubber
     - csr
     - for one clk_half cycle, the row checked before the previous clk_half edge and a bit for each bank whose word there had bad parity (zero when none)
   * - inject_request, inject_bank, inject_byte, inject_done
     - csr and copy engine
     - 
     - ERR_INJECT.ARM reads as inject_request != inject_done; the bank port that writes the next word of inject_bank flips inject_done

An error from any unit, or reset_eng or reset_quarter while a job runs, sets job_abort and the error code in lzd_csr. On job_abort the packer finishes a presented beat, discards everything else, sends a drop beat with m_out_tlast (m_out_tuser 2'b10, m_out_tkeep zero) and raises end_accepted when it is taken. The parser discards input to s_in_tlast. The refetch unit lets an issued address phase complete and drains every beat of every issued burst. The copy engine, queue read side and scrubber stop at once.

Parser to token queue
---------------------

The parser hands the queue match queue entries and literal bytes on clock_parser.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - token_valid, token_ready, token_pair
     - one match queue entry; token_pair[31:0] is the first token and [63:32] the second, a NOP control token where there is no second
   * - literal_valid, literal_ready, literal_bytes, literal_count
     - 1 to 16 literal bytes, packed from literal_bytes[7:0]

token_ready and literal_ready are one signal. It is high when the match queue has a free entry and the literal queue has room for 16 bytes, counted from the release indices of the packer, and low while reset_half is asserted. Both handshakes therefore complete at the same edge, and the parser presents the literal bytes of a sequence no later than its token.

The parser decodes the LZ4 block in two clk_half stages. The first locates up to two sequence headers in the two oldest of three 16-byte input slots and takes out their tokens, offsets and literals. The second checks offsets against the bytes output so far and presents the entry. A sequence becomes one token when its literal and match nibbles are both below 15 and all its bytes are in the slots, and two such sequences share an entry when their literals total 16 bytes or less. Every other sequence is written as literal run tokens of at most 1,024 bytes, each presented with its first literal bytes, followed by sequence tokens with no literals of at most 259 bytes each. A last sequence with fewer than 15 literals gives its literal run token and the end token in one entry.

The queue packs literals 16 to an entry over both literal macros (the first macro holds bytes 0 to 7 of the entry, the second bytes 8 to 15). At each clk_half edge each literal macro writes at most one half entry with its byte mask, so a byte is written at the edge that accepts it or at the next one, whether or not a token follows. The published count of literal bytes written, and the count of match queue entries written, change at the edge of the macro write and only grow. The read side offers only entries and bytes below them.

A read of a queue entry at an edge that also writes it returns the old contents in the macro model, and the queue takes the result of the macro itself as undefined. The design never makes such a read. The match queue reads only entries below the published entry count, which excludes the entry being written. The literal read side holds back, for one clk_eng cycle, any read in a cycle that ends at a clk_half edge whose address equals an entry that the write side can write at that edge (while bytes are staged or offered).

Token format
------------

A match queue entry holds two 32-bit tokens. A token is {literals[7:0], match_code[7:0], offset[15:0]} from bit 31 down.

.. list-table::
   :header-rows: 1

   * - offset
     - match_code[7:6]
     - meaning
   * - 1 to 65,535
     - any
     - a sequence: literals literal bytes (0 to 255), then a match of match_code + 4 bytes (4 to 259) at this offset
   * - 0
     - 00
     - literal run: {match_code[5:0], literals} bytes, 1 to 1,024
   * - 0
     - 01
     - end of block
   * - 0
     - 11
     - no operation

A sequence whose literal count is above 255, or whose literals do not arrive within two input beats, is written as literal run tokens of at most 1,024 bytes each, written as soon as the count is decoded, and then a sequence token with no literals for its match. A match longer than 259 bytes is split into sequence tokens with no literals and the same offset, each of at most 259 bytes, which gives the same output. The last sequence of the block gives literal run tokens and then the end token.

Token queue to copy engine
--------------------------

On clock_queue_read the queue offers the next two tokens and a window of the next literal bytes.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - queue_token_valid[1:0]
     - bit 0: queue_token_0 is valid; bit 1: queue_token_1 is valid as well (never without bit 0)
   * - queue_token_index
     - token index of queue_token_0 (entry * 2 + slot, 9 bits with a wrap bit)
   * - queue_literal_available, queue_literal_window, queue_literal_index
     - bytes offered (0 to 32), the bytes from queue_literal_window[7:0] on, and the literal byte index of the first (12 bits with a wrap bit)
   * - token_pop, literal_pop
     - from the copy engine in the same cycle: tokens (0 to 2) and literal bytes (0 to COPY_BYTES) consumed at this edge; never more than offered
   * - checkpoint_load, checkpoint_token_index, checkpoint_literal_index
     - one cycle: the beat ending at a checkpoint has been passed to the packer, and replay will start from these indices
   * - replay
     - one cycle: steer the read addresses of all three macros to the checkpoint indices and discard what was offered

The copy engine can consume two tokens in one cycle, so the queue offers a second token whenever it holds one. The copy engine keeps four decoded tokens besides the one it is copying, takes no more tokens than it has free slots for at the start of the cycle, and discards no-operation tokens as it takes them. Of the literal window it takes at most COPY_BYTES bytes per cycle into a buffer of 32 bytes, and one copy cycle uses at most COPY_BYTES of them for both literal parts together.

After replay the queue offers tokens and literals from the checkpoint indices on. Pops in the cycle of replay are ignored, and a replay uses the checkpoint indices loaded before its cycle; a checkpoint_load in the same cycle counts for later replays only. The replay register's output reaches the macros' read address pins through one multiplexer.

Copy engine to packer
---------------------

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - beat_valid, beat_ready
     - handshake at clk_half edges
   * - beat_data, beat_bytes
     - 32 bytes at an output position that is a multiple of 32; beat_bytes is 32 except on a last beat (1 to 32) and on end and drop beats (0)
   * - beat_last
     - the job's last beat (m_out_tlast)
   * - beat_mark, beat_token_index, beat_literal_index
     - the beat ends at a checkpoint; the queue indices of that checkpoint
   * - beat_drop
     - a drop beat: the packer discards every beat after its last marked beat that is not yet presented on m_out, delivers the rest, then presents the drop beat

The packer takes a drop beat when its FIFO has room, like any other beat; taking it at once or later gives the same stream. A beat is passed only after every history read that fed it has passed its parity check, and no marked or last beat is passed while a parity error is pending. When the packer accepts a marked beat on m_out it raises release_valid with that beat's indices, and the queue write side frees the entries before them. drop_toggle flips when a drop beat is accepted on m_out.

Replay
------

The copy engine keeps the restart point, the last checkpoint whose beat it has passed to the packer (or the job start), with the queue indices, the offset inside the token and the output position. A bank port's registered parity error leads, one cycle later, to replay: the copy engine discards every beat not yet passed, empties its token slots and literal buffer, tells the bank ports to drop their buffered words (bank_clear), passes a drop beat, sets refetch_request with refetch_position (the restart position divided by 32), and waits for refetch_done. The refetch unit starts reading only after drop_toggle shows the drop beat accepted, writes every row from max(0, R - 65,536) up to R into all eight banks, and raises refetch_done, which stays high until refetch_request falls. The copy engine then replays from the restart point with the bypass empty, so bytes before the restart point come from the banks and bytes after it from the pipeline. Its first token is the restart point's token, entered with the stored offset inside it. The fourth parity error since the restart point last moved raises parity_fail instead.

Bank ports
----------

Each lzd_bank_port owns one fakeram7_2048x39 through lzd_history_ram. A word holds data in bits 31:0 and odd parity for each byte in bits 35:32 (bit 32 + k for byte k); bits 38:36 are written as zero. The port arbitrates, in this order: refetch writes, forced write-backs, copy reads, other write-backs, scrubber accesses. A refetch row (refetch_write, refetch_row, refetch_data) is taken once, in the clk_eng cycle where quarter_edge_next is high. Scrubber reads and writes (scrub_read, scrub_write, scrub_row) go to all eight banks at once and are served in the cycle given; scrub_valid and scrub_error return the parity result of a read two cycles later. The interface to the copy engine, the write buffer depth and the read reuse word are the copy engine's, and the rules that bind them are:

- a byte is read from a bank only if the write of its whole word completed at least one cycle before the read;
- the bypass serves every other byte since the restart point, and its depth follows from the loop from a history read to the write-back of the words it completed, which is at most 8 clk_eng cycles;
- no copy read of a bank is requested for a cycle in which its port makes a forced write-back, and a cycle held for that keeps its bytes and repeats;
- a copy cycle asks each bank for at most one row, because the schedule defers a second match whose window could share a bank with the first;
- the reuse word of a bank is invalid after any write to its row, after job_start and after a parity error;
- inject inverts parity bit 32 + inject_byte of the next word that the port writes, from any source, and the port reports the use on bank_inject_taken.

The copy engine and bank ports implement these rules as follows. Read data returns two cycles after the request, with its parity result one cycle after the data, and a bank's read data serves both matches of a cycle where both windows use that row. busy in cycle t means that no copy read of that bank may be requested for cycle t + 1, and the issue stage holds the whole cycle, with no read of any bank, when the cycle needs that bank. It is not a register. The port asserts it in cycle t when the word that will be the oldest in its two-word buffer in cycle t + 1 would then be in its last cycle, because the access of cycle t (refetch write, forced write-back or copy read not served by the reuse word) does not write it. The last cycle is the fourth after the word entered the buffer at COPY_BYTES 16 or less, and the third above 16. The port writes that word in cycle t + 1 as a forced write-back, so a complete word is written within 4 cycles of entering the buffer. busy depends on the copy read requested in cycle t - 1 (read_request and read_row in cycle t) and its reuse word compare, and on no signal of the issue stage in cycle t. It reaches the issue stage within the same cycle. The reuse word is kept inside the bank port. A beat counts as passed to the packer once it is loaded into the beat register, and the queue entries since a checkpoint are counted from the token and literal indices at the row boundary.
