Model checking
==============

The checkpoint, drop and replay protocol and the copy pipeline were checked with the two Murphi models in model/murphi. The models ran while the first RTL of these units was being written, so their decisions reach that RTL through the specification. The pipeline model was then extended to the copy cycle that takes bytes from two sequences, with the split on a bank conflict and the forwarding between the two matches, before that RTL change. ``make model`` builds and runs both with rumur, on 2 threads, with deadlock detection (stuttering), state packing off and a 1 GiB initial state set. It then runs each faulty variant and requires the counterexample that the variant must give, so every property is seen to fail once. The run recorded here took 6 min 12 s in all and used Rumur version v2025.02.02-1 (Debian package rumur 2025.02.02-1) and cc -O2 -mcx16, on a machine that was running other work (load average 9 to 19).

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
     - 2.0 s
     - pass, liveness "every job ends" proved
   * - pipeline
     - 2 banks of 6 rows of 2-byte words (24-byte window), 2 bytes a cycle from one or two matches, full cycles only, bypass 20 bytes
     - 4,586,976
     - 51,650,860
     - 253 s
     - pass
   * - pipeline_partial
     - 2 banks of 4 rows (16-byte window), 1 byte a cycle with empty cycles, bypass 11 bytes
     - 28,699
     - 344,783
     - 1.0 s
     - pass

