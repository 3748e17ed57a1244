lzd_engine
==========

lzd_engine is a parity-protected LZ4 block decompression engine for the ASAP7 kit, running at 1.06 GHz with clocks divided by 2 and 4 inside the block.

.. toctree::
   :maxdepth: 2

   plan
   interface
   units
   integration
   design_review
   release

.. list-table::
   :header-rows: 1

   * - chapter
     - contents
   * - lzd_engine specification
     - the design, its operation, clocks, resets, floorplan, budgets, workload and verification
   * - lzd_engine interface
     - what is seen at every port and register
   * - Unit interfaces
     - signals and rules between the units
   * - Integration notes
     - what the chip must provide and what the block hands over
   * - Design review
     - the review findings with their fixes and the runs that cover them
   * - Release 1.0
     - the release run, its verdict, the open items and what is handed over
