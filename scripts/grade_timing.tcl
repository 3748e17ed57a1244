source [file join [file dirname [info script]] own_load.tcl]

set mode [own_env LZD_MODE]
set corner [own_env LZD_CORNER]
set out_dir [own_env LZD_OUT]
set path_counts [dict create max [own_env LZD_SETUP_PATHS] min [own_env LZD_HOLD_PATHS]]
file mkdir $out_dir

# layout and parasitics
# the kit's libraries warn on every timing group of an output pin
suppress_message STA 1212
foreach lib [own_corner_libraries $corner] {
  read_liberty $lib
}
set odb [own_file [own_env LZD_ODB]]
if {[catch {read_db $odb} message]} {
  own_fail "database $odb: $message"
}
# The parasitics are read before the constraints, so that the port budgets count from the
# mean clock arrival of the extracted tree.
set spef [own_file [own_env LZD_SPEF]]
if {[catch {read_spef $spef} message]} {
  own_fail "SPEF $spef: $message"
}

# constraints
set ::clock_tree_built 1
set sdc [own_file [own_env LZD_SDC]]
if {[catch {read_sdc $sdc} message]} {
  own_fail "SDC $sdc: $message"
}
puts "mode $mode, corner $corner, SDC $sdc"
puts "parasitics: SPEF $spef"
own_check_annotation

set periods {}
foreach clock [all_clocks] {
  lappend periods "[get_name $clock] [format %.0f [get_property $clock period]] ps"
}
puts "clocks: [join $periods {, }]"

# Every register must see a rising edge of a clock of the mode. In mode shift the kit's ICG
# cells stop it: with SE at 1 the analysis disables their unconditioned CLK to GCLK arc by the
# constant, and the conditioned arc that stays carries the falling edge only.
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "register clock pins: [llength $clock_pins], [llength $unclocked] without a rising clock arrival"
if {[llength $unclocked] > 0} {
  own_fail "[llength $unclocked] register clock pins have no rising clock arrival, so nothing they launch or capture is timed: [lrange $unclocked 0 4]"
}

# classes
set scan_ports {scan_in* scan_en scan_mode}
set sram_masters {fakeram7_2048x39 fakeregfile_128x64}
set port_prefixes {s_in_ csr_ m_out_ m_rf_}

proc master {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

proc path_class {start end launch capture} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [get_property $start is_port]
  set end_port [get_property $end is_port]

  if {[regexp {/(SI|SE)$} $end_name] || ($end_port && [string match scan_out* $end_name])} {
    return scan
  }
  if {$start_port} {
    foreach pattern $::scan_ports {
      if {[string match $pattern $start_name]} {
        return scan
      }
    }
  }
  if {[master $start] in $::sram_masters || [master $end] in $::sram_masters} {
    return "SRAM pins"
  }
  if {[string match ICG* [master $end]] && [regexp {/ENA$} $end_name]} {
    return "clock-gate enables"
  }
  if {$start_port || $end_port} {
    set port [expr {$start_port ? $start_name : $end_name}]
    foreach prefix $::port_prefixes {
      if {[string match $prefix* $port]} {
        return "port $prefix"
      }
    }
    return "port reset/other"
  }
  return "$launch->$capture"
}

