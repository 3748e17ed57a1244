# shared loading for the project's own timing and power scripts, run in openroad

proc own_fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc own_capture {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    own_fail "$args: $message"
  }
  return $text
}

proc own_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    own_fail "environment variable $name is not set"
  }
  return $::env($name)
}

proc own_file {path} {
  if {![file isfile $path]} {
    own_fail "missing file $path"
  }
  return $path
}

# Every threshold voltage at one corner. The date tags are named, because the FF corner also
# carries a later SIMPLE_RVT file whose cells would load twice.
proc own_corner_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # the macros have a typical view only, so every corner uses it
  lappend files $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeregfile_128x64.lib
  foreach file $files {
    own_file $file
  }
  return $files
}

proc own_corner_lefs {} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  set files [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend files $lef_dir/fakeram7_2048x39.lef $lef_dir/fakeregfile_128x64.lef
  return $files
}

# The design with its parasitics from LZD_SPEF. Where that is empty they are extracted here
# from LZD_DEF with the kit's rules, or estimated from a DEF without wires, and the report says
# which of these was read.
proc own_load_design {corner sdc} {
  set netlist [own_env LZD_NETLIST]
  set spef ""
  if {[info exists ::env(LZD_SPEF)]} {
    set spef $::env(LZD_SPEF)
  }

  foreach lef [own_corner_lefs] {
    read_lef [own_file $lef]
  }
  foreach lib [own_corner_libraries $corner] {
    read_liberty $lib
  }

  if {$spef ne ""} {
    read_verilog [own_file $netlist]
    if {[catch {link_design lzd_engine} message]} {
      own_fail "link of $netlist: $message"
    }
    set ::own_parasitics "SPEF $spef"
  } else {
    set def [own_file [own_env LZD_DEF]]
    read_def $def
    set ::own_parasitics "extracted here from $def"
  }

  set ::clock_tree_built 1
  if {[catch {read_sdc [own_file $sdc]} message]} {
    own_fail "SDC $sdc: $message"
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  if {$spef ne ""} {
    if {[catch {read_spef [own_file $spef]} message]} {
      own_fail "SPEF $spef: $message"
    }
  } elseif {[own_routed_wires] > 0} {
    set rules [own_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
    if {[catch {extract_parasitics -ext_model_file $rules} message]} {
      own_fail "extraction on [own_env LZD_DEF]: $message"
    }
  } else {
    # a DEF without wires can only be estimated, which the report states
    estimate_parasitics -placement
    set ::own_parasitics "estimated from the placement in [own_env LZD_DEF], no routing"
  }
  puts "corner $corner, SDC $sdc"
  puts "parasitics: $::own_parasitics"
  own_check_annotation
}

proc own_routed_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# A SPEF that misses loaded nets of the netlist gives wrong figures, so it fails here. Drivers
# with no load (unused carry outputs, the tree's dummy loads, unread inputs) carry no parasitics.
proc own_check_annotation {} {
  set report [own_capture report_parasitic_annotation -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} {
    own_fail "unreadable parasitic annotation report"
  }
  set missing {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      own_fail "unknown driver $name in the parasitic annotation report"
    }
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
      lappend missing $name
    }
  }
  puts "parasitic annotation: $listed drivers without parasitics, [llength $missing] of them with loads"
  if {[llength $missing] > 0} {
    own_fail "loaded drivers without parasitics: [lrange $missing 0 9]"
  }
}
