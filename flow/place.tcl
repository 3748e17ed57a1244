source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/floorplan.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# first placement
global_placement -timing_driven -routability_driven -density $place_density
write_db $build_dir/global.odb
write_def $build_dir/global.def

# scan chains by place
source flow/scan_stitch.tcl
write_db $build_dir/stitched.odb
write_def $build_dir/stitched.def

# placement with the chains
global_placement -incremental -timing_driven -routability_driven -density $place_density

# scan enable tree
# The scan enable is constant in both modes, so repair neither times nor limits its nets, and
# what earlier steps put on it breaks the slew limit far from the port. Its buffers and inverters
# are taken out, and its loads are split by location into groups, each behind a buffer at its
# centre, level by level up to one buffer at the port.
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
# Setup repair would size the tree's buffers for the data paths alone, and took its root down
# to BUFx2, under which the net to the second level broke the slew limit at SS.
set_dont_touch [get_cells scan_enable_buffer_*]

# port buffers
# buffer_ports passes by the inputs under case analysis, so scan_mode gets its buffer by hand.
# The scan clock is held out like clk_eng, because it enters the clock root unbuffered.
set_dont_touch [get_nets scan_clk]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
unset_dont_touch [get_nets scan_clk]
insert_buffer -buffer_cell $port_buffer -net scan_mode -buffer_name port_buffer_scan_mode -net_name port_scan_mode

# Repair and the tree builder leave the clock root as it was fixed in the floorplan. Only now,
# because the scan enable tree rewires the gates' SE pins.
foreach name [concat u_clock_reset/u_root_mux/u_cell u_clock_reset/u_root_mux/u_select_inverter $clock_gates] {
  set_dont_touch [get_cells $name]
}

estimate_parasitics -placement
repair_design
# Small changes of the netlist moved the placed clk_eng slack by up to 80 ps, mostly on
# ripple carries that synthesis sized for its own wire estimate. Setup repair on the placed
# wires takes that out before the tree, so that the figure at placement reflects the RTL.
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/placement_faults.txt

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v

# timing at placement
estimate_parasitics -placement
set reports $build_dir/reports
check_setup -verbose > $reports/placed_check_setup.txt
check_setup -verbose -unconstrained_endpoints > $reports/placed_unconstrained.txt
set summary [open $reports/placed_slack.txt w]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts $summary [format "%-10s %10.1f  %s -> %s" $clock [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  } else {
    puts $summary [format "%-10s %10s" $clock none]
  }
  report_checks -path_delay max -path_group $clock -group_path_count 20 -format end > $reports/placed_${clock}_ends.txt
  report_checks -path_delay max -path_group $clock -fields {slew cap fanout} > $reports/placed_${clock}_worst.txt
}
close $summary
report_worst_slack -max > $reports/placed_worst_slack.txt
report_tns > $reports/placed_tns.txt
