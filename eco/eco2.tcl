source flow/backend_settings.tcl

load_stage $::env(LAYOUT_INPUT) 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
clear_faults eco2

set block [ord::get_db_block]
set db [ord::get_db]
set eco_synth $::env(ECO_SYNTH)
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
set synth_file [open $eco_synth]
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
  global block db new_cells cell_suffix eco_number
  incr eco_number
  set name eco2_$eco_number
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

remove_fillers
global_route -start_incremental

# copy engine: inject_done moves on any edge
# The frozen next states of inject_done and inject_seen take the half-edge phase through one
# OR2, ~(inject_seen & phase), whose output and its inverter feed only those two registers.
# Its phase input moves to inject_seen's own output, so both follow inject_seen alone.
set done [register u_copy_engine/inject_done]
set engine_seen [register u_copy_engine/inject_seen]
set phase [register u_clock_reset/phase\[0\]]
set seen_n [qn $engine_seen]

set phase_gate {}
foreach {pin net} [input_nets [driver_of [[$done findITerm D] getNet]]] {
  set candidate [driver_of $net]
  if {$candidate eq "NULL"} {
    continue
  }
  set nets [dict values [input_nets $candidate]]
  if {[[$candidate getMaster] getName] eq "OR2x2_ASAP7_75t_R" && [lsearch -exact $nets $seen_n] >= 0} {
    set phase_gate $candidate
  }
}
if {$phase_gate eq ""} {
  error "no OR2 of inject_seen and the phase feeds inject_done"
}
set phase_pin {}
foreach iterm [$phase_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne $seen_n} {
    set phase_pin $iterm
  }
}
set phase_copies {}
foreach copy [copies $phase] {
  lappend phase_copies [[lindex $copy 0] getName] [lindex $copy 1]
}
if {![dict exists $phase_copies [[$phase_pin getNet] getName]] || [dict get $phase_copies [[$phase_pin getNet] getName]] != 1} {
  error "[$phase_gate getName]: its other input is not the complement of the phase"
}
set phase_users {}
foreach iterm [[output_net $phase_gate] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend phase_users [[$iterm getInst] getName]
  }
}
puts "eco2: [$phase_gate getName] ([join $phase_users { }]) takes inject_seen for the phase"
move_pin $phase_pin $seen_n

# register block: the written value against a use decided before the write
set request [register u_csr/inject_request]
set csr_seen [register u_csr/inject_seen]
set pending [register u_csr/inject_write_pending]
set arm [register u_csr/inject_write_arm]
set reset_eng [register u_clock_reset/eng_retime\[1\]]
set reset_half [register u_clock_reset/half_aligned]
set csr_point [centre $request]

# the loads that take the new values, listed before any new cell joins these nets
set request_loads [logic_loads $request]
set pending_loads [logic_loads $pending]
set request_d [$request findITerm D]
set request_next [$request_d getNet]
puts "eco2: inject_request has [llength $request_loads] logic loads, inject_write_pending [llength $pending_loads]"

