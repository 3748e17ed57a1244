Model checking
==============

The checkpoint, drop and replay protocol and the copy pipeline were checked with the two Murphi models in model/murphi. The models ran while the first RTL of these units was being written, so their decisions reach that RTL through the specification. The pipeline model was later brought to the copy cycle that takes bytes from two sequences, as the specification now gives it: the schedule defers the second match on a possible bank conflict, busy holds a cycle in the issue stage, and a held cycle issues no read. ``make model`` builds and runs both with rumur, on 2 threads, with deadlock detection (stuttering), state packing off and a 1 GiB initial state set. It then runs each faulty variant and requires the counterexample that the variant must give, so every property is seen to fail once. The run recorded here took 6 min 57 s in all and used Rumur version v2025.02.02-1 (Debian package rumur 2025.02.02-1) and cc -O2 -mcx16, on a machine that was running other work (load average about 7).

.. code-block:: text

   rumur --threads 2 --deadlock-detection stuttering --pack-state off --set-capacity 1073741824 \
         --output build/model/NAME.c build/model/NAME.m
   cc -O2 -mcx16 -o build/model/NAME build/model/NAME.c -lpthread
   build/model/NAME

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - configuration
     - states
     - rules fired
     - time
     - result
   * - checkpoint
     - 8 beats, checkpoint at least every 4 beats and every 2 with the early rule, packer FIFO 2, queue 3 beats, 2 parity errors
     - 97,268
     - 509,612
     - 1.7 s
     - pass, liveness "every job ends" proved
   * - pipeline
     - 2 banks of 6 rows of 2-byte words (24-byte window), 2 bytes a cycle from one or two matches, one byte after a deferral, bypass 20 bytes
     - 4,092,902
     - 45,920,073
     - 215 s
     - pass
   * - pipeline_partial
     - 2 banks of 4 rows (16-byte window), 1 byte a cycle with empty cycles, bypass 11 bytes
     - 10,975
     - 114,337
     - 0.4 s
     - pass
   * - pipeline_bound
     - as pipeline_partial, bypass 7 bytes (6 x COPY_BYTES + WORD - 1 at this scale)
     - 18,339
     - 199,627
     - 0.7 s
     - pass

