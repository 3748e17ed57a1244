set block [ord::get_db_block]
set db [ord::get_db]
set flop_master SDFHx1_ASAP7_75t_R
set cell_suffix _ASAP7_75t_R

# names
# The database keeps instance names as the DEF writes them, with / and brackets escaped.
proc plain {name} {
  return [regsub -all {\\(.)} $name {\1}]
}

proc escaped {name} {
  return [regsub -all {([/\[\]])} $name {\\\1}]
}

array set instance {}
foreach inst [$block getInsts] {
  set instance([plain [$inst getName]]) $inst
}

# a frozen register by its RTL name and the suffix that synthesis added
proc register {name} {
  global instance
  set found [array names instance [string map {[ \\[ ] \\]} $name]\$_*]
  if {[llength $found] != 1} {
    error "register $name: [llength $found] matches in the frozen database"
  }
  return $instance([lindex $found 0])
}

# a new register takes the name that synthesis of the patched RTL gave it
set synth_file [open $::env(ECO_SYNTH)]
set synth_text [read $synth_file]
close $synth_file

proc synth_register {name} {
  global synth_text
  set quoted [regsub -all {[][\\$.*+?(){}^|]} $name {\\&}]
  set found [regexp -all -inline "\\\\${quoted}\\\$_\[A-Z0-9_\]+ " $synth_text]
  if {[llength $found] != 1} {
    error "register $name: [llength $found] matches in the patched netlist"
  }
  return [string range [string trim [lindex $found 0]] 1 end]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# nets whose pins change, routed again at the end
set touched_nets {}
proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

proc lib_cell {inst} {
  return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}

proc is_buffer {inst} {
  set cell [lib_cell $inst]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc is_inverter {inst} {
  set cell [lib_cell $inst]
  return [expr {$cell ne "" && [get_property $cell is_inverter]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

# A net that only carries a scan link: its loads are scan inputs, or buffers and inverters
# whose outputs carry only scan links.
proc scan_link_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set load [$iterm getInst]
    if {!([is_buffer $load] || [is_inverter $load]) || ![scan_link_only [output_net $load]]} {
      return 0
    }
  }
  return 1
}

# The logic loads of a register's output: every input pin on its output net but scan inputs
# and buffers that lead to scan inputs only.
proc logic_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set load [$iterm getInst]
    if {([is_buffer $load] || [is_inverter $load]) && [scan_link_only [output_net $load]]} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# Every copy of a register's output through buffers and inverters, with its polarity against
# the register's value. Hold buffers stay out, as they are slow by design.
proc copies {inst} {
  set net [[$inst findITerm QN] getNet]
  set found [list [list $net 1]]
  set queue [list [list $net 1]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue head]
    lassign $head net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        continue
      }
      if {[is_buffer $load]} {
        set polarity $inverted
      } elseif {[is_inverter $load]} {
        set polarity [expr {!$inverted}]
      } else {
        continue
      }
      set output [output_net $load]
      if {$output ne "NULL"} {
        lappend found [list $output $polarity]
        lappend queue [list $output $polarity]
      }
    }
  }
  return $found
}

proc net_distance {net point} {
  set best {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set d [distance [centre [$iterm getInst]] $point]
      if {$best eq "" || $d < $best} {
        set best $d
      }
    }
  }
  return $best
}

# new cells and nets
set new_cells {}
set eco_number 0
proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  touch $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {$net eq "" || $net eq "NULL"} {
    error "[$inst getName]/$pin: no net to connect"
  }
  $iterm connect $net
  touch $net
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc gate {master inputs point} {
  global block db new_cells cell_suffix eco_number eco_prefix
  incr eco_number
  set name ${eco_prefix}_$eco_number
  set inst [odb::dbInst_create $block [$db findMaster $master$cell_suffix] $name]
  if {$inst eq "NULL"} {
    error "cell $name of $master could not be created"
  }
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  set out [new_net ${name}_out]
  connect $inst Y $out
  lappend new_cells [list $inst $point]
  return $out
}

