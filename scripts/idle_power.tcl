source [file join [file dirname [info script]] own_load.tcl]

set corner [own_env LZD_CORNER]
set out_dir [own_env LZD_OUT]
set sustained_activity [own_file [own_env LZD_ACTIVITY_SUSTAINED]]
set idle_activity [own_file [own_env LZD_ACTIVITY_IDLE]]
set windows [own_file [own_env LZD_WINDOWS]]
file mkdir $out_dir
own_load_design $corner [own_env LZD_SDC]

# limit of the specification: idle standard-cell power against full load
set idle_limit_pct 15.0

# exact net names, so that no name is read as a pattern
set ::own_nets [dict create]
foreach net [get_nets *] {
  dict set ::own_nets [get_full_name $net] $net
}

# clock sources take their activity from the SDC's clocks
set ::own_clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend ::own_clock_ports [get_full_name $source]
  }
}

# Activity is given per ps by the activity files; the timer takes a density per its own time
# unit, which is the ps of the kit's libraries.
proc own_net_activity {density duty names} {
  set nets {}
  foreach name $names {
    if {[dict exists $::own_nets $name]} {
      lappend nets [dict get $::own_nets $name]
    } else {
      incr ::own_activity_missing
      lappend ::own_activity_missing_names $name
    }
  }
  if {[llength $nets] == 0} {
    return
  }
  set pins [get_pins -quiet -of_objects $nets]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  set inputs {}
  foreach port [get_ports -quiet -of_objects $nets -filter "direction == input"] {
    if {[get_full_name $port] ni $::own_clock_ports} {
      lappend inputs $port
    }
  }
  if {[llength $inputs] > 0} {
    set_power_activity -input_ports $inputs -density $density -duty $duty
  }
  incr ::own_activity_set [llength $nets]
}

# standard-cell power of one window: the total less the macros and pads
proc own_window_power {window file} {
  set ::own_activity_set 0
  set ::own_activity_missing 0
  set ::own_activity_missing_names {}
  source $file
  if {$::own_activity_set == 0} {
    own_fail "no activity applied from $file"
  }
  puts "activity $window: $::own_activity_set of $::own_activity_nets simulated nets applied from $file over [expr {$::own_activity_window_ps / 1000.0}] ns, $::own_activity_missing not in the netlist"
  # A DEF names a few nets otherwise than its Verilog netlist, but more than a few missing nets
  # mean that the activity was simulated on another netlist.
  if {$::own_activity_missing > 0} {
    puts "nets not found: [lrange $::own_activity_missing_names 0 9]"
  }
  if {$::own_activity_missing > 0.001 * $::own_activity_nets} {
    own_fail "$::own_activity_missing simulated nets are not in the netlist, so the activity belongs to another netlist"
  }
  set report [own_capture report_power]
  set groups [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
      own_fail "report_power has no $group line for the $window window"
    }
  }
  set cells [expr {([dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]) * 1000.0}]
  puts [format "power $window: standard cells %.4f mW (sequential %.4f, combinational %.4f, clock %.4f), macros %.4f mW left out" \
    $cells [expr {[dict get $groups Sequential] * 1000.0}] [expr {[dict get $groups Combinational] * 1000.0}] \
    [expr {[dict get $groups Clock] * 1000.0}] [expr {[dict get $groups Macro] * 1000.0}]]
  set ::own_window_groups($window) [list [expr {[dict get $groups Sequential] * 1000.0}] \
    [expr {[dict get $groups Combinational] * 1000.0}] [expr {[dict get $groups Clock] * 1000.0}] \
    [expr {[dict get $groups Macro] * 1000.0}]]
  set ::own_window_nets($window) [list $::own_activity_nets $::own_activity_set $::own_activity_missing \
    [expr {$::own_activity_window_ps / 1000.0}]]
  return [list $cells $report $::own_activity_set $::own_activity_missing]
}

set handle [open $windows]
set window_text [read $handle]
close $handle
puts "activity source: the testbench's workload run on $::env(LZD_NETLIST) in the simulator, windows from its FIGURE lines:"
puts [string trim $window_text]

set sustained [own_window_power sustained $sustained_activity]
set idle [own_window_power idle $idle_activity]
if {[lindex $sustained 2] != [lindex $idle 2]} {
  own_fail "the two windows annotate different nets ([lindex $sustained 2] and [lindex $idle 2])"
}
set sustained_mw [lindex $sustained 0]
set idle_mw [lindex $idle 0]
if {$sustained_mw <= 0.0} {
  own_fail "no standard-cell power in the sustained window"
}
set ratio [expr {100.0 * $idle_mw / $sustained_mw}]

set report [open $out_dir/idle_power.txt w]
puts $report "idle standard-cell power against the sustained workload, corner $corner"
puts $report "netlist $::env(LZD_NETLIST), parasitics: $::own_parasitics"
puts $report "activity: the testbench's workload run in the simulator, windows:"
puts $report [string trim $window_text]
puts $report [format "sustained window: standard cells %.4f mW" $sustained_mw]
puts $report [format "idle window: standard cells %.4f mW" $idle_mw]
puts $report [format "idle / sustained: %.2f%% against a limit of %.0f%%" $ratio $idle_limit_pct]
puts $report "\nsustained window:\n[lindex $sustained 1]\nidle window:\n[lindex $idle 1]"
close $report

# one row a window for the hand-off record
set window_times [dict create]
foreach line [split $window_text "\n"] {
  if {[regexp {^FIGURE (sustained|idle)_(start|end)_ns\s+(\S+)$} [string trim $line] -> name edge time]} {
    dict set window_times $name $edge $time
  }
}
set table [open $out_dir/idle_power_windows.csv w]
puts $table "window,start_ns,end_ns,activity_ns,activity_file,simulated_nets,nets_applied,nets_missing,sequential_mw,combinational_mw,clock_mw,standard_cells_mw,macros_mw"
foreach {window result file} [list sustained $sustained $sustained_activity idle $idle $idle_activity] {
  foreach edge {start end} {
    if {![dict exists $window_times $window $edge]} {
      own_fail "no ${window}_${edge}_ns line in $windows"
    }
  }
  lassign $::own_window_nets($window) simulated applied missing activity_ns
  lassign $::own_window_groups($window) sequential combinational clock macros
  puts $table [format "%s,%s,%s,%.1f,%s,%d,%d,%d,%.4f,%.4f,%.4f,%.4f,%.4f" $window \
    [dict get $window_times $window start] [dict get $window_times $window end] $activity_ns $file \
    $simulated $applied $missing $sequential $combinational $clock [lindex $result 0] $macros]
}
close $table

puts [format "idle / sustained standard-cell power: %.4f / %.4f mW = %.2f%%, limit %.0f%%" $idle_mw $sustained_mw $ratio $idle_limit_pct]
if {$ratio > $idle_limit_pct} {
  own_fail [format "idle power %.2f%% of the sustained workload, over %.0f%%" $ratio $idle_limit_pct]
}
puts "PASS: idle standard-cell power within the limit"
