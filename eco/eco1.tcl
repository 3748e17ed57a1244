source flow/backend_settings.tcl

load_stage $::env(LAYOUT_INPUT) 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
clear_faults eco1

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

# A register of the frozen netlist, by its RTL name and the suffix that synthesis added.
proc register {name} {
  global instance
  set found [array names instance [string map {[ \\[ ] \\]} $name]\$_*]
  if {[llength $found] != 1} {
    error "register $name: [llength $found] matches in the frozen database"
  }
  return $instance([lindex $found 0])
}

# The new registers take the names that synthesis of the patched RTL gave them.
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

# geometry
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets whose pins change, whose wires are routed again
set touched_nets {}
proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc lib_cell {inst} {
  return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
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
      set cell [lib_cell $load]
      if {$cell eq ""} {
        continue
      }
      if {[get_property $cell is_buffer]} {
        set polarity $inverted
      } elseif {[get_property $cell is_inverter]} {
        set polarity [expr {!$inverted}]
      } else {
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list [$output getNet] $polarity]
          lappend queue [list [$output getNet] $polarity]
        }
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

# cell MASTER NAME {PIN NET ...} OUTPUT_PIN: a new cell at POINT, with a new net on its output
proc cell {master name inputs output point} {
  global block db new_cells cell_suffix
  set inst [odb::dbInst_create $block [$db findMaster $master$cell_suffix] $name]
  if {$inst eq "NULL"} {
    error "cell $name of $master could not be created"
  }
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  set out [new_net ${name}_out]
  connect $inst $output $out
  lappend new_cells [list $inst $point]
  return $out
}

proc gate {master inputs point} {
  global eco_number
  incr eco_number
  return [cell $master eco_$eco_number $inputs Y $point]
}

# A register's value (polarity 0) or its complement (1) near POINT. The nearest copy in the
# frozen netlist feeds one new buffer or inverter, so that each frozen net gets one load at
# most in each region and its own paths keep their timing. The other polarity is made from
# that cell's output.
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

# A new scan flop on the clock and scan enable of the nearest frozen register whose name
# matches NEIGHBOURS. Its D input follows, and its scan input is joined to a chain after
# placement.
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

# Frozen cells do not move, and the fill gives way to the new cells.
remove_fillers
global_route -start_incremental

# scrubber: bad row report
set scrub_write [register u_scrubber/scrub_write]
set half_edge [register u_clock_reset/phase\[0\]]
set reset_eng [register u_clock_reset/eng_retime\[1\]]
set scrub_point [centre $scrub_write]

set write_on [signal $scrub_write 0 $scrub_point]
set write_off [signal $scrub_write 1 $scrub_point]
set half_on [signal $half_edge 0 $scrub_point]
set half_off [signal $half_edge 1 $scrub_point]
set reset_on [signal $reset_eng 0 $scrub_point]

