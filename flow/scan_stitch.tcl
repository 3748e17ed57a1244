set block [ord::get_db_block]

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match ${scan_flop_to}* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
if {[llength $flops] < $scan_chains} {
  error "scan_stitch: [llength $flops] scan flops for $scan_chains chains"
}

# Chain ends at the pins
# With scan_heads_at_pins set, each chain starts at the free flop nearest to its scan_in pin,
# and with scan_tails_at_pins it ends at the one nearest to its scan_out pin, because mode func
# times those ports on clk_eng at the catch-all budget, which a wire from a slice at the east
# or west edge did not meet at the speed grade's period. The slices below are then cut from the
# other flops.
set heads {}
set tails {}
if {$scan_heads_at_pins || $scan_tails_at_pins} {
  proc pin_center {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  proc take_nearest {flops_name x y} {
    upvar 1 $flops_name flops
    set best -1
    set best_distance 0
    set index 0
    foreach entry $flops {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set found [lindex $flops $best 0]
    set flops [lreplace $flops $best $best]
    return $found
  }
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$scan_heads_at_pins} {
      lappend heads [take_nearest flops {*}[pin_center $block "scan_in\[$chain\]"]]
    }
    if {$scan_tails_at_pins} {
      lappend tails [take_nearest flops {*}[pin_center $block "scan_out\[$chain\]"]]
    }
  }
}

# order by place
# The flops are cut into vertical slices of equal count, one for each chain. A chain climbs
# the west half of its slice and comes down the east half, so that it starts and ends near
# the south edge, where scan_in and scan_out are.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set slice [lrange $flops $first $last]
  set half [expr {[llength $slice] / 2}]
  set up [lsort -integer -index 2 [lrange $slice 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $slice $half end]]
  set ordered [lmap entry [concat $up $down] {lindex $entry 0}]
  set ordered [concat [lindex $heads $chain] $ordered [lindex $tails $chain]]
  lappend chains $ordered
}

# scan enable
set enable_net [port_net $block scan_en]
foreach entry $flops {
  set pin [[lindex $entry 0] findITerm SE]
  $pin disconnect
  $pin connect $enable_net
}
foreach inst [concat $heads $tails] {
  set pin [$inst findITerm SE]
  $pin disconnect
  $pin connect $enable_net
}

# chains
set record [open $build_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set source [port_net $block "scan_in\[$chain\]"]
  foreach inst [lindex $chains $chain] {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $source
    }
  }

  # The scan output was tied low until now. The tie goes, and the port takes the last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    foreach pin [$old getITerms] {
      set inst [$pin getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $port connect $source
  set names [lmap inst [lindex $chains $chain] {$inst getName}]
  puts $record "chain $chain length [llength $names] first [lindex $names 0] last [lindex $names end]"
}
close $record

# the temporary tie
set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] != 1} {
  error "scan_stitch: [expr {[llength [$tie_net getITerms]] - 1}] scan pins are still tied"
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net
puts "scan_stitch: [llength [concat {*}$chains]] flops in $scan_chains chains"
