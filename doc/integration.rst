Integration notes
=================

lzd_engine is one flat hard block with its pins on all four edges: s_in and csr on the west edge next to the DMA engine, m_out on the east edge towards the crossbar, m_rf on the north edge towards the memory fabric, and the clock, reset and test pins at the middle of the south edge where clk_eng arrives from the spine. The ports and registers are specified in the chapter "lzd_engine interface". This chapter states what the chip around the block must provide and what the block hands over.

Clocks
------

clk_eng is the only functional clock input. clk_half and clk_qtr are made inside the block, and every port on them is timed against that clock at the boundary. The neighbours run on the chip's own 530 MHz and 265 MHz clocks, so the chip must drive clk_sync from its divider. clk_sync is high for exactly one clk_eng cycle, the cycle that ends at a rising edge common to the chip's 530 MHz and 265 MHz clocks, and it may repeat every four clk_eng cycles or less often. It is timed on clk_eng like any other input. The first pulse after power-on must come before the first transfer on any port, because until then the divided clocks can be a whole engine period off the neighbours' clocks while static timing still passes, and because the realignment itself can shorten one clk_half period to a single engine cycle. Sending the pulse on every common edge is the simplest way to meet this.

.. list-table::
   :header-rows: 1

   * - interface
     - partner clock
     - partner reset
     - outside delay
   * - s_in
     - chip 530 MHz
     - rst_half_n
     - 850 ps
   * - csr
     - chip 530 MHz
     - rst_half_n
     - 660 ps
   * - m_out
     - chip 530 MHz
     - rst_half_n
     - 1,040 ps
   * - m_rf
     - chip 265 MHz
     - rst_qtr_n
     - 1,510 ps

Resets
------

Every AXI4 partner must share the reset of its interface's domain, as in the table above. The block withdraws a valid before its handshake only while that interface's own reset is asserted, and a partner on another reset would see a withdrawn valid or a lost beat. Each reset must be held for at least its minimum length in the chapter "lzd_engine interface", section "Resets". When the divider must restart from a known phase, all three resets are asserted together.

Output consumer
---------------

The consumer of m_out writes the decompressed bytes to the job's output buffer at OUT_BASE and keeps the checkpoint and drop marks:

- On a beat with m_out_tuser[0] set, it records the end of that beat as its last mark.
- On a drop beat (m_out_tuser[1] set, m_out_tkeep zero), it discards every byte after its last mark (every byte of the job if it has seen no mark). The stream then resumes at that mark. A drop beat with m_out_tlast also ends the job in error.
- It must make every byte up to and including its last mark readable through the refetch path before it accepts a drop beat, that is before m_out_tready is high while the drop beat is presented. Writes still in flight towards memory, in a write buffer or in a cache that m_rf does not see, must have landed by then.

The engine issues no m_rf read before its drop beat is accepted, and it delivers every beat up to its last mark before the drop beat. The two rules together mean that the refetch reads only bytes that the consumer has written. A consumer that accepts a drop beat early can receive wrong history with good parity, and the output is then silently wrong.

The output buffer must be readable on m_rf from OUT_BASE up to the job's output length. The refetch reads at most the 64 KiB before the restart point, in incrementing bursts of at most 128 beats of 32 bytes that do not cross 4 KiB, with ID 0 and at most two bursts outstanding, and it expects data in order.

Power and IR drop
-----------------

The static IR-drop analysis takes its feed points on an assumed bump array with one VDD and one VSS bump every 50 um in each direction over the block, the VSS bumps 25 um east of the VDD bumps. Each bump has a 16 um pad that lands on every M9 strap of its net beneath it, over the pad's whole height. It charges 3 mW to each fakeram7_2048x39 bank and 1.5 mW to each fakeregfile_128x64 queue macro (28.5 mW for the 11 macros) on top of the standard cells at the sustained workload. The block must meet its 2.5% per rail from those feed points. The drop from the package to the bumps is not included, because drops of the levels add, and the chip must budget it from its own share.

Hand-over
---------

.. list-table::
   :header-rows: 1

   * - item
     - contents
   * - layout
     - routed database and GDS
   * - views
     - LEF, Liberty, gate netlist, SPEF
   * - constraints
     - SDC for mode func and for mode shift
   * - skew report
     - inter-clock skew for every register pair crossing between clk_eng and a divided clock, per corner
   * - idle power
     - the idle-power figure with the activity it was measured from
   * - documents
     - this chapter, the specification, "lzd_engine interface" and "Unit interfaces"

Scan
----

In mode shift scan_mode and scan_en are 1, scan_clk (100 MHz) clocks every register except the reset synchronizers, and the 16 chains run from scan_in[i] to scan_out[i]. The chains invert. The pins have a 3 ns budget in mode shift.
