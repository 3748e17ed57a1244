set block [ord::get_db_block]
set db [ord::get_db]

# The swapped flops keep their instance names, so that equivalence pairs them with the RTL.
# Their scan pins hang on one tie cell until the chains are stitched after global placement.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

proc scan_skipped {name} {
  foreach pattern $::scan_skip {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ${scan_flop_from}* $master] && ![scan_skipped [string map {\\ {}} [$inst getName]]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp "^${scan_flop_from}(\\d+)_(.*)\$" $master -> drive kind]} {
    error "scan_swap: no scan twin is known for $master"
  }
  set twin [$db findMaster ${scan_flop_to}${drive}_${kind}]
  if {$twin eq "NULL"} {
    error "scan_swap: ${scan_flop_to}${drive}_${kind} is not in the libraries"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SI] connect $tie_net
  [$scan findITerm SE] connect $tie_net
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASRHQN* $master] && ![scan_skipped [string map {\\ {}} [$inst getName]]]} {
    incr left
  }
}
puts "scan_swap: $swapped flops swapped, $left plain flops left"
if {$left} {
  error "scan_swap: $left flops without a scan twin remain"
}