# result_row follows scrub_row on a write, and the report follows result_row on a clk_half
# edge; a mux whose data inputs are complements is an OAI22 with the select on both sides
set result_row {}
set report_row {}
for {set bit 0} {$bit < 11} {incr bit} {
  set row [register u_scrubber/scrub_row\[$bit\]]
  set point [centre $row]
  set result [flop [synth_register u_scrubber/result_row\[$bit\]] u_scrubber/* $point]
  set d [gate OAI22x1 [list A1 $write_off A2 [signal $row 1 $point] B1 $write_on B2 [qn $result]] $point]
  connect $result D $d
  lappend result_row $result

  set report [flop [synth_register u_scrubber/scrub_report_row\[$bit\]] u_scrubber/* $point]
  set d [gate OAI22x1 [list A1 $half_off A2 [qn $result] B1 $half_on B2 [qn $report]] $point]
  connect $report D $d
  lappend report_row [gate BUFx4 [list A [qn $report]] $point]
}

# The report's complements reach the register block through a buffer each, as it lies about
# 100 um away.

# the report's banks load at each clk_half edge and reset with reset_eng
set load_off [gate OR2x4 [list A $half_off B $reset_on] $scrub_point]
set hold_off [gate OR2x4 [list A $half_on B $reset_on] $scrub_point]
set report_banks {}
for {set bank 0} {$bank < 8} {incr bank} {
  set bad [register u_scrubber/bank_bad\[$bank\]]
  set point [centre $bad]
  set report [flop [synth_register u_scrubber/scrub_report_banks\[$bank\]] u_scrubber/* $point]
  set d [gate OAI22x1 [list A1 $load_off A2 [signal $bad 1 $point] B1 $hold_off B2 [qn $report]] $point]
  connect $report D $d
  lappend report_banks [gate BUFx4 [list A [qn $report]] $point]
}

# register block: SCRUB_FIRST
set write_fire [register u_csr/csr_awready]
set read_fire [register u_csr/csr_arready]
set reset_half [register u_clock_reset/half_aligned]
set csr_point [centre [register u_csr/write_address\[0\]]]

# SCRUB_ERRORS clear: a write with a strobe set to word address 0x009
proc address_match {prefix value point} {
  set literals {}
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend literals [signal [register $prefix\[$bit\]] [expr {!(($value >> $bit) & 1)}] $point]
  }
  set low [gate AND5x1 [list A [lindex $literals 0] B [lindex $literals 1] C [lindex $literals 2] D [lindex $literals 3] E [lindex $literals 4]] $point]
  set high [gate AND5x1 [list A [lindex $literals 5] B [lindex $literals 6] C [lindex $literals 7] D [lindex $literals 8] E [lindex $literals 9]] $point]
  return [list $low $high]
}

set strobes {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend strobes [signal [register u_csr/write_strobe\[$bit\]] 0 $csr_point]
}
set strobe_any [gate OR4x1 [list A [lindex $strobes 0] B [lindex $strobes 1] C [lindex $strobes 2] D [lindex $strobes 3]] $csr_point]
lassign [address_match u_csr/write_address 0x009 $csr_point] clear_low clear_high
set clear [gate AND4x1 [list A [signal $write_fire 0 $csr_point] B $strobe_any C $clear_low D $clear_high] $csr_point]

# capture of a report with a bank bit set, while VALID is clear or on a clear
set valid [flop [synth_register u_csr/scrub_first_valid] u_csr/* $csr_point]
set report_low [gate AND4x1 [list A [lindex $report_banks 0] B [lindex $report_banks 1] C [lindex $report_banks 2] D [lindex $report_banks 3]] $csr_point]
set report_high [gate AND4x1 [list A [lindex $report_banks 4] B [lindex $report_banks 5] C [lindex $report_banks 6] D [lindex $report_banks 7]] $csr_point]
set report_any [gate NAND2x1 [list A $report_low B $report_high] $csr_point]
set clear_or_empty [gate OR2x2 [list A $clear B [qn $valid]] $csr_point]
set capture [gate AND2x2 [list A $report_any B $clear_or_empty] $csr_point]

# capture_off is low for a capture outside reset, keep_off low to keep the register
set reset_half_on [signal $reset_half 0 $csr_point]
set capture_off [gate NAND2x2 [list A $capture B [signal $reset_half 1 $csr_point]] $csr_point]
set keep_off [gate OR3x4 [list A $capture B $clear C $reset_half_on] $csr_point]

connect $valid D [gate OAI21x1 [list A1 $keep_off A2 [qn $valid] B $capture_off] $csr_point]
set first_row {}
for {set bit 0} {$bit < 11} {incr bit} {
  set point [centre [register u_csr/csr_rdata\[$bit\]]]
  set first [flop [synth_register u_csr/scrub_first_row\[$bit\]] u_csr/* $point]
  connect $first D [gate OAI22x1 [list A1 $capture_off A2 [lindex $report_row $bit] B1 $keep_off B2 [qn $first]] $point]
  lappend first_row $first
}
set first_banks {}
for {set bank 0} {$bank < 8} {incr bank} {
  set point [centre [register u_csr/csr_rdata\[[expr {16 + $bank}]\]]]
  set first [flop [synth_register u_csr/scrub_first_banks\[$bank\]] u_csr/* $point]
  connect $first D [gate OAI22x1 [list A1 $capture_off A2 [lindex $report_banks $bank] B1 $keep_off B2 [qn $first]] $point]
  lappend first_banks $first
}

# read data
# The frozen read mux gives zero at word address 0x00C and in bit 0 of VERSION (0x00B), so
# each bit that changes takes an OR of its old next state and the new term.
set read_on [gate NOR2x1 [list A [signal $read_fire 1 $csr_point] B $reset_half_on] $csr_point]
lassign [address_match u_csr/read_address 0x00C $csr_point] first_low first_high
set select_first_off [gate NAND3x2 [list A $read_on B $first_low C $first_high] $csr_point]
lassign [address_match u_csr/read_address 0x00B $csr_point] version_low version_high
set select_version [gate AND3x1 [list A $read_on B $version_low C $version_high] $csr_point]

set read_bits {}
for {set bit 0} {$bit < 11} {incr bit} {
  lappend read_bits $bit [lindex $first_row $bit]
}
for {set bank 0} {$bank < 8} {incr bank} {
  lappend read_bits [expr {16 + $bank}] [lindex $first_banks $bank]
}
lappend read_bits 31 $valid

foreach {bit first} $read_bits {
  set data [register u_csr/csr_rdata\[$bit\]]
  set point [centre $data]
  set d_pin [$data findITerm D]
  set old [$d_pin getNet]
  touch $old
  set term [gate NOR2x1 [list A $select_first_off B [qn $first]] $point]
  if {$bit == 0} {
    set d [gate OR3x1 [list A $old B $term C $select_version] $point]
  } else {
    set d [gate OR2x2 [list A $old B $term] $point]
  }
  $d_pin disconnect
  connect $data D $d
}

puts "eco1: [llength $new_cells] cells added, [llength $new_flops] of them flops"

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
      set cell [lib_cell $load]
      if {$cell eq ""} {
        continue
      }
      if {[get_property $cell is_buffer]} {
        set polarity $inverted
      } elseif {[get_property $cell is_inverter]} {
        set polarity [expr {!$inverted}]
      } else {
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $polarity]
        }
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
puts "eco1: chain lengths before [join $lengths { }]"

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
      set score [list [llength $flops] $d]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0]
          || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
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
puts "eco1: chain lengths after [join $lengths { }]"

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
puts "eco1: [dict size $touched_nets] nets touched, $rerouted of them had wires"
global_route -end_incremental -congestion_report_file $layout_dir/reports/eco1.congestion.rpt
set violations_report $layout_dir/reports/eco1.drc.rpt
detailed_route -output_drc $violations_report -droute_end_iter $route_iterations -verbose 1
lassign [router_violations $violations_report] violations supply_markers
set antennas [check_antennas -report_file $layout_dir/reports/eco1.antenna.rpt]
puts "eco1: detailed route, $violations violations outside the grid, $supply_markers in the grid, $antennas antenna violations"

# the record of the change
set record [open $layout_dir/reports/eco1.cells.txt w]
foreach entry $new_cells {
  set inst [lindex $entry 0]
  lassign [$inst getLocation] x y
  puts $record [format "%-48s %-22s %8.3f %8.3f" [plain [$inst getName]] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $record

write_stage eco1
extract_stage eco1
report_stage eco1
report_insertion eco1

if {$violations > 0} {
  stage_fault eco1 "$violations routing violations remain outside the grid ($violations_report)"
}
if {$antennas > 0} {
  stage_fault eco1 "$antennas antenna violations remain"
}
