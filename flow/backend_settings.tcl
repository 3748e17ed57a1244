source flow/settings.tcl

set layout_dir $::env(LAYOUT_DIR)

# corners
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  lappend fast_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
set rc_rules $platform_dir/rcx_patterns.rules
set repair_dont_use {*x1p*_ASAP7_* *xp*_ASAP7_* DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* SDF* ICG*}

# clock tree
set clock_nets_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set tree_max_skew 40
set tree_max_slew 50
# the clock pins get the tree's own root buffer, and the scan enable its tree
set unbuffered_ports {clk_eng scan_clk scan_en}

# timing repair
set setup_margin 10
set hold_margin 12
set hold_buffer_percent 30

# global route
# The pin layers keep a quarter of their tracks in reserve for access. Above them the grid's via
# stacks already take their share as blockages, and a further quarter only moved overflow about.
set layer_adjustments {M2-M3 0.25 M4-M7 0.10}
# detailed routing starts only from global routes without overflow and with setup slack above this
set route_slack_floor -50

# detailed route
set route_iterations 64

# eco
# A round runs while a slack lies under its margin. Sign-off times one corner a session and
# has read setup up to 7.6 ps worse at SS and hold up to 6.5 ps worse at FF than the
# two-corner session of the flow.
set eco_rounds 2
set eco_setup_margin 12
set eco_hold_margin 10
# the hold buffer that a setup-critical path with hold to spare is given
set hold_trim_buffer BUFx2_ASAP7_75t_R
# timing left under the margins stops the stage, unless the layout's settings let it pass
set eco_timing_faults 1

# fill
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# a speed grade's own settings of the stages after placement
if {[info exists ::env(LZD_GRADE_BACKEND_SETTINGS)]} {
  source $::env(LZD_GRADE_BACKEND_SETTINGS)
}

# Every stage reads the previous database with both corners, so that setup repair sees the
# slow libraries and hold repair the fast ones. The macros have a typical view only, which
# serves both corners under the wider derate of the constraints.
proc load_stage {database clock_tree_built} {
  global slow_libs fast_libs macro_libs func_sdc platform_dir clock_nets_layer repair_dont_use
  define_corners slow fast
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
  }
  read_db $database
  set ::clock_tree_built $clock_tree_built
  read_sdc $func_sdc
  source $platform_dir/setRC.tcl
  # clock wires run on M5, not at the platform's mean of all layers
  set_wire_rc -clock -layer $clock_nets_layer
  set_dont_use $repair_dont_use
}

# Every port that switches has a buffer of its own next to the pin. Repair can take one out
# where a path has slack to spare, so each stage puts them back after its repairs.
proc is_buffer_inst {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc buffer_ports_again {} {
  global unbuffered_ports port_buffer
  set block [ord::get_db_block]
  foreach port [get_ports -quiet [all_inputs]] {
    set name [get_full_name $port]
    if {$name in $unbuffered_ports} {
      continue
    }
    set net [$block findNet $name]
    set loads [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [is_buffer_inst [lindex $loads 0]]} {
      continue
    }
    regsub -all {[^A-Za-z0-9_]} $name _ suffix
    insert_buffer -buffer_cell $port_buffer -net $name \
      -buffer_name port_buffer_$suffix -net_name port_$suffix
  }

  # An output keeps its net to itself and its buffer, so the buffer goes between the port and
  # the net that the logic drives.
  set master [[ord::get_db] findMaster $port_buffer]
  foreach port [get_ports -quiet [all_outputs]] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    if {[llength $iterms] == 1} {
      set driver [[lindex $iterms 0] getInst]
      if {[is_buffer_inst $driver] || [string match TIE* [[$driver getMaster] getName]]} {
        continue
      }
    }
    regsub -all {[^A-Za-z0-9_]} $name _ suffix
    set buffer [odb::dbInst_create $block $master port_buffer_$suffix]
    set port_net [odb::dbNet_create $block port_$suffix]
    $bterm disconnect
    $bterm connect $port_net
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        [$buffer findITerm [$mterm getName]] connect $net
      } else {
        [$buffer findITerm [$mterm getName]] connect $port_net
      }
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    puts "port buffer: $name gets port_buffer_$suffix"
  }
  global_connect
}

# A fault stops the stage, unless LAYOUT_KEEP_GOING is set for a trial run. Either way it is
# listed in the stage's faults file, which make prints.
proc stage_fault {name message} {
  global layout_dir
  set file [open $layout_dir/reports/$name.faults a]
  puts $file $message
  close $file
  puts "fault: $message"
  if {!([info exists ::env(LAYOUT_KEEP_GOING)] && $::env(LAYOUT_KEEP_GOING))} {
    error $message
  }
}

