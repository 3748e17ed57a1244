Flow faults through placement
=============================

Each probe was a copy of the repository with one fault planted, built with ``make place``
(``make floorplan`` for the second supply probe). The flow must stop with a non-zero exit on
each. All five did, at the step named below. The log lines are kept in tools/excerpts/.

.. list-table::
   :header-rows: 1

   * - probe
     - fault planted
     - stopped at
     - exit of make
   * - constraint that matches nothing
     - ``set_false_path -hold -from [get_ports rst_none_n]`` added to the func constraints
     - synthesis, by the log check on SDC-002
     - 2
   * - unconnected supply
     - the macro grid's M4 to M9 connection removed from flow/pdn.tcl
     - floorplan, the power grid generator found no shapes for the macro grids
     - 2
   * - one macro kind without supply
     - the macro grid limited to the banks, so the queue macros get no vias
     - floorplan, ``check_power_grid`` found the queue macros' VDD cut off
     - 2
   * - illegal macro
     - g_bank[1] placed 20 um west, over g_bank[0]
     - floorplan, by the macro legality check
     - 2
   * - unconstrained endpoint
     - the output delay of the m_out outputs removed
     - placement, 292 unconstrained endpoints in the timing check
     - 2

The first supply probe removed the connection of every macro, so the grid generator itself
refused. The second left a grid that builds, and the connectivity check of the power grid
stopped the floorplan. The unconstrained endpoint probe was run on mode func. The same check
in mode shift (flow/shift_check.tcl) came later and has not been seen to fail yet.