The checkpoint model checks ownership (entries are released only after their mark is accepted, and a replay never starts from a released entry), data (the consumer's final buffer equals the expected stream), order (every accepted beat is the consumer's next position, and the consumer's mark equals the restart point at every drop), deadlock and the unexpected messages. The pipeline model checks data by write identity: every bank read finds the write of its word completed in an earlier cycle, a reuse word holds the latest write of its row, and every byte that a bank serves comes from a word of its own row. It also checks that no write buffer overflows or misses its write bound, that a cycle held by busy is served by its repeat, and deadlock. Order is built into the model, since every byte is scheduled at the next output position and every source lies behind it.

A copy cycle of the pipeline model holds two bytes. The second byte continues the first byte's match at the same distance, is a literal, or starts the second match at any offset that the window allows. A second match at offset 1 forwards the first match's byte, and the model takes it from the first match's own source, at the sum of both distances. The schedule defers the second match when both windows may read the banks and their source words lie in one bank, whatever the rows. A window may read the banks when its source lies further behind the cycle's first byte than the smaller of the bypass depth and the bypass fill of the previous cycle, so the model also lets bytes that this test sends towards the banks, but that the bypass serves, be chosen with their offsets. A deferred cycle carries the first byte alone. The model does not force the deferred match into the next cycle, whose first byte may come from any source, and this covers the real case.

busy is taken at the bank access. The model reads the banks in the schedule cycle, so a bank whose oldest word is in its fourth cycle is busy in the same step, and a cycle that needs that bank, a reuse hit included, waits and issues no read at all. Every port that takes no copy read in a step writes its oldest word, which is the forced write-back in the step of a wait. The held cycle repeats in the next step with the same bytes, and a second wait is an error. A reuse hit leaves the port free, and the reuse word becomes invalid when its row is written and at a replay.

The bypass bound was rerun at the model's scale. With the reads in the schedule cycle the model's bound is 6 x COPY_BYTES + WORD - 1 bytes, the scaled form of 6 x COPY_BYTES + 3, which is 7 bytes at one byte a cycle. pipeline_bound passes at 7 bytes, and SHORT_BYPASS at 6 bytes gives its counterexample, so the bound is exact in the model. The bound of 5 x COPY_BYTES + 3 where the read reaches the bank is one cycle later in the same timing and is not checked separately.

Faulty variants
---------------

.. list-table::
   :header-rows: 1

   * - variant
     - fault
     - counterexample ends with
     - states
   * - RESTART_FROM_COMMITTED
     - replay from the last accepted checkpoint
     - consumer mark and restart point disagree at the drop
     - 587
   * - PACKER_DROPS_MARK
     - the packer discards a marked beat that is not yet presented
     - consumer mark and restart point disagree at the drop
     - 355
   * - REFETCH_BEFORE_DROP
     - the refetch reads before the drop beat is accepted
     - final buffer differs from the expected stream
     - 463,389
   * - CONSUMER_EARLY_DROP
     - the consumer accepts a drop beat with writes still in flight
     - final buffer differs from the expected stream
     - 336,992
   * - RELEASE_ON_ASSEMBLY
     - entries released when the marked beat is assembled
     - invariant "entries released only after their mark is accepted" failed
     - 4
   * - NO_EARLY_CHECKPOINT
     - checkpoints only every 4 beats with a 3-beat queue
     - deadlock
     - 3,047
   * - SHORT_BYPASS (pipeline_bound)
     - bypass of 6 bytes, one below the model's bound
     - bank read before the write of its word completed
     - 761
   * - REUSE_KEPT_ON_WRITE
     - the reuse word stays valid after a write to its row
     - reuse word holds an older write of its row
     - 2,456,816
   * - REPLAY_WITHOUT_BYPASS
     - the bypass serves nothing for the first bytes of a replay
     - bank read before the write of its word completed
     - 18
   * - NO_DEFERRAL
     - the second match is taken although both windows read one bank
     - byte served from a word of another row
     - 278
   * - BUSY_IGNORED
     - a cycle reads a bank whose oldest word is due, and the read takes the port
     - buffered word missed its write bound
     - 105,772
   * - WAIT_ISSUES_READS
     - a cycle held by busy still reads the banks that are not busy
     - a cycle waited twice
     - 782,873

Counterexamples and decisions
-----------------------------

RESTART_FROM_COMMITTED. Beat 0 ends at a checkpoint, is passed to the packer and waits on m_out. The read for beat 1 fails parity. The engine replays from the job start, the last accepted checkpoint, while the packer still delivers beat 0 with its mark. The consumer then holds a mark one beat later than the replay and would receive beat 0 twice. This is the 1 KiB duplicate of the later review. The specification now takes the restart point from the last checkpoint whose beat was passed to the packer.

PACKER_DROPS_MARK. Beat 0 is presented, the marked beat 1 waits in the packer FIFO, and the read for beat 2 fails. A packer that discards every unpresented beat loses beat 1 and its mark, so the consumer resumes from the job start while the engine resumes after beat 1. The specification requires the packer to deliver every beat up to its last mark before the drop beat. The model's packer takes a drop beat at once, even with a full FIFO. In a first version the drop beat waited for a free FIFO slot, and then this fault stayed hidden at a FIFO depth of 2, because the marked beat had always reached m_out first. Both orders give the same stream for a correct packer, so the specification leaves the choice free.

REFETCH_BEFORE_DROP and CONSUMER_EARLY_DROP. The marked beat 0 is accepted on the edge of the parity error, and its write to the output buffer is still in flight. A refetch that reads before the drop beat is accepted, or a consumer that accepts the drop beat before its write lands, reloads row 0 with old data and fresh parity. A later beat that copies from row 0 then delivers wrong bytes, which no parity check can see. The specification keeps both rules: no refetch read before the drop beat is accepted, and the consumer accepts a drop beat only when the bytes up to its last mark are readable (integration notes).

RELEASE_ON_ASSEMBLY. Freeing the queue entries when a marked beat is assembled frees them three steps into the job, before the consumer holds the mark, and a parity error before that beat is passed replays from entries that are gone. The release stays at the acceptance of the marked beat on m_out.

NO_EARLY_CHECKPOINT. With checkpoints only every 4 beats and a queue of 3 beats, the copy engine waits for queue entries that are freed only by the next checkpoint, which it cannot reach. In the design 1 KiB of 4-byte matches fills all 128 match queue entries, so the early checkpoint at 96 entries is needed for progress and not only for replay length.

Positions in the pipeline traces are those of the scaled model (2-byte words, bank (a / 2) mod 2, row (a / 4) mod ROWS). The model moves a restart point to position 0, and the traces below give the positions of the job instead. At full size a word holds 4 bytes, byte a lies in bank (a >> 2) & 7 and row a >> 5, and COPY_BYTES is 16.

SHORT_BYPASS. Bytes 0 to 12 come at one byte a cycle, with empty cycles after bytes 5 and 7. They are literals except byte 8, which copies from offset 7 (byte 1). Byte 13 copies from offset 8 (byte 5, bank 0 row 1) and byte 14 from offset 13 (byte 1, bank 0 row 0), so bank 0 takes a copy read in both cycles. Byte 15 copies from offset 7 (byte 8, bank 0 row 2). The word of bytes 8 and 9 entered its buffer three cycles after byte 9 was scheduled and has not been written, because its port was read in each of its first two cycles, and the read of its third cycle returns the previous write. At 7 bytes the bypass serves byte 15. At full size the case is a match at offset bypass depth + 1 whose first source word is the newest complete word of its bank, after matches that read that bank in every cycle since that word was completed, so that the word is held to its fourth cycle. The testbench checks the output bytes.

REUSE_KEPT_ON_WRITE. After a replay from position 12, bytes 12 to 24 are literals, and byte 25 copies from offset 24 (byte 1, the whole window), which loads the reuse word of bank 0 with row 0. Bytes 26 to 46 are literals, so the word of bytes 24 and 25 rewrites row 0 of bank 0. Byte 47 copies from offset 22 (byte 25), hits the reuse word and gets byte 1. At full size the case is a match at offset 65,535 at position 65,600, then 200 literals, then a match at offset 204. The reuse word is invalid after any write to its row.

REPLAY_WITHOUT_BYPASS. A replay from checkpoint 0, two literals and a match at offset 2 read a word that has not been written since the restart, because the bypass was not used. At full size this is a parity error injected (ERR_INJECT) into a read before the first checkpoint, followed on the replay by two literals and a match at offset 2. The bypass serves every byte from the restart point on.

NO_DEFERRAL. Bytes 0 to 11 are literals, with an empty cycle after byte 7, and a parity error replays from the checkpoint at 8 with the bypass empty. The next cycle holds byte 8, which ends a match at offset 1 (byte 7, bank 1 row 1), and byte 9, which starts a second match at offset 6 (byte 3, bank 1 row 0). Both windows may read the banks and lie in bank 1, so the specification defers the second match. The variant takes it and asks bank 1 for two rows, and byte 9 receives byte 7 instead of byte 3. At full size the case is a checkpoint at 1,024 after 1,024 literal bytes, a parity error injected into a bank read of the next interval so that the engine replays from 1,024, and after the checkpoint a sequence with no literals and a 4-byte match at offset 4, then a sequence with no literals and a 16-byte match at offset 40. Both matches then read bank 7, in rows 31 and 30. The same conflict without a replay is a 4-byte match at offset 260 at an output position that is a multiple of 32, followed by a 16-byte match at offset 296 (bank 7, rows 9 and 10 behind the output).

BUSY_IGNORED. After a replay from position 8 with the bypass empty, bytes 8 to 15 are literals in four cycles. In each of the next four cycles the first byte is a literal and the second copies from bank 0 in alternating rows (offsets 12, 18, 16 and 22, sources 5, 1, 5 and 1), so the reuse word never serves it. The word of bytes 8 and 9 (bank 0) entered its buffer before the first of these cycles and is in its fourth cycle in the last one. The variant reads bank 0 in that cycle, so the word stays in the buffer past its bound. At full size the case is a replay from a checkpoint R with the bypass empty, 64 literal bytes, and then five literal-free sequences with 16-byte matches at offsets 96, 144, 128, 176 and 128, which read bank 0 in rows R / 32 - 1 and R / 32 - 2 in turn while the word of bytes R to R + 3 waits in its buffer. The testbench checks the output bytes. The hold itself is not seen at the ports and is checked only by the model.

WAIT_ISSUES_READS. After a replay from position 8 with the bypass empty, bytes 8 to 16 are literals and byte 17 copies from bank 0. Each of the next three cycles holds two matches, one reading bank 0 and one reading bank 1, in rows that differ from the reuse words (sources 7 and 1, then 5 and 3, then 7 and 5). The word of bytes 8 and 9 (bank 0) is due in the third of these cycles, so the cycle waits. The variant still reads bank 1 in that cycle, so the word of bytes 10 and 11 (bank 1) is not written and is due in the repeat, which waits a second time. With the specification's rule the waiting cycle issues no read, both ports write their oldest words, and the repeat goes ahead. At full size the case is a replay from a checkpoint R with the bypass empty, 64 literal bytes, and then cycles of two literal-free sequences with 8-byte matches, one reading bank 0 and one reading bank 4 in alternating rows behind R, for five cycles. The testbench checks the output bytes. The number of waits is not seen at the ports and is checked only by the model.

The traces come from a search on 2 threads and can differ in detail between runs, as can the state counts of the variants, but each run ends with the message in the table. Each counterexample is a testbench case, listed in the specification under "Verification". The testbench cases for NO_DEFERRAL, BUSY_IGNORED and WAIT_ISSUES_READS at full size were derived by reasoning from the traces and have not been run.

The pipeline model of the final copy cycle gave no counterexample in any configuration, so no fault of the specification was found at this size.

The split variants ONE_READ_ANY_ROW and STALL_WITHOUT_REUSE of the previous model were removed with the split. Their cases now meet a deferral and a wait, and NO_DEFERRAL and WAIT_ISSUES_READS take their places.

Cut-down runs
-------------

The model of the final copy cycle first ran at 4,094,568 states in 241 s, which left little margin below five minutes, and run 2 was cut down from it. Both runs finished without an error, and only run 2 is the result.

.. list-table::
   :header-rows: 1

   * - run
     - model
     - states
     - time
   * - 1
     - deferral, busy and waits as above, every stored row moved down at each row crossing so that the output position stays in one row
     - 4,094,568
     - 241 s
   * - 2
     - restart point moved to position 0 and rows kept absolute, a literal or bypass first byte and its second byte taken in one step, sources of bytes that need no bank cleared in a held cycle
     - 4,092,902
     - 215 s

The row shift of run 1 gave almost nothing. At 4 rows in the two-byte configuration, the model with the restart point kept at its position was stopped unfinished at 1,350,000 states after 109 s, with the restart point moved to position 0 it finished at 418,605 states, and the row shift on top of that gave 417,709. Most states therefore lie in the first window of a job and in the refill of the bypass after a replay, where the bytes since the restart already fix the output position, so run 2 keeps only the move of the restart point. The one-step rule then took the 4-row count from 418,605 to 375,645. The deferral lets a cycle end after one byte, so the two-byte configuration reaches odd output phases, and this is the likely reason that the model is not smaller than the split model (not measured).

The split model of the two-sequence cycle, now replaced, was cut down in the steps below.

The times were taken while the machine ran other work, at load averages of 9 to 19 on 15 cores.

.. list-table::
   :header-rows: 1

   * - run
     - model
     - states
     - time
   * - 1
     - second match as a free choice of the second byte, liveness "a stalled or split cycle is served"
     - 5,389,384
     - 307 s
   * - 2
     - second matches only behind a bank-sourced first match, at another offset
     - 5,234,527
     - 284 s
   * - 3
     - second part of a split run in the same step as the first part
     - 4,586,976
     - 313 s
   * - 4
     - both bytes of a cycle chosen by one rule
     - 1,203,178
     - 492 s
   * - 5
     - as run 3, liveness property replaced by the check that a part stalls at most once
     - 4,586,976
     - 280 s
   * - 6
     - as run 5, state packing off and a 1 GiB initial state set
     - 4,586,976
     - 256 s

Run 4 held fewer states but evaluated 1,250 rule guards in every state, so it was dropped. Run 3 loses nothing, because the state between the two parts of a split has no other successor.

The earlier model, with one sequence a cycle, was cut down four times before it finished within five minutes. None of these runs finished, so none of them is a result.

.. list-table::
   :header-rows: 1

   * - run
     - model
     - states when stopped
     - time
   * - 1
     - 32-byte window, 2 bytes a cycle with partial cycles, free choice of write-back cycles, every offset a rule
     - 800,000
     - stopped at 600 s
   * - 2
     - 24-byte window, write-backs on the first free port
     - 400,000
     - stopped at 120 s
   * - 3
     - offsets that the bypass or forwarding serves folded into one rule
     - 2,440,000
     - stopped at 200 s
   * - 4
     - the two bytes of a cycle picked by two rules
     - 15,230,000
     - stopped at 300 s
   * - 5
     - full cycles only, partial cycles moved to a one-byte configuration
     - 3,686,028
     - 172 s, finished

In the earlier series, the folding in run 3 loses nothing, because a byte that the bypass or forwarding serves changes no state of the model. Writing back on the first free port (run 2) still lets reads hold a word to its forced write, since two bank-sourced bytes a cycle can keep both ports busy. What the cut leaves out is two-byte cycles with partial cycles together. A split now moves the output by one byte, so two sequences meeting in a cycle are also checked at unaligned output phases after a split, but not after a partial cycle. The models also leave out what the specification lists under "Verification".

Not checked
-----------

The models were not run at larger sizes than those above. The refetch and scrubber accesses of the bank ports, output back-pressure, AXI4 error responses, resets and the fourth-error end of a job are not in either model and are left to the testbench.

At 2 bytes a cycle a window holds one byte in a cycle with two matches and spans one bank, so the test on the whole window that the specification makes for longer windows, and windows of five or six words, are not checked. The literal parts of a cycle, the room of a cycle, the distance doubling of overlapping matches and a third token are not modelled either. Literal and bypass bytes are folded into one source value, and the model lets every source in the window be chosen, which covers the sources that these rules allow. Partial cycles in the two-byte configuration occur only after a deferral.

The scaled model writes half a bank row per cycle, as COPY_BYTES 16 does with 32-byte rows, so a bank receives at most one new word every second cycle. The rule one cycle earlier that the specification gives above COPY_BYTES 16 lies outside the model and was not checked. The check that a held cycle waits only once relies on this spacing as well.
