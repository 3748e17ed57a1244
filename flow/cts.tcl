source flow/backend_settings.tcl

load_stage $::env(LAYOUT_INPUT) 0
set tool_tree_options [subst $::env(LAYOUT_TREE_OPTIONS)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan enable tree
# The scan enable is constant in both modes, so repair neither times nor limits its nets, and
# what earlier steps put on it breaks the slew limit far from the port. Its buffers and
# inverters are taken out, and its loads are split by location into groups, each behind a
# buffer at its centre, level by level up to one buffer at the port.
proc enable_cone {net} {
  set cells {}
  set sinks {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [list [$output getNet] [expr {$inverted ^ [get_property $cell is_inverter]}]]
          }
        }
      } elseif {$inverted} {
        error "[$inst getName]/[[$iterm getMTerm] getName] takes the scan enable inverted"
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $cells $sinks]
}

proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}

set enable_net [$block findNet $scan_enable_port]
lassign [enable_cone $enable_net] cone_cells cone_sinks
set cone_nets {}
foreach inst $cone_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend cone_nets [$iterm getNet]
    }
  }
}
foreach iterm $cone_sinks {
  $iterm disconnect
  $iterm connect $enable_net
}
foreach inst $cone_cells {
  odb::dbInst_destroy $inst
}
foreach net $cone_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "scan enable: [llength $cone_cells] cells taken out, [llength $cone_sinks] loads"

set level 0
set limit $scan_enable_fanout
set buffer $scan_enable_leaf_buffer
while {1} {
  set loads {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [$iterm getName] $x $y]
    }
  }
  if {[llength $loads] <= 1} {
    break
  }
  set groups [split_loads $loads $limit]
  set group_index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    insert_buffer -buffer_cell $buffer \
      -load_pins [lmap load $group {lindex $load 0}] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_enable_buffer_${level}_${group_index} \
      -net_name scan_enable_${level}_${group_index}
    incr group_index
  }
  puts "scan enable level $level: $group_index buffers"
  set limit $scan_enable_branching
  set buffer $scan_enable_buffer
  incr level
}

buffer_inputs

# clock root
# The root mux and the branch gates are drawn together next to the clk_eng pin and fixed there,
# so that every branch starts from its gate at the root. The tree builder would otherwise move
# each gate out towards its registers.
set clock_pin [lindex [[$block findBTerm clk_eng] getBPins] 0]
set pin_x [[$clock_pin getBBox] xCenter]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_cells [concat \
  [$block findInst u_clock_reset/u_root_mux/u_cell] \
  [$block findInst u_clock_reset/u_root_mux/u_select_inverter] \
  [lmap name $clock_gates {$block findInst $name}]]
set offset 0
foreach inst $root_cells {
  if {$inst eq "NULL"} {
    error "a clock root cell is missing from the netlist"
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$pin_x + $offset}] [expr {[$core yMin] + $root_row * $row_height}]
  set offset [expr {$offset + [[$inst getMaster] getWidth] + round($root_spacing * $dbu)}]
}
detailed_placement
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}

# clock tree
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  {*}$tool_tree_options
set_propagated_clock [all_clocks]

# The port delays count from the mean clock arrival, which exists only now, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $func_sdc

estimate_parasitics -placement
report_stage cts_unrepaired

# timing repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
buffer_inputs
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_insertion cts
report_cts -out_file $layout_dir/reports/cts.tree.txt
write_stage cts
