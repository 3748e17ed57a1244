Mutants
=======

The sign-off's mutants check draws 30 mutants over all modules and 20 more in control logic.
The run ``signoff run signoff/lzd_engine.toml --only mutants -j 6`` on the bench of the
commit that adds this record caught 26 of 30 (86.7%, bar 85%) and 14 of 20 (70%, bar 70%).
Before it, the bench caught 24 of 30 and 13 of 20. Both bars are met with no margin.

New checks
----------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - check that catches it
   * - 103
     - start_now inverted in the copy engine's checkpoint entry count
     - every checkpoint mark less than 1,024 bytes after the previous one must follow 96
       entries of one queue; the mutant marks 32 bytes after the previous mark with at most 13
       match queue entries between them
   * - 29
     - scrub_valid inverted in a bank port's scrub error flag
     - a bad word in every bank during one pass, then SCRUB_ERRORS read exactly (9; the mutant
       gives 8)
   * - 25
     - one bit of restart_literal inverted in the token queue's literal issue pointer
     - a parity replay whose checkpoint has used every literal written so far; the mutant's job
       never ends and meets the run's 20,000 clk_half cycle limit

The twelve runs took 47 s together before and 3.3 s after. Most of that time went into one
trigger per inlined wait on an expression in the CSR access task; shared events replace those
waits, and the csr run drops idle scrubber passes that checked nothing (131 to 74 us simulated). The other runs keep their cycle counts, and the workload figures are the same.

Survivors
---------

Each survivor was run against every bench run. The reasons below come from reading the RTL and
the specification; none of them was proved.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test reaches it
   * - 1
     - ``~token_read[0]`` stuck at 1 in the token queue
     - delays the second token of the last buffered entry by one cycle; bytes and order are the
       same
   * - 10
     - write enable of a literal RAM stuck at 1
     - the extra writes carry an all-zero bit mask, so the model changes no bit. On a real macro
       a read of the same entry on that edge would be undefined, which the model cannot show.
   * - 11
     - the quarter reset synchronizer's bypass arm
     - selected only with scan_mode at 1, which every run holds at 0; shift mode is not
       simulated at RTL, since the chains are inserted in the layout
   * - 26
     - job_start taken out of the parser's head clear
     - every job start finds the head cleared already, in DONE or just after reset
   * - 90
     - one write mask bit of bank 7 stuck at 1
     - lane 3 is the last lane written to a word, so a word written without it is either
       overwritten or lies past the end of the job's output
   * - 93
     - the refetch priority of a bank port stuck at 1
     - refetch writes happen only while the copy engine waits after a replay, when the bank
       buffers are empty
   * - 100
     - job_start stuck at 1 in the packer's last_taken
     - the copy engine offers no beat after its last one before the next job start
   * - 102, 107
     - the reuse word of a bank port disabled
     - one match per cycle never needs two rows of one bank in a cycle, so only port cycles
       change, not the output
   * - 109
     - buffer_age of a bank port stuck
     - delays a forced write by one cycle, which the 148-byte bypass covers

The early-mark check catches marks that come clearly too early, not those a few entries early.