# A summary line from a full_clock_expanded report with the fanout, cap and slew fields, so
# that its figures are those the report shows. Every line must be understood. Data path delay
# counts from the launching clock pin, or from the external delay of a port, and the launching
# register's clock-to-output arc is no logic stage.
proc read_path_report {text start} {
  set section launch
  set items {launch {} capture {}}
  set edges {}
  set crpr 0.0
  set arrival ""
  foreach line [split $text "\n"] {
    set line [string trimright $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^\s*Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$} $line]
        || [regexp {^(Startpoint|Endpoint|Path Group|Path Type): } $line] || [regexp {^\s+\(.*\)$} $line]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time$} $line -> time]} {
      if {$section eq "launch"} {
        set arrival $time
        set section capture
      }
      continue
    }
    if {[regexp {^\s*-?[0-9.]+\s+(data required time|slack \((MET|VIOLATED)\))$} $line]} {
      continue
    }
    if {[regexp {^\s*((?:-?[0-9.]+\s+)*)(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\(([^)]+)\)$} $line -> numbers time - pin cell]} {
      dict lappend items $section [list pin $time $pin $cell [llength $numbers]]
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^] )?(.+)$} $line -> delay time event]} {
      if {[regexp {^clock \S+ \((rise|fall) edge\)$} $event]} {
        dict set edges $section $time
      } elseif {$event eq "clock reconvergence pessimism"} {
        set crpr $delay
      } elseif {$event ni {"clock source latency" "input external delay" "output external delay" "clock uncertainty"
                           "library setup time" "library hold time" "library recovery time" "library removal time"
                           "max_delay" "min_delay"}} {
        own_fail "unknown line in the report from $start: $line"
      }
      dict lappend items $section [list event $time $event]
      continue
    }
    own_fail "unknown line in the report from $start: $line"
  }
  if {$arrival eq ""} {
    own_fail "no data arrival time in the report from $start"
  }

  set launch [dict get $items launch]
  set index [lsearch -exact -index 2 $launch $start]
  if {$index < 1} {
    own_fail "startpoint $start not found in its report"
  }
  set delay [expr {$arrival - [lindex $launch $index-1 1]}]
  set stages 0
  foreach item [lrange $launch $index+1 end] {
    lassign $item kind time pin cell numbers
    if {$kind eq "pin" && $numbers == 4 && $cell ni {in out}} {
      incr stages
    }
  }

  # latency from the clock edge to the last clock pin before the data path
  set launch_latency ""
  if {[dict exists $edges launch]} {
    foreach item [lrange $launch 0 $index-1] {
      if {[lindex $item 0] eq "pin" || [lindex $item 2] eq "clock source latency"} {
        set launch_latency [expr {[lindex $item 1] - [dict get $edges launch]}]
      }
    }
  }
  set capture_latency ""
  if {[dict exists $edges capture]} {
    foreach item [dict get $items capture] {
      if {[lindex $item 0] eq "pin" || [lindex $item 2] eq "clock source latency"} {
        set capture_latency [expr {[lindex $item 1] - [dict get $edges capture]}]
      }
    }
  }
  set skew ""
  if {$launch_latency ne "" && $capture_latency ne ""} {
    set skew [expr {$capture_latency - $launch_latency}]
  }
  return [dict create delay $delay stages $stages launch $launch_latency capture $capture_latency skew $skew crpr $crpr]
}