# inject_write_late follows inject_write_pending and clears with the register block
set late [flop [synth_register u_csr/inject_write_late] u_csr/* [centre $pending]]
connect $late D [gate NOR2x1 [list A [signal $reset_half 0 $csr_point] B [signal $pending 1 $csr_point]] $csr_point]

# window_n is low in the two clk_half cycles after a write, outside the engine's reset
set reset_eng_on [signal $reset_eng 0 $csr_point]
set reset_eng_off [signal $reset_eng 1 $csr_point]
set window_n [gate AO21x1 [list A1 [signal $pending 1 $csr_point] A2 [qn $late] B $reset_eng_on] $csr_point]

# a use that shows in the window takes the written value against the new inject_done
set done_on [signal $done 0 $csr_point]
set done_off [signal $done 1 $csr_point]
set event_n [gate XNOR2xp5 [list A $done_off B [signal $csr_seen 1 $csr_point]] $csr_point]
set select [gate NOR2x1 [list A $window_n B $event_n] $csr_point]
set select_off [gate OR2x2 [list A $window_n B $event_n] $csr_point]
set flipped [gate XOR2xp5 [list A $done_off B [signal $arm 1 $csr_point]] $csr_point]

# The register's own value comes from a new inverter on its output, not from its copies,
# whose inputs move to the new value.
set request_on [gate INVx1 [list A [qn $request]] $csr_point]

# mux outputs: OAI22 with the selects on both sides and complemented data
set kept_off [gate OAI22x1 [list A1 $select_off A2 $flipped B1 $select B2 $request_on] $csr_point]
set kept_on [gate INVx1 [list A $kept_off] $csr_point]
# under either reset the copy engine sees inject_done, so no use arms it again
set reset_half_on [signal $reset_half 0 $csr_point]
set held_on [gate OR2x2 [list A $reset_eng_on B $reset_half_on] $csr_point]
set held_off [gate NOR2x1 [list A $reset_eng_on B $reset_half_on] $csr_point]
set toggle_off [gate OAI22x1 [list A1 $held_off A2 $done_on B1 $held_on B2 $kept_on] $csr_point]

# the next state takes inject_done under the engine's reset
set next_off [gate INVx1 [list A $request_next] $csr_point]
set next_d [gate OAI22x1 [list A1 $reset_eng_off A2 $done_off B1 $reset_eng_on B2 $next_off] $csr_point]
touch $request_next
$request_d disconnect
connect $request D $next_d

# every logic load of the register and of the write pending flag takes the new value
foreach iterm $request_loads {
  move_pin $iterm $toggle_off
}
foreach iterm $pending_loads {
  move_pin $iterm $window_n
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

# register block: the end of a pass that rst_half_n left running
# A scrub_done that arrives while the block's own CTRL.SCRUB is still in scrub_launch or
# scrub_start is not taken, so every logic load of scrub_done outside its own next state (the
# scrubber holds it there) takes ~scrub_done | scrub_launch | scrub_start in place of its
# complement. Those loads are the register block's.
set scrub_done [register u_scrubber/scrub_done]
set scrub_launch [register u_csr/scrub_launch]
set scrub_start [register u_csr/scrub_start]
set own_cone [next_state_cone $scrub_done]
set done_loads {}
foreach iterm [logic_loads $scrub_done] {
  if {![dict exists $own_cone [[$iterm getInst] getName]]} {
    lappend done_loads $iterm
  }
}
set pass_point [centre [register u_csr/pass_running]]
set pass_done_off [gate OR3x1 [list A [qn $scrub_done] B [signal $scrub_launch 0 $pass_point] C [signal $scrub_start 0 $pass_point]] $pass_point]
foreach iterm $done_loads {
  move_pin $iterm $pass_done_off
}
puts "eco2: scrub_done has [llength $done_loads] logic loads"

# register block: VERSION 0x4C5A0102
# The first ECO gave VERSION's bit 0 to csr_rdata[0] through the third input of an OR3 whose
# other inputs are the frozen read mux and the SCRUB_FIRST term. That input moves to the
# SCRUB_FIRST term, and csr_rdata[1] takes the same VERSION select through a new OR2.
set data0 [register u_csr/csr_rdata\[0\]]
set data1 [register u_csr/csr_rdata\[1\]]
set data0_or [driver_of [[$data0 findITerm D] getNet]]
if {$data0_or eq "NULL" || [[$data0_or getMaster] getName] ne "OR3x1_ASAP7_75t_R"} {
  error "csr_rdata\[0\] is not fed by the first ECO's OR3"
}
set version_pin {}
set first_term {}
foreach iterm [$data0_or getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set source [driver_of [$iterm getNet]]
  if {$source eq "NULL"} {
    continue
  }
  switch [[$source getMaster] getName] {
    AND3x1_ASAP7_75t_R {
      set version_pin $iterm
    }
    NOR2x1_ASAP7_75t_R {
      set first_term [$iterm getNet]
    }
  }
}
if {$version_pin eq "" || $first_term eq ""} {
  error "[$data0_or getName]: no VERSION select or no SCRUB_FIRST term among its inputs"
}
set version_select [$version_pin getNet]
move_pin $version_pin $first_term
set data1_d [$data1 findITerm D]
set data1_next [$data1_d getNet]
set data1_point [centre $data1]
touch $data1_next
$data1_d disconnect
connect $data1 D [gate OR2x2 [list A $data1_next B $version_select] $data1_point]

puts "eco2: [llength $new_cells] cells added, [llength $new_flops] of them flops"

# placement
# Each new cell starts at the register it serves and is legalized with every frozen cell
# locked, so it takes the nearest free sites and nothing else moves.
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

set chains [trace_chains]
set lengths {}
foreach flops $chains {
  lappend lengths [llength $flops]
}
puts "eco2: chain lengths before [join $lengths { }]"

# Each new flop goes ahead of a chain flop near it, on the shortest chain passing within
# reach, so the chains stay balanced and their ends stay where they are.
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

# the traced order, every flop with its position, for the scan shift check
set chains [trace_chains]
set lengths {}
file mkdir $layout_dir/reports
set order [open $layout_dir/reports/scan_chains.txt w]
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
puts "eco2: chain lengths after [join $lengths { }]"

# routing of the new nets and of every net whose pins changed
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
puts "eco2: [dict size $touched_nets] nets touched, $rerouted of them had wires"
global_route -end_incremental -congestion_report_file $layout_dir/reports/eco2.congestion.rpt
set violations_report $layout_dir/reports/eco2.drc.rpt
detailed_route -output_drc $violations_report -droute_end_iter $route_iterations -verbose 1
lassign [router_violations $violations_report] violations supply_markers
set antennas [check_antennas -report_file $layout_dir/reports/eco2.antenna.rpt]
puts "eco2: detailed route, $violations violations outside the grid, $supply_markers in the grid, $antennas antenna violations"

# the record of the change
set record [open $layout_dir/reports/eco2.cells.txt w]
foreach entry $new_cells {
  set inst [lindex $entry 0]
  lassign [$inst getLocation] x y
  puts $record [format "%-48s %-22s %8.3f %8.3f" [plain [$inst getName]] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $record [format "%-48s %-22s pin %s moved to inject_seen" [plain [$phase_gate getName]] [[$phase_gate getMaster] getName] [[$phase_pin getMTerm] getName]]
puts $record [format "%-48s %-22s pin %s moved to the SCRUB_FIRST term" [plain [$data0_or getName]] [[$data0_or getMaster] getName] [[$version_pin getMTerm] getName]]
close $record

write_stage eco2
extract_stage eco2
report_stage eco2
report_insertion eco2

if {$violations > 0} {
  stage_fault eco2 "$violations routing violations remain outside the grid ($violations_report)"
}
if {$antennas > 0} {
  stage_fault eco2 "$antennas antenna violations remain"
}
