source flow/backend_settings.tcl

load_stage $::env(LAYOUT_INPUT) 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
clear_faults eco

# The stage's database is written ahead of every extraction, which drops the router's patches.
write_stage eco
extract_stage eco_start
report_stage eco_start

proc violations {} {
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  if {[worst_slack -max] < $::eco_setup_margin} {
    incr count
  }
  if {[worst_slack -min] < $::eco_hold_margin} {
    incr count
  }
  return $count
}

# Hold buffers with hold to spare
# Setup repair keeps a hold buffer once it is in a path, even where that path's setup has
# since fallen under the margin while its hold has room left, as on the scan inputs of chain
# heads in mode func. Such a buffer is taken out when the hold slack at its endpoint stays
# above the margin without it. Where it does not, a hold buffer larger than the smallest one
# takes the smallest, whose delay on a single short load is lower at both corners; the
# estimate of the hold that this costs is the difference of their delays at the fast corner,
# at most 6 ps. Hold repair afterwards puts back what falls short.
proc trim_spare_hold_buffers {setup_margin hold_margin smallest_buffer} {
  set block [ord::get_db_block]
  set removed {}
  set resized 0
  set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1]
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    set hold_slack [get_property $endpoint slack_min]
    set larger {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_property $pin instance]
      set name [get_full_name $inst]
      if {![string match hold* $name] || $name in $removed || ![is_buffer_inst [$block findInst $name]]} {
        continue
      }
      # the buffer's own delay at the fast corner, from its input to its output
      set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
      set delay [expr {[get_property $pin arrival_min_fall] - [get_property $input arrival_min_fall]}]
      if {$hold_slack - $delay >= $hold_margin} {
        lappend removed $name
        set hold_slack [expr {$hold_slack - $delay}]
      } elseif {[get_property $inst ref_name] ne $smallest_buffer} {
        lappend larger $name
      }
    }
    foreach name $larger {
      if {$hold_slack - 6.0 >= $hold_margin} {
        replace_cell $name $smallest_buffer
        set hold_slack [expr {$hold_slack - 6.0}]
        incr resized
      }
    }
  }
  if {[llength $removed] > 0} {
    remove_buffers $removed
  }
  return "[llength $removed] hold buffers taken out and $resized made the smallest"
}

# A round repeats only while it gains, because what is left after that needs other means.
set block [ord::get_db_block]
set round 0
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
while {[violations] > 0 && $round < $eco_rounds} {
  incr round
  puts "eco round $round: setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"

  array unset master_before
  array unset nets_before
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
    set nets_before([$inst getName]) {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets_before([$inst getName]) [[$iterm getNet] getName]
      }
    }
  }

  global_route -start_incremental
  repair_design
  if {$setup_before < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
    puts "eco round $round: [trim_spare_hold_buffers $eco_setup_margin $eco_hold_margin $hold_trim_buffer]"
  }
  if {$hold_before < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
  }
  buffer_ports_again

  # Cells that the repair left as they were are locked, so that legalization moves only new
  # and resized cells and the routes of everything else stay valid.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of every net on a new, resized or removed cell are routed again
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name [array names master_before] {
    if {[$block findInst $name] eq "NULL"} {
      foreach net_name $nets_before($name) {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets $net_name $net
        }
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco round $round: [llength $changed] cells changed, [dict size $nets] nets rerouted"
  global_route -end_incremental

  detailed_route -output_drc $layout_dir/reports/eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
  write_stage eco

  extract_stage eco_round_$round
  report_stage eco_round_$round
  set setup_after [worst_slack -max]
  set hold_after [worst_slack -min]
  if {min($setup_after, $eco_setup_margin) <= min($setup_before, $eco_setup_margin) + 1
      && min($hold_after, $eco_hold_margin) <= min($hold_before, $eco_hold_margin) + 1} {
    puts "eco round $round gained nothing, so the stage ends here"
    break
  }
  set setup_before $setup_after
  set hold_before $hold_after
}
report_stage eco
report_insertion eco

set antennas [check_antennas -report_file $layout_dir/reports/eco.antenna.rpt]
if {$antennas > 0} {
  stage_fault eco "$antennas antenna violations remain"
}
if {$round > 0} {
  lassign [router_violations $layout_dir/reports/eco.drc.rpt] violations supply_markers
  if {$violations > 0} {
    stage_fault eco "$violations routing violations remain outside the grid ($layout_dir/reports/eco.drc.rpt)"
  }
}
if {[violations] > 0} {
  set message "timing is not met after $round rounds: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  if {$eco_timing_faults} {
    stage_fault eco $message
  } else {
    record_fault eco $message
  }
}