proc figure {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

proc csv_line {fields} {
  set quoted {}
  foreach field $fields {
    if {[string first , $field] >= 0 || [string first \" $field] >= 0} {
      set field "\"[string map {\" \"\"} $field]\""
    }
    lappend quoted $field
  }
  return [join $quoted ,]
}

# every endpoint's worst path, failing or not
set checks [dict create max setup min hold]
set failing [dict create]
set worst_paths [dict create]
set totals [dict create]
foreach side {max min} {
  set sta_worst [worst_slack -$side]
  set sta_total [total_negative_slack -$side]
  set path_ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
  set seen [dict create]
  set rows {}
  set summaries {}
  foreach path_end $path_ends {
    set end [get_property $path_end endpoint]
    set end_name [get_full_name $end]
    if {[dict exists $seen $end_name]} {
      continue
    }
    dict set seen $end_name 1
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    if {[dict size $seen] <= [dict get $path_counts $side]} {
      lappend summaries [list $slack [get_full_name $start] $end_name]
    }
    if {$slack >= 0} {
      continue
    }
    set launch [clock_name [get_property $path_end startpoint_clock]]
    set capture [clock_name [get_property $path_end endpoint_clock]]
    lappend rows [list [path_class $start $end $launch $capture] $slack [get_full_name $start] $end_name $launch $capture]
  }

  # The classes must add up to the analysis' own figures, or some endpoints were not listed.
  set total 0.0
  foreach row $rows {
    set total [expr {$total + [lindex $row 1]}]
  }
  if {abs($total - $sta_total) > 0.5} {
    own_fail "[dict get $checks $side]: listed endpoints give TNS $total ps, the analysis $sta_total ps"
  }
  if {[llength $rows] > 0 && abs([lindex $rows 0 1] - $sta_worst) > 0.05} {
    own_fail "[dict get $checks $side]: worst listed endpoint [lindex $rows 0 1] ps, the analysis $sta_worst ps"
  }
  puts [format "%s: %d endpoints timed, %d failing, WNS %.1f ps, TNS %.1f ps" \
    [dict get $checks $side] [dict size $seen] [llength $rows] $sta_worst $sta_total]
  dict set failing $side $rows
  dict set worst_paths $side $summaries
  dict set totals $side [list $sta_worst $sta_total]
}

# failing endpoints and their classes
set fixed_classes [list scan "SRAM pins" "clock-gate enables"]
foreach prefix $port_prefixes {
  lappend fixed_classes "port $prefix"
}
lappend fixed_classes "port reset/other"

set table [open $out_dir/classes.txt w]
set table_csv [open $out_dir/classes.csv w]
puts $table "mode $mode, corner $corner, [join $periods {, }]"
puts $table [format "%-6s %-22s %10s %12s %10s" check class "WNS (ps)" "TNS (ps)" endpoints]
puts $table_csv [csv_line {mode corner check class wns_ps tns_ps endpoints}]
dict for {side rows} $failing {
  set check [dict get $checks $side]
  set csv [open $out_dir/endpoints_$check.csv w]
  puts $csv [csv_line {mode corner check class slack_ps startpoint endpoint launch capture}]
  set classes [dict create]
  foreach row $rows {
    lassign $row class slack start end launch capture
    puts $csv [csv_line [list $mode $corner $check $class [format %.1f $slack] $start $end $launch $capture]]
    if {[dict exists $classes $class]} {
      lassign [dict get $classes $class] worst total count
      dict set classes $class [list [expr {min($worst, $slack)}] [expr {$total + $slack}] [incr count]]
    } else {
      dict set classes $class [list $slack $slack 1]
    }
  }
  close $csv

  set order {}
  foreach class $fixed_classes {
    if {[dict exists $classes $class]} {
      lappend order $class
    }
  }
  foreach class [lsort [dict keys $classes]] {
    if {$class ni $fixed_classes} {
      lappend order $class
    }
  }
  foreach class $order {
    lassign [dict get $classes $class] worst total count
    puts $table [format "%-6s %-22s %10.1f %12.1f %10d" $check $class $worst $total $count]
    puts $table_csv [csv_line [list $mode $corner $check $class [format %.1f $worst] [format %.1f $total] $count]]
  }
  # the worst slack of the whole check, met or not
  lassign [dict get $totals $side] worst total
  puts $table [format "%-6s %-22s %10.1f %12.1f %10d" $check "all endpoints" $worst $total [llength $rows]]
  puts $table_csv [csv_line [list $mode $corner $check "all endpoints" [format %.1f $worst] [format %.1f $total] [llength $rows]]]
}
close $table
close $table_csv

# worst paths, summary lines then full reports
set fields {input_pins slew cap fanout}
dict for {side summaries} $worst_paths {
  set check [dict get $checks $side]
  set lines {}
  set texts {}
  foreach summary $summaries {
    lassign $summary search_slack start end
    set from [get_ports -quiet $start]
    if {$from eq ""} {
      set from [get_pins $start]
    }
    set to [get_ports -quiet $end]
    if {$to eq ""} {
      set to [get_pins $end]
    }
    set text [own_capture report_checks -path_delay $side -from $from -to $to \
      -format full_clock_expanded -fields $fields -digits 1]
    # the report must show the path that the search found
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      own_fail "no slack in the $check report from $start to $end"
    }
    if {abs($slack - $search_slack) > 0.1} {
      own_fail "the $check report from $start to $end gives $slack ps, the search $search_slack ps"
    }
    set path [read_path_report $text $start]
    lappend lines [format "%2d slack %7.1f  delay %6.1f  stages %2d  launch %6s  capture %6s  skew %6s  crpr %5s  %s -> %s" \
      [expr {[llength $lines] + 1}] $slack [dict get $path delay] [dict get $path stages] \
      [figure [dict get $path launch]] [figure [dict get $path capture]] [figure [dict get $path skew]] \
      [figure [dict get $path crpr]] $start $end]
    lappend texts $text
  }

  set report [open $out_dir/paths_$check.txt w]
  puts $report "worst $check paths, one per endpoint, mode $mode, corner $corner, [join $periods {, }]"
  puts $report "slack, data path delay, logic stages (cell outputs after the startpoint), launch and capture clock latency,"
  puts $report "skew (capture minus launch) and CRPR as the report applies it, in ps"
  puts $report [join $lines "\n"]
  foreach text $texts {
    puts $report ""
    puts $report $text
  }
  close $report
}

puts "done: mode $mode, corner $corner, tables in $out_dir"
