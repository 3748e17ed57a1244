# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M9 straps
# The first M9 strap is centred 1 um in from the core edge, so that the narrow queue macros
# flush with the west edge lie under one strap of each net. One cut on each level keeps the stacks from
# the rails narrow, because every one of them stands in the signal layers M3 to M7.
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] $top_strap_layer] \
  -max_rows $stack_cuts -max_columns $stack_cuts

# macros
# The cross grid stops at every macro, which left the M9 straps over the bank row and the
# queue macros joined only at the row's edges, and the drop at the macros at 51% and 76%.
# Each macro has a grid of its own, with M8 straps on the lines of the cross straps.
set cross_pitch [expr {$cross_strap_rows * $row_height}]
set cross_spacing [expr {($cross_strap_rows / 2) * $row_height - $cross_strap_width}]
set cross_first [expr {$core_ly + 4 * $row_height}]
set macro_index 0
foreach inst [concat $banks $queues] {
  set grid_name macro_$macro_index
  set origin [expr {[[$inst getBBox] yMin] / double($dbu)}]
  set offset [expr {$cross_first - $origin}]
  set offset [expr {$offset - floor($offset / $cross_pitch) * $cross_pitch}]
  regsub -all {[][\\.^$*+?(){}|/]} [$inst getName] {\\&} pattern
  define_pdn_grid -name $grid_name -macro -instances [list "^$pattern\$"] \
    -voltage_domains CORE -halo $macro_halo
  add_pdn_stripe -grid $grid_name -layer $cross_strap_layer -width $cross_strap_width \
    -pitch $cross_pitch -spacing $cross_spacing -offset $offset
  add_pdn_connect -grid $grid_name -layers [list $macro_pin_layer $top_strap_layer] \
    -max_rows $stack_cuts -max_columns $stack_cuts
  add_pdn_connect -grid $grid_name -layers [list $cross_strap_layer $top_strap_layer] -cut_pitch $m8_m9_cut_pitch
  incr macro_index
}

# M8 cross straps
# The M8 straps lie in a grid of their own, centred on rails of their own net (the offset is
# the centre line, four rows up), and are narrow enough to pass between the stacks of the
# other net. Inside the rail grid, pdngen takes M8 for the rails' next layer and fails its
# channel repair between the macros.
define_pdn_grid -name cross -voltage_domains CORE
add_pdn_stripe -grid cross -layer $cross_strap_layer -width $cross_strap_width \
  -pitch $cross_pitch -spacing $cross_spacing -offset [expr {$cross_first - $core_ly}]
add_pdn_stripe -grid cross -layer $top_strap_layer -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset
# Each cross strap lies on a rail of its own net, so the rail's single V8 cut stands at the
# centre of the strap's via array. The wide cut pitch keeps the array's two rows and even
# number of columns clear of that cut by more than the V8 spacing of 57 nm.
add_pdn_connect -grid cross -layers [list $cross_strap_layer $top_strap_layer] -cut_pitch $m8_m9_cut_pitch

# Untrimmed, the straps of both kinds of grid run to the halos, where they are bridged below.
pdngen -skip_trim -failed_via_report $build_dir/reports/pdn_failed_vias.txt

# Where a bank's halo cuts a rail short inside an M9 strap, the rail's stack stands at the
# centre of what is left, off the centre of the cross strap's via array, and its single V8 cut
# comes closer to the array than the V8 spacing. Such a cut is taken out: the cross strap lies
# on that rail and joins it to the M9 strap through its own array.
proc drop_crowded_stack_cuts {cut_layer} {
  set block [ord::get_db_block]
  set spacing [[[ord::get_db_tech] findLayer $cut_layer] getSpacing]
  set dropped 0
  foreach net_name {VDD VSS} {
    set singles {}
    set arrays {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set cuts {}
        foreach via_box [$box getViaBoxes] {
          if {[[$via_box getTechLayer] getName] eq $cut_layer} {
            lappend cuts [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
          }
        }
        if {[llength $cuts] == 1} {
          lappend singles [list $box [lindex $cuts 0]]
        } elseif {[llength $cuts] > 1} {
          lappend arrays {*}$cuts
        }
      }
    }
    foreach single $singles {
      lassign $single box cut
      lassign $cut ax0 ay0 ax1 ay1
      foreach other $arrays {
        lassign $other bx0 by0 bx1 by1
        set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
        set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
        if {hypot($dx, $dy) < $spacing} {
          puts "pdn: $cut_layer stack cut of $net_name at ($ax0 $ay0) taken out, [format %.0f [expr {hypot($dx, $dy)}]] dbu from a cross strap's cut"
          odb::dbSBox_destroy $box
          incr dropped
          break
        }
      }
    }
  }
  return $dropped
}
puts "pdn: [drop_crowded_stack_cuts $cross_via_cut_layer] crowded stack cuts taken out"

# The core grid stops a halo short of each macro, so the cross straps and the macros' own M8
# straps stand in line with a gap between them. Each gap is bridged on M8, which carries no
# signals; the halos hold no rails and no stacks.
proc bridge_strap_gaps {layer width max_gap} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set bridged 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rows {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $tech_layer || [$box getDY] != $width} {
          continue
        }
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    dict for {y spans} $rows {
      set spans [lsort -integer -index 0 $spans]
      for {set i 1} {$i < [llength $spans]} {incr i} {
        set left [lindex $spans [expr {$i - 1}] 1]
        set right [lindex $spans $i 0]
        if {$right > $left && $right - $left <= $max_gap} {
          odb::dbSBox_create $wire $tech_layer $left $y $right [expr {$y + $width}] STRIPE
          incr bridged
        }
      }
    }
  }
  return $bridged
}
puts "pdn: [bridge_strap_gaps $cross_strap_layer [to_dbu $cross_strap_width] [to_dbu [expr {$macro_halo + 0.1}]]] gaps bridged on $cross_strap_layer"

foreach net $grid_nets {
  check_power_grid -net $net
}
