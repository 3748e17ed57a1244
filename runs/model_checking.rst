Model checking
==============

The checkpoint, drop and replay protocol and the copy pipeline were checked with the two Murphi models in model/murphi. The models ran while the first RTL of these units was being written, so their decisions reach that RTL through the specification. ``make model`` builds and runs both with rumur, on 2 threads, with deadlock detection (stuttering). It then runs each faulty variant and requires the counterexample that the variant must give, so every property is seen to fail once. The run recorded here took 4 min 34 s in all and used Rumur version v2025.02.02-1 (Debian package rumur 2025.02.02-1) and cc -O2 -mcx16.

.. code-block:: text

   rumur --threads 2 --deadlock-detection stuttering --output build/model/NAME.c build/model/NAME.m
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
     - 2.9 s
     - pass, liveness "every job ends" proved
   * - pipeline
     - 2 banks of 6 rows of 2-byte words (24-byte window), 2 bytes a cycle, full cycles only, bypass 20 bytes
     - 3,686,028
     - 29,935,535
     - 172 s
     - pass, liveness "a stalled cycle is served" proved
   * - pipeline_partial
     - 2 banks of 4 rows (16-byte window), 1 byte a cycle with empty cycles, bypass 11 bytes
     - 28,699
     - 344,783
     - 1.1 s
     - pass

The checkpoint model checks ownership (entries are released only after their mark is accepted, and a replay never starts from a released entry), data (the consumer's final buffer equals the expected stream), order (every accepted beat is the consumer's next position, and the consumer's mark equals the restart point at every drop), deadlock and the unexpected messages. The pipeline model checks that every bank read finds the write of its word completed in an earlier cycle, that a reuse word holds the latest write of its row, that no write buffer overflows or misses its write bound, deadlock, and that a stalled cycle is always served.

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
     - 737
   * - PACKER_DROPS_MARK
     - the packer discards a marked beat that is not yet presented
     - consumer mark and restart point disagree at the drop
     - 1,388
   * - REFETCH_BEFORE_DROP
     - the refetch reads before the drop beat is accepted
     - final buffer differs from the expected stream
     - 457,530
   * - CONSUMER_EARLY_DROP
     - the consumer accepts a drop beat with writes still in flight
     - final buffer differs from the expected stream
     - 4,621,595
   * - RELEASE_ON_ASSEMBLY
     - entries released when the marked beat is assembled
     - invariant "entries released only after their mark is accepted" failed
     - 4
   * - NO_EARLY_CHECKPOINT
     - checkpoints only every 4 beats with a 3-beat queue
     - deadlock
     - 3,052
   * - SHORT_BYPASS (pipeline_partial)
     - bypass of 6 x COPY + WORD - 2 bytes, one below the need
     - bank read before the write of its word completed
     - 691
   * - REUSE_KEPT_ON_WRITE
     - the reuse word stays valid after a write to its row
     - reuse word holds an older write of its row
     - 842,199
   * - REPLAY_WITHOUT_BYPASS
     - the bypass serves nothing for the first bytes of a replay
     - bank read before the write of its word completed
     - 21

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

The traces come from a search on 2 threads and can differ in detail between runs, but each run ends with the message in the table. Each counterexample is a testbench case, listed in the specification under "Verification".

Cut-down runs
-------------

The pipeline model was cut down four times before it finished within five minutes. None of these runs finished, so none of them is a result.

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

The folding in run 3 loses nothing, because a byte that the bypass or forwarding serves changes no state of the model. Writing back on the first free port (run 2) still lets reads hold a word to its forced write, since two bank-sourced bytes a cycle can keep both ports busy. What the cut leaves out is two-byte cycles with partial cycles together, so two sequences meeting in a cycle are checked only at word-aligned output phases, and unaligned output phases only at one byte a cycle. The models also leave out what the specification lists under "Verification".

Not checked
-----------

The models were not run at larger sizes than those above. The refetch and scrubber accesses of the bank ports, output back-pressure, AXI4 error responses, resets and the fourth-error end of a job are not in either model and are left to the testbench.
