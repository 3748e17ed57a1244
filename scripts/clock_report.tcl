source [file join [file dirname [info script]] own_load.tcl]

set corner [own_env LZD_CORNER]
set out_dir [own_env LZD_OUT]
file mkdir $out_dir
own_load_design $corner [own_env LZD_SDC]

# limits of the specification, in ps
set insertion_limit 350.0
set skew_limit 80.0
set functional_clocks {clk_eng clk_half clk_qtr}

# Skew and insertion are nominal figures of the built tree, so the SDC's derates are taken off
# before any arrival is read.
unset_timing_derate

foreach name $functional_clocks {
  if {[llength [get_clocks -quiet $name]] != 1} {
    own_fail "clock $name is not defined by the SDC"
  }
}

# sinks of the functional clocks, by clock pin, because a queue macro has two
set sink_clock [dict create]
set sink_arrival [dict create]
set instance_pins [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_full_name [get_property $pin clocks]]
  set clocks [lsearch -all -inline -regexp $clocks {^clk_(eng|half|qtr)$}]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  if {[llength $clocks] > 1} {
    own_fail "[get_full_name $pin] is reached by several clocks: $clocks"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    own_fail "no clock arrival at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  dict set sink_clock $name [lindex $clocks 0]
  dict set sink_arrival $name $arrival
  dict lappend instance_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
puts "sinks: [dict size $sink_clock] clock pins of the functional clocks, $unclocked register clock pins on no functional clock"

# insertion and skew by clock
set failures {}
set report [open $out_dir/clocks_$corner.csv w]
puts $report "corner,clock,sinks,least_ps,mean_ps,greatest_ps,skew_ps,latest_pin,earliest_pin"
foreach name $functional_clocks {
  set count 0
  set total 0.0
  set least 1e9
  set greatest -1e9
  dict for {sink clock} $sink_clock {
    if {$clock ne $name} {
      continue
    }
    set arrival [dict get $sink_arrival $sink]
    incr count
    set total [expr {$total + $arrival}]
    if {$arrival < $least} {
      set least $arrival
      set earliest $sink
    }
    if {$arrival > $greatest} {
      set greatest $arrival
      set latest $sink
    }
    if {$arrival > $insertion_limit} {
      lappend failures [format "insertion %.1f ps at %s (%s) over %.0f ps" $arrival $sink $name $insertion_limit]
    }
  }
  if {$count == 0} {
    own_fail "clock $name reaches no sink"
  }
  set skew [expr {$greatest - $least}]
  set mean [expr {$total / $count}]
  puts $report [format "%s,%s,%d,%.1f,%.1f,%.1f,%.1f,%s,%s" $corner $name $count $least $mean $greatest $skew $latest $earliest]
  puts [format "insertion $corner: %-8s %6d %8.1f %8.1f %8.1f %8.1f %s %s" $name $count $least $mean $greatest $skew $latest $earliest]
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps within %s over %.0f ps" $skew $name $skew_limit]
  }
}
close $report

# Register pairs crossing between clk_eng and a divided clock, found from the fan-in of each
# sink's data pins. Scan inputs are left out, because scan_en holds them off in mode func.
set pairs_file [open $out_dir/crossing_pairs_$corner.csv w]
puts $pairs_file "corner,launch_pin,capture_pin,launch_clock,capture_clock,launch_ps,capture_ps,skew_ps"
set pair_count 0
set seen [dict create]
set worst_skew 0.0
set worst_pair ""
dict for {instance clock_pins} $instance_pins {
  set cell [get_cells -of_objects [lindex $clock_pins 0]]
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {$port in {SI SE} || [get_property $pin is_clock]} {
      continue
    }

    # the clock pin that captures this data pin; a two-clock macro is asked through its timing check
    if {[llength $clock_pins] == 1} {
      set capture [get_full_name [lindex $clock_pins 0]]
    } else {
      set ends [find_timing_paths -to $pin -path_delay max]
      if {[llength $ends] == 0} {
        continue
      }
      set end_clock [get_full_name [get_property [lindex $ends 0] endpoint_clock]]
      set capture ""
      foreach clock_pin $clock_pins {
        if {[dict get $sink_clock [get_full_name $clock_pin]] eq $end_clock} {
          set capture [get_full_name $clock_pin]
        }
      }
      if {$capture eq ""} {
        own_fail "no clock pin of $instance captures [get_full_name $pin] on $end_clock"
      }
    }
    set capture_clock [dict get $sink_clock $capture]

    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set launch [get_full_name $start]
      if {![dict exists $sink_clock $launch] || [dict exists $seen "$launch $capture"]} {
        continue
      }
      dict set seen "$launch $capture" 1
      set launch_clock [dict get $sink_clock $launch]
      if {($launch_clock eq "clk_eng") == ($capture_clock eq "clk_eng")} {
        continue
      }
      set launch_arrival [dict get $sink_arrival $launch]
      set capture_arrival [dict get $sink_arrival $capture]
      set skew [expr {$launch_arrival - $capture_arrival}]
      puts $pairs_file [format "%s,%s,%s,%s,%s,%.1f,%.1f,%.1f" $corner $launch $capture $launch_clock \
        $capture_clock $launch_arrival $capture_arrival $skew]
      incr pair_count
      if {abs($skew) > abs($worst_skew)} {
        set worst_skew $skew
        set worst_pair "$launch -> $capture"
      }
      if {abs($skew) > $skew_limit} {
        lappend failures [format "crossing skew %.1f ps from %s to %s over %.0f ps" $skew $launch $capture $skew_limit]
      }
    }
  }
}
close $pairs_file
if {$pair_count == 0} {
  own_fail "no register pair crosses between clk_eng and a divided clock"
}
puts [format "crossings $corner: %d register pairs, worst skew %.1f ps (%s)" $pair_count $worst_skew $worst_pair]

if {[llength $failures] > 0} {
  puts "clock report $corner: [llength $failures] misses, the first ten:"
  foreach failure [lrange $failures 0 9] {
    puts "  $failure"
  }
  own_fail "clock insertion or skew over the limits at corner $corner"
}
puts "PASS: clock insertion and skew within the limits at corner $corner"