# A register's value (polarity 0) or its complement (1) near POINT, from one new buffer or
# inverter on the nearest frozen copy, so that each frozen net gets one load at most in each
# region. The other polarity is made from that cell's output.
set signal_cache {}
proc signal {register polarity point} {
  global signal_cache
  set region "[$register getName] [expr {[lindex $point 0] / 20000}] [expr {[lindex $point 1] / 20000}]"
  if {[dict exists $signal_cache "$region $polarity"]} {
    return [dict get $signal_cache "$region $polarity"]
  }
  if {[dict exists $signal_cache "$region [expr {!$polarity}]"]} {
    set net [gate INVx2 [list A [dict get $signal_cache "$region [expr {!$polarity}]"]] $point]
    dict set signal_cache "$region $polarity" $net
    return $net
  }
  set nearest {}
  foreach copy [copies $register] {
    lassign $copy net inverted
    set d [net_distance $net $point]
    if {$nearest eq "" || $d < [lindex $nearest 2]} {
      set nearest [list $net $inverted $d]
    }
  }
  lassign $nearest frozen inverted
  touch $frozen
  if {$inverted == $polarity} {
    set net [gate BUFx2 [list A $frozen] $point]
  } else {
    set net [gate INVx2 [list A $frozen] $point]
  }
  dict set signal_cache "$region $polarity" $net
  return $net
}

# a new scan flop on the clock and scan enable of the nearest frozen register whose name
# matches NEIGHBOURS; it joins a chain after placement
set new_flops {}
proc flop {name neighbours point} {
  global instance block db flop_master new_cells new_flops
  set nearest {}
  set nearest_distance {}
  foreach candidate [array names instance $neighbours] {
    set inst $instance($candidate)
    if {[$inst findITerm SE] eq "NULL"} {
      continue
    }
    set d [distance [centre $inst] $point]
    if {$nearest eq "" || $d < $nearest_distance} {
      set nearest $inst
      set nearest_distance $d
    }
  }
  set inst [odb::dbInst_create $block [$db findMaster $flop_master] [escaped $name]]
  connect $inst CLK [[$nearest findITerm CLK] getNet]
  connect $inst SE [[$nearest findITerm SE] getNet]
  set qn [new_net [regsub -all {[^A-Za-z0-9_]} ${name}_n _]]
  connect $inst QN $qn
  lappend new_cells [list $inst $point]
  lappend new_flops $inst
  return $inst
}

proc qn {flop} {
  return [[$flop findITerm QN] getNet]
}

# The gates of a register's next state, back to registers and ports.
proc next_state_cone {inst} {
  set cone {}
  set queue [list [[$inst findITerm D] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set source [driver_of $net]
    if {$source eq "NULL" || [dict exists $cone [$source getName]] || [$source findITerm SE] ne "NULL"
        || [[$source getMaster] isBlock]} {
      continue
    }
    dict set cone [$source getName] 1
    foreach {pin input} [input_nets $source] {
      lappend queue $input
    }
  }
  return $cone
}

# scan chains
# A chain is traced from its scan_in port to each scan input in turn, through the buffers and
# the inverter pairs that repair put into its links.
proc next_scan_inputs {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue head]
    lassign $head net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {$inverted} {
          error "the link into [$load getName] inverts"
        }
        lappend found $iterm
        continue
      }
      if {[is_buffer $load]} {
        set polarity $inverted
      } elseif {[is_inverter $load]} {
        set polarity [expr {!$inverted}]
      } else {
        continue
      }
      set output [output_net $load]
      if {$output ne "NULL"} {
        lappend queue [list $output $polarity]
      }
    }
  }
  return $found
}