# a fault that the stage's settings let pass is listed all the same
proc record_fault {name message} {
  global layout_dir
  set file [open $layout_dir/reports/$name.faults a]
  puts $file $message
  close $file
  puts "fault, let pass: $message"
}

proc clear_faults {name} {
  global layout_dir
  file delete $layout_dir/reports/$name.faults
}

# the sum of tracks over capacity in a congestion report, which is written only for overflow
proc overflow_tracks {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set tracks 0
  foreach line [split [read $file] \n] {
    if {[regexp {congestion:([0-9]+)} $line -> count]} {
      incr tracks $count
    }
  }
  close $file
  return $tracks
}

# Markers are counted apart by whether they touch anything but the supply nets. Those on the
# supply nets alone lie in the grid's own vias, which the router neither draws nor mends.
proc router_violations {report} {
  if {![file exists $report]} {
    error "the router wrote no report of violations: $report"
  }
  set block [ord::get_db_block]
  set file [open $report]
  set signal 0
  set supply 0
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set on_signal 0
    foreach source $sources {
      if {![regexp {^net:(.*)$} $source -> name]} {
        set on_signal 1
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL" || ![$net isSpecial]} {
        set on_signal 1
      }
    }
    if {$on_signal} {
      incr signal
    } else {
      incr supply
    }
  }
  close $file
  return [list $signal $supply]
}

proc write_stage {name} {
  global layout_dir
  write_db $layout_dir/$name.odb
  write_def $layout_dir/$name.def
}

# One set of extraction rules serves both corners.
proc extract_stage {name} {
  global layout_dir rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $layout_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/$name.spef
  }
}

proc report_stage {name} {
  global layout_dir
  set report [open $layout_dir/reports/$name.timing.txt w]
  foreach corner {slow fast} {
    puts $report "corner $corner"
    puts $report "setup_wns [format %.1f [worst_slack -max -corner $corner]]"
    puts $report "setup_tns [format %.1f [total_negative_slack -max -corner $corner]]"
    puts $report "hold_wns [format %.1f [worst_slack -min -corner $corner]]"
    puts $report "hold_tns [format %.1f [total_negative_slack -min -corner $corner]]"
  }
  puts $report "slew_violations [sta::max_slew_violation_count]"
  puts $report "capacitance_violations [sta::max_capacitance_violation_count]"
  puts $report "fanout_violations [sta::max_fanout_violation_count]"
  close $report
  report_checks -path_delay max -group_path_count 10 -format end > $layout_dir/reports/$name.setup_ends.txt
  report_checks -path_delay min -group_path_count 10 -format end > $layout_dir/reports/$name.hold_ends.txt
  report_checks -path_delay max -fields {slew capacitance fanout} > $layout_dir/reports/$name.setup_path.txt
  report_checks -path_delay min -fields {slew capacitance fanout} > $layout_dir/reports/$name.hold_path.txt
  report_clock_skew > $layout_dir/reports/$name.skew.txt
  report_clock_skew -hold >> $layout_dir/reports/$name.skew.txt
  report_clock_latency > $layout_dir/reports/$name.latency.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/$name.limits.txt
  report_design_area
}

# Insertion is read at every sink, registers and macros apart, late at the slow corner and early
# at the fast one, with the derates of the constraints.
proc report_insertion {name} {
  global layout_dir
  set report [open $layout_dir/reports/$name.insertion.txt w]
  puts $report [format "%-9s %-9s %6s %8s %8s %8s %8s" clock sinks count mean_late min_late max_late mean_early]
  set macro_pins {}
  foreach macro [get_cells -quiet -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -quiet -of_objects $macro -filter "is_clock == 1 && direction == input"] {
      lappend macro_pins $pin
    }
  }
  foreach pin [concat [get_pins -quiet [all_registers -clock_pins]] $macro_pins] {
    set kind registers
    if {[string match fake* [get_property [get_property $pin instance] ref_name]]} {
      set kind macros
    }
    if {[info exists seen([get_full_name $pin])]} {
      continue
    }
    set seen([get_full_name $pin]) 1
    foreach clock [get_property $pin clocks] {
      lappend sinks([get_full_name $clock],$kind) $pin
    }
  }
  foreach key [lsort [array names sinks]] {
    lassign [split $key ,] clock kind
    set pins $sinks($key)
    set late [lmap pin $pins {get_property $pin arrival_max_rise}]
    set early [lmap pin $pins {get_property $pin arrival_min_rise}]
    puts $report [format "%-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $clock $kind [llength $pins] \
      [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
      [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
  }
  close $report
}
