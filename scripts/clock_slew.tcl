source [file join [file dirname [info script]] own_load.tcl]

set corner [own_env LZD_CORNER]
set mode [own_env LZD_MODE]
set sdc [own_file [own_env LZD_SDC]]

# Clock-path slew limits as the SDC states them, read from its text and from the files that it
# sources, before any tool reads it.
proc sdc_files {path} {
  set files [list $path]
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach {line target} [regexp -all -inline -line {^\s*source\s+(\S+)} $text] {
    if {[string match {*[$[]*} $target]} {
      own_fail "$path sources $target, which cannot be read without running the SDC"
    }
    lappend files {*}[sdc_files [own_file $target]]
  }
  return $files
}

set limit_lines {}
foreach file [sdc_files $sdc] {
  set handle [open $file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^\s*set_max_transition\M} $line]} {
      if {[string match *\\ $line]} {
        own_fail "$file:$number: a continued set_max_transition line is not read by this script"
      }
      puts "$file:$number: $line"
      if {[string first -clock_path $line] >= 0} {
        lappend limit_lines $line
      }
    }
  }
  close $handle
}
if {[llength $limit_lines] == 0} {
  puts "mode $mode: no set_max_transition -clock_path in [join [sdc_files $sdc] {, }], so no clock-path slew limit to measure"
  puts "PASS: mode $mode has no clock-path slew limit"
  exit 0
}

own_load_design $corner $sdc

# limit by clock
set limits [dict create]
foreach line $limit_lines {
  set words [lrange $line 1 end]
  set value ""
  set objects ""
  set position 0
  while {$position < [llength $words]} {
    set word [lindex $words $position]
    if {$word in {-clock_path -rise -fall}} {
      incr position
      continue
    }
    if {$word eq "-data_path"} {
      own_fail "a limit for both clock and data paths is not read: $line"
    }
    if {$value eq ""} {
      set value $word
    } else {
      set objects [lrange $words $position end]
      break
    }
    incr position
  }
  if {![string is double -strict $value] || $objects eq ""} {
    own_fail "unparsed limit: $line"
  }
  set clocks [uplevel #0 [list subst [join $objects]]]
  foreach clock $clocks {
    set name [get_full_name $clock]
    if {[llength [get_clocks -quiet $name]] != 1} {
      own_fail "the limit names $name, which is no clock: $line"
    }
    if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
      dict set limits $name $value
    }
  }
}
dict for {name value} $limits {
  puts "limit: $value ps on the clock paths of $name"
}

# every pin of the clock networks
set checked 0
set failures {}
set worst_margin 1e9
set report [open [own_env LZD_OUT]/clock_slew_${mode}_$corner.txt w]
puts $report "# slew at every clock network pin, mode $mode, corner $corner, parasitics: $::own_parasitics"
puts $report "# columns: pin cell clock slew_ps limit_ps"
foreach pin [get_pins -hier *] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  foreach clock $clocks {
    set name [get_full_name $clock]
    if {![dict exists $limits $name]} {
      continue
    }
    set limit [dict get $limits $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts $report [format "%s %s %s %.1f %.1f" [get_full_name $pin] $cell $name $slew $limit]
    incr checked
    set margin [expr {$limit - $slew}]
    if {$margin < $worst_margin} {
      set worst_margin $margin
      set worst_pin "[get_full_name $pin] ($cell, $name, [format %.1f $slew] ps)"
    }
    if {$slew > $limit} {
      lappend failures [format "%s (%s, %s) %.1f ps over %.1f ps" [get_full_name $pin] $cell $name $slew $limit]
    }
  }
}
close $report
if {$checked == 0} {
  own_fail "no clock network pin found for the limited clocks"
}
puts [format "mode $mode corner $corner: %d clock pins, least margin %.1f ps at %s" $checked $worst_margin $worst_pin]
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 9] {
    puts "  $failure"
  }
  own_fail "[llength $failures] clock pins over their slew limit in mode $mode at corner $corner"
}
puts "PASS: clock-path slew within the limit in mode $mode at corner $corner"