proc trace_chains {} {
  global block
  set chains {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set port NULL
    foreach bterm [$block getBTerms] {
      if {[plain [$bterm getName]] eq "scan_in\[$chain\]"} {
        set port $bterm
      }
    }
    if {$port eq "NULL"} {
      error "no port scan_in\[$chain\]"
    }
    set flops {}
    set net [$port getNet]
    while 1 {
      set inputs [next_scan_inputs $net]
      if {[llength $inputs] == 0} {
        break
      }
      if {[llength $inputs] > 1} {
        error "chain $chain: [llength $inputs] scan inputs follow [$net getName]"
      }
      set flop [[lindex $inputs 0] getInst]
      lappend flops $flop
      if {[llength $flops] > 5000} {
        error "chain $chain does not end"
      }
      set net [[$flop findITerm QN] getNet]
    }
    lappend chains $flops
  }
  return $chains
}


# Each new cell starts at the register it serves and is legalized with every frozen cell
# locked, so it takes the nearest free sites and nothing else moves.
proc place_new_cells {} {
  global block new_cells
  set new_names {}
  foreach entry $new_cells {
    lassign $entry inst point
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set new_names [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Each new flop goes ahead of a chain flop near it, on the shortest chain passing within
# reach, so the chains stay balanced and their ends stay where they are. The traced order
# is written with every flop's position for the scan shift check.
proc join_chains {prefix order_file} {
  global new_flops
  set chains [trace_chains]
  set lengths {}
  foreach flops $chains {
    lappend lengths [llength $flops]
  }
  puts "$prefix: chain lengths before [join $lengths { }]"
  set reach 25000
  foreach flop $new_flops {
    set point [centre $flop]
    set best {}
    for {set chain 0} {$chain < 16} {incr chain} {
      set flops [lindex $chains $chain]
      for {set position 1} {$position < [llength $flops]} {incr position} {
        set d [distance [centre [lindex $flops $position]] $point]
        if {$d > $reach} {
          continue
        }
        if {$best eq "" || [llength $flops] < [lindex $best 0]
            || ([llength $flops] == [lindex $best 0] && $d < [lindex $best 1])} {
          set best [list [llength $flops] $d $chain $position]
        }
      }
    }
    if {$best eq ""} {
      error "no chain passes within [expr {$reach / 1000}] um of [$flop getName]"
    }
    lassign $best length d chain position
    set flops [lindex $chains $chain]
    set next [lindex $flops $position]
    set scan_in [$next findITerm SI]
    set link [$scan_in getNet]
    $scan_in disconnect
    touch $link
    connect $flop SI $link
    connect $next SI [qn $flop]
    lset chains $chain [linsert $flops $position $flop]
  }

  set chains [trace_chains]
  set lengths {}
  set order [open $order_file w]
  for {set chain 0} {$chain < 16} {incr chain} {
    set flops [lindex $chains $chain]
    lappend lengths [llength $flops]
    set position 0
    foreach flop $flops {
      puts $order "$chain $position [plain [$flop getName]] QN"
      incr position
    }
  }
  close $order
  puts "$prefix: chain lengths after [join $lengths { }]"
}

# The wires of every touched net are removed and routed again with the new nets.
proc route_touched {prefix report_dir} {
  global touched_nets route_iterations
  global_connect
  set rerouted 0
  dict for {name net} $touched_nets {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "$prefix: [dict size $touched_nets] nets touched, $rerouted of them had wires"
  global_route -end_incremental -congestion_report_file $report_dir/$prefix.congestion.rpt
  set violations_report $report_dir/$prefix.drc.rpt
  detailed_route -output_drc $violations_report -droute_end_iter $route_iterations -verbose 1
  lassign [router_violations $violations_report] violations supply_markers
  set antennas [check_antennas -report_file $report_dir/$prefix.antenna.rpt]
  puts "$prefix: detailed route, $violations violations outside the grid, $supply_markers in the grid, $antennas antenna violations"
  return [list $violations $antennas $violations_report]
}
