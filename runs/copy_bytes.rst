COPY_BYTES from the trial synthesis
===================================

The plan sets COPY_BYTES to the value between 12 and 20 whose synthesized cell count (macros aside) comes nearest 48,000. The first synthesis of the whole design at the planned 16 gave 47,458 cells in the flow's own run (4 threads, commit 1af40e9, `make place`). The table below comes from one synthesis of each value on a scratch copy of the RTL at the same commit, with only the default of COPY_BYTES in lzd_pkg changed, run with the project's synthesis script at 2 threads. The counts at 16 differ between the two thread counts by 635 cells, because synthesis restructures logic differently on a missed clock.

.. list-table::
   :header-rows: 1

   * - COPY_BYTES
     - cells
     - distance from 48,000
     - synthesis note on clk_eng
   * - 12
     - 46,434
     - 1,566
     - missed by 99 ps
   * - 14
     - 47,168
     - 832
     - met
   * - 15
     - 47,126
     - 874
     - met
   * - 16
     - 48,093
     - 93
     - met
   * - 17
     - 47,329
     - 671
     - missed by 89 ps
   * - 18
     - 50,407
     - 2,407
     - missed by 475 ps
   * - 20
     - 48,829
     - 829
     - missed by 409 ps

COPY_BYTES stays at 16, which is nearest 48,000 in both runs and is also the output port's rate. The counts are not monotonic, since widths that are not a power of two need rotators and lane selects of other shapes, and the widths that miss the clock are restructured for speed. The throughput target follows COPY_BYTES as min(COPY_BYTES, 16) bytes per engine cycle, so the locked goal of 16,000 bytes per 1,000 engine cycles is the one that this choice calls for.