The checkpoint model checks ownership (entries are released only after their mark is accepted, and a replay never starts from a released entry), data (the consumer's final buffer equals the expected stream), order (every accepted beat is the consumer's next position, and the consumer's mark equals the restart point at every drop), deadlock and the unexpected messages. The pipeline model checks data by write identity: every bank read finds the write of its word completed in an earlier cycle, a reuse word holds the latest write of its row, and every byte that a bank serves comes from a word of its own row. It also checks that no write buffer overflows or misses its write bound, that a stalled part is served by its first repeat, and deadlock. Order is built into the model, since every byte is scheduled at the next output position and every source lies behind it.

A copy cycle of the pipeline model holds two bytes. The second byte either continues the first byte's match at the same distance or starts the second match at any offset that the window allows. A second match at offset 1 forwards the first match's byte, and the model takes it from the first match's own source, at the sum of both distances. When both matches need a bank in different rows, the cycle splits: the first part carries the first byte and reads the first window, and the second part carries the second match one cycle later with the bank or bypass choice that the schedule made. A forced write stalls the part that reads it, and the stalled part keeps its reads in the reuse words and repeats. Nothing else can happen between the two parts of a split, so the model runs the second part in the same step as the first unless the first part stalls. The earlier liveness property "a stalled cycle is served" was dropped, because the check that a part stalls at most once, with the split resolved in the following step, already implies it and the property cost time near the five-minute limit.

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
     - 656
   * - PACKER_DROPS_MARK
     - the packer discards a marked beat that is not yet presented
     - consumer mark and restart point disagree at the drop
     - 1,522
   * - REFETCH_BEFORE_DROP
     - the refetch reads before the drop beat is accepted
     - final buffer differs from the expected stream
     - 1,533,797
   * - CONSUMER_EARLY_DROP
     - the consumer accepts a drop beat with writes still in flight
     - final buffer differs from the expected stream
     - 3,425,893
   * - RELEASE_ON_ASSEMBLY
     - entries released when the marked beat is assembled
     - invariant "entries released only after their mark is accepted" failed
     - 4
   * - NO_EARLY_CHECKPOINT
     - checkpoints only every 4 beats with a 3-beat queue
     - deadlock
     - 4,029
   * - SHORT_BYPASS (pipeline_partial)
     - bypass of 6 x COPY + WORD - 2 bytes, one below the need
     - bank read before the write of its word completed
     - 893
   * - REUSE_KEPT_ON_WRITE
     - the reuse word stays valid after a write to its row
     - reuse word holds an older write of its row
     - 988,045
   * - REPLAY_WITHOUT_BYPASS
     - the bypass serves nothing for the first bytes of a replay
     - bank read before the write of its word completed
     - 21
   * - ONE_READ_ANY_ROW
     - two windows that need one bank share its read whatever the rows, so the cycle never splits
     - byte served from a word of another row
     - 516
   * - STALL_WITHOUT_REUSE
     - a stalled part discards the words that it read, so its repeat reads the banks again
     - a part stalled twice
     - 100,597

Counterexamples and decisions
-----------------------------

RESTART_FROM_COMMITTED. Beat 0 ends at a checkpoint, is passed to the packer and waits on m_out. The read for beat 1 fails parity. The engine replays from the job start, the last accepted checkpoint, while the packer still delivers beat 0 with its mark. The consumer then holds a mark one beat later than the replay and would receive beat 0 twice. This is the 1 KiB duplicate of the later review. The specification now takes the restart point from the last checkpoint whose beat was passed to the packer.

PACKER_DROPS_MARK. Beat 0 is presented, the marked beat 1 waits in the packer FIFO, and the read for beat 2 fails. A packer that discards every unpresented beat loses beat 1 and its mark, so the consumer resumes from the job start while the engine resumes after beat 1. The specification requires the packer to deliver every beat up to its last mark before the drop beat. The model's packer takes a drop beat at once, even with a full FIFO. In a first version the drop beat waited for a free FIFO slot, and then this fault stayed hidden at a FIFO depth of 2, because the marked beat had always reached m_out first. Both orders give the same stream for a correct packer, so the specification leaves the choice free.

REFETCH_BEFORE_DROP and CONSUMER_EARLY_DROP. The marked beat 0 is accepted on the edge of the parity error, and its write to the output buffer is still in flight. A refetch that reads before the drop beat is accepted, or a consumer that accepts the drop beat before its write lands, reloads row 0 with old data and fresh parity. A later beat that copies from row 0 then delivers wrong bytes, which no parity check can see. The specification keeps both rules: no refetch read before the drop beat is accepted, and the consumer accepts a drop beat only when the bytes up to its last mark are readable (integration notes).

RELEASE_ON_ASSEMBLY. Freeing the queue entries when a marked beat is assembled frees them three steps into the job, before the consumer holds the mark, and a parity error before that beat is passed replays from entries that are gone. The release stays at the acceptance of the marked beat on m_out.

NO_EARLY_CHECKPOINT. With checkpoints only every 4 beats and a queue of 3 beats, the copy engine waits for queue entries that are freed only by the next checkpoint, which it cannot reach. In the design 1 KiB of 4-byte matches fills all 128 match queue entries, so the early checkpoint at 96 entries is needed for progress and not only for replay length.

SHORT_BYPASS. After eight literals, a run of matches at offset 7 and single-byte cycles, a byte at offset 7 reads a word whose last byte was scheduled six cycles earlier. The word is still in its write buffer, so the read returns the previous write. The first model used 8 x COPY, taken from the plan, as the short variant and found no counterexample at 4.6 million states, and a second try at 7 x COPY + WORD - 2 found none either. Both showed that the plan's need was overstated. The forced write takes the bank port in the last cycle of the loop, so a read of that bank in that cycle stalls, and the need is 6 x COPY_BYTES + 3 bytes (99 at 16), which the variant at one byte less confirms. The specification keeps a bypass of max(9 x COPY_BYTES + 4, 128) bytes, and its derivation now gives the exact need.

REUSE_KEPT_ON_WRITE. A byte at offset 24 (the whole scaled window) loads the reuse word of its bank. The output moves on until that row is rewritten with the bytes one window later, and a byte at offset 22 that needs the new word then hits the reuse word and gets the old one. This is the scaled form of a match at offset 65,535 at position 65,600, 200 literals and a match at offset 204. The reuse word is invalid after any write to its row.

REPLAY_WITHOUT_BYPASS. A replay from checkpoint 0 with two literals and a match at offset 2 reads a word that has not been written since the restart, because the bypass was not used. This is DR-4 at checkpoint 0. The bypass serves every byte from the restart point on.

ONE_READ_ANY_ROW. The trace is a fault of the variant, and the specification's split rule removes it. Positions are in the scaled model (2-byte words, bank (a / 2) mod 2, row (a / 4) mod 6).

.. list-table::
   :header-rows: 1

   * - cycle
     - output bytes
     - event
   * - 0 to 3
     - 0 to 7
     - literals
   * - 4 to 6
     - none
     - empty cycles, the write-backs drain
   * - 
     - 
     - parity error, replay from the checkpoint at 8 with the bypass empty
   * - 7
     - 8, 9
     - byte 8 ends a match at offset 1 (source 7, bank 1 row 1), byte 9 starts a second match at offset 6 (source 3, bank 1 row 0)

Bank 1 is needed in rows 1 and 0 in one cycle. The variant reads row 1 for both, so byte 9 receives byte 7 instead of byte 3. With the split the first part reads row 1 for byte 8 and the second part reads row 0 for byte 9 in the next cycle. In the testbench, at full size, the same case is a checkpoint at 1,024 after 1,024 literal bytes, a parity error injected (ERR_INJECT) into a bank read of the next interval so that the engine replays from 1,024, and after the checkpoint a sequence with no literals and a 4-byte match at offset 4, then a sequence with no literals and a 16-byte match at offset 40. Both matches then read bank 7, in rows 31 and 30. The same conflict without a replay is a 4-byte match at offset 260 at an output position that is a multiple of 32, followed by a 16-byte match at offset 296 (bank 7, rows 9 and 10 behind the output).

STALL_WITHOUT_REUSE. This trace is also a fault of the variant. It shows that the reuse word is what limits a forced write to one stall of a part.

.. list-table::
   :header-rows: 1

   * - cycle
     - output bytes
     - event
   * - 0 to 8
     - 0 to 7
     - literals, with empty cycles at 3, 4, 6, 7 and 8
   * - 
     - 
     - parity error, replay from the checkpoint at 8 with the bypass empty
   * - 9 to 11
     - 8 to 11
     - literals and an empty cycle
   * - 12
     - 12
     - two matches at offsets 7 and 12 need bank 0 in rows 1 and 0, so the cycle splits and its first part carries byte 12
   * - 13
     - 13
     - second part of the split
   * - 14, 15
     - 14 to 17
     - two matches each (offsets 7 and 10, then 13 and 16), so both banks are read in every cycle and neither write buffer drains
   * - 16
     - none
     - two matches at offsets 11 and 14 (bank 1 row 1, bank 0 row 1), bank 0's buffered word is forced, so the part stalls and reads bank 1
   * - 17
     - none
     - the repeat reads bank 0, but the variant discarded bank 1's word, and bank 1's buffered word is now forced: second stall

With the reuse word kept, the repeat in cycle 17 takes bank 1's word from it and is served. At full size the case is a replay from a checkpoint with the bypass empty, 32 literal bytes and one s_in bubble, then sequences with no literals whose matches alternate between 4-byte matches at offsets just below the restart point and 12-byte matches at offsets one row further back, so that every bank is read in every cycle until the write buffers reach their forced writes. The testbench checks the output bytes. The number of stalls is not seen at the ports and is checked only by the model.

The traces come from a search on 2 threads and can differ in detail between runs, as can the state counts of the variants, but each run ends with the message in the table. Each counterexample is a testbench case, listed in the specification under "Verification".

The pipeline model of the copy cycle with two sequences gave no counterexample in either configuration, so no fault of the specification was found at this size.

Cut-down runs
-------------

The model of the copy cycle with two sequences ran past five minutes at first and was cut down in the steps below. Each of these runs finished without an error, but only the last is the result. The times were taken while the machine ran other work, at load averages of 9 to 19 on 15 cores.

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

At 2 bytes a cycle a second match holds one byte, so its window is a single byte that lies either in the banks or in the bypass. The second part of a split therefore never takes bytes from the bypass in the model, and the extra 32-byte row that the bypass keeps for it is not checked. The literal parts of a cycle, the room of a cycle, the distance doubling of overlapping matches and a third token are not modelled either. Literal and bypass bytes are folded into one source value, and the model lets every source in the window be chosen, which covers the sources that these rules allow. A replay between the two parts of a split is not explored.

The scaled model writes half a bank row per cycle, as COPY_BYTES 16 does with 32-byte rows, so a bank receives at most one new word every second cycle. This was found by reasoning and not by the model: at COPY_BYTES 17 to 20 a bank can receive words in two consecutive cycles, and a part whose forced write stalled it can meet the second word's forced write in its repeat and stall a second time. Data and progress are not affected, but the specification's statement that a forced write stalls a part once holds only up to COPY_BYTES 16. This remains open.
