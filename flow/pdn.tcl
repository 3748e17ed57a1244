# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps
# The nets alternate at half the pitch. The offset puts a strap centre on the east edge of the
# queue macros, where that strap becomes the junction below. The first strap is VSS, which
# puts a VSS strap over the middle of the queue macros; the budget rests on that order.
set queue_east [expr {[[[lindex $queues 0] getBBox] xMax] / double($dbu)}]
set half_pitch [expr {$top_strap_pitch / 2}]
set top_strap_offset [expr {$queue_east - $core_lx}]
set top_strap_offset [expr {$top_strap_offset - floor($top_strap_offset / $half_pitch) * $half_pitch}]
set top_strap_spacing [expr {$half_pitch - $top_strap_width}]

# rails and stacks
# Each stack runs from an M2 rail to an M9 strap of its net through the M8 line over that rail.
# One cut a level keeps the stacks narrow, because each of them stands in the signal layers.
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width \
  -pitch $top_strap_pitch -spacing $top_strap_spacing -offset $top_strap_offset -starts_with GROUND
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] $top_strap_layer] \
  -max_rows $stack_cuts -max_columns $stack_cuts -ongrid $stack_track_layers

# M8 lines
# An M8 line lies over every rail, on the rail's net, so that the M8 layer carries current
# across the rows in both nets. Inside the rail grid pdngen would take M8 for the rails' next
# layer and fail its channel repair between the macros, so the lines have a grid of their own.
set line_pitch [expr {2 * $row_height}]
set line_spacing [expr {$row_height - $line_width}]
define_pdn_grid -name lines -voltage_domains CORE
add_pdn_stripe -grid lines -layer $line_layer -width $line_width -pitch $line_pitch \
  -spacing $line_spacing -offset $row_height -starts_with POWER
add_pdn_stripe -grid lines -layer $top_strap_layer -width $top_strap_width \
  -pitch $top_strap_pitch -spacing $top_strap_spacing -offset $top_strap_offset -starts_with GROUND
add_pdn_connect -grid lines -layers [list $line_layer $top_strap_layer] -cut_pitch $m8_m9_cut_pitch

# macros
# The banks keep the lines of the rows, so that they run on through every channel. A bank pin
# that lies under a line of its net is joined to it by a stack at the pin's middle, where the
# macro takes its current. The queue macros draw ten times the current per area, so their
# lines follow the pins instead and every pin has a stack; they meet the row lines at the
# junction strap.
set macro_index 0
foreach inst [concat $banks $queues] {
  set grid_name macro_$macro_index
  set origin [expr {[[$inst getBBox] yMin] / double($dbu)}]
  regsub -all {[][\\.^$*+?(){}|/]} [$inst getName] {\\&} pattern
  define_pdn_grid -name $grid_name -macro -instances [list "^$pattern\$"] \
    -voltage_domains CORE -halo $macro_halo
  if {$inst in $queues} {
    add_pdn_stripe -grid $grid_name -layer $line_layer -width $queue_line_width \
      -pitch $queue_pin_pitch -spacing [expr {$queue_pin_pitch / 2 - $queue_line_width}] \
      -offset $queue_first_pin -starts_with GROUND
  } else {
    set offset [expr {$core_ly + $row_height - $origin}]
    set offset [expr {$offset - floor($offset / $line_pitch) * $line_pitch}]
    add_pdn_stripe -grid $grid_name -layer $line_layer -width $line_width -pitch $line_pitch \
      -spacing $line_spacing -offset $offset -starts_with POWER
  }
  add_pdn_connect -grid $grid_name -layers [list $macro_pin_layer $line_layer] \
    -max_rows 1 -max_columns $macro_stack_cuts
  add_pdn_connect -grid $grid_name -layers [list $line_layer $top_strap_layer] -cut_pitch $m8_m9_cut_pitch
  incr macro_index
}

# Untrimmed, the lines of both kinds of grid run to the halos, where they are bridged below.
pdngen -skip_trim -failed_via_report $build_dir/reports/pdn_failed_vias.txt

# The arrays of the macro pin stacks take their cut spacing from the via rule, 34 nm on V6,
# while the kit's deck asks 45 nm there (rule V6.S.1-2-3, 87 markers in the release run of
# commit 67ef9a1). Each such via keeps as many cuts as fit its old length at the deck's
# spacing, three of four, so that its pads stay inside the pads that pdngen drew around the
# stack; a longer array left its M6 pads no longer rectangles.
proc space_array_cuts {cut_layer spacing} {
  set respaced 0
  foreach via [[ord::get_db_block] getVias] {
    if {![$via hasParams]} {
      continue
    }
    set params [$via getViaParams]
    if {[[$params getCutLayer] getName] ne $cut_layer || [$params getNumCutCols] < 2 || [$params getXCutSpacing] >= $spacing} {
      continue
    }
    set cut [$params getXCutSize]
    set columns [$params getNumCutCols]
    set length [expr {$columns * $cut + ($columns - 1) * [$params getXCutSpacing]}]
    set fit [expr {($length + $spacing) / ($cut + $spacing)}]
    $params setNumCutCols [expr {max(1, $fit)}]
    $params setXCutSpacing $spacing
    $via setViaParams $params
    incr respaced
  }
  return $respaced
}
puts "pdn: [space_array_cuts $macro_stack_cut_layer [to_dbu $macro_stack_cut_spacing]] via arrays on $macro_stack_cut_layer given the deck's spacing"

# Each stack's single V8 cut lands in the middle of the V8 array that joins the same line to the
# same strap, closer to its cuts than the V8 spacing of 57 nm. The stack's cut is taken out;
# the array joins the line to the strap.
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
    # bin the array cuts by position, so that each single cut is held against its neighbours only
    set bin 2000
    array unset bins
    foreach cut $arrays {
      lassign $cut x0 y0 x1 y1
      lappend bins([expr {$x0 / $bin}],[expr {$y0 / $bin}]) $cut
    }
    foreach single $singles {
      lassign $single box cut
      lassign $cut ax0 ay0 ax1 ay1
      set crowded 0
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [expr {$ax0 / $bin + $dx}],[expr {$ay0 / $bin + $dy}]
          if {![info exists bins($key)]} {
            continue
          }
          foreach other $bins($key) {
            lassign $other bx0 by0 bx1 by1
            set gap_x [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
            set gap_y [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
            if {hypot($gap_x, $gap_y) < $spacing} {
              set crowded 1
              break
            }
          }
        }
      }
      if {$crowded} {
        odb::dbSBox_destroy $box
        incr dropped
      }
    }
  }
  return $dropped
}
puts "pdn: [drop_crowded_stack_cuts $line_via_cut_layer] crowded stack cuts taken out"

# south strip stacks
# A stack is the column of vias and pads of one net that stands on a rail under a strap. In
# the rows below the bank row every second one is taken out, so that each rail of a net keeps
# a stack every second strap of that net, and neighbouring rails alternate. The west column
# keeps all of its stacks, because the current of the queue macros crosses it.
proc thin_stacks {x_left y_top step} {
  global top_strap_layer rail_layers line_via_cut_layer
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rail_cut [[$tech findLayer [lindex $rail_layers end]] getUpperLayer]
  set removed 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $top_strap_layer && [$box getDX] < [$box getDY]} {
          lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    set straps [lsort -integer -unique $straps]
    # stack columns by their rail cut
    set columns {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box yMax] > $y_top || [$box xMin] < $x_left} {
          continue
        }
        foreach via_box [$box getViaBoxes] {
          if {[$via_box getTechLayer] eq $rail_cut} {
            lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            break
          }
        }
      }
    }
    set rails [lsort -integer -unique [lmap column $columns {lindex $column 1}]]
    array unset drop
    foreach column $columns {
      lassign $column x y
      set strap_index [lsearch -exact $straps $x]
      if {$strap_index >= 0 && ($strap_index + [lsearch -exact $rails $y]) % $step} {
        lappend drop($x) $y
      }
    }

    # every via and pad of the column goes, but for the V8 array that joins a line to the strap
    set reach [to_dbu 0.1]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box yMax] > $y_top || !([$box isVia] || [$box getWireShapeType] eq "DRCFILL")} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {![info exists drop($x)]} {
          continue
        }
        if {[$box isVia] && [llength [lsearch -all [lmap via_box [$box getViaBoxes] {[$via_box getTechLayer] getName}] $line_via_cut_layer]] > 1} {
          continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach rail_y $drop($x) {
          if {abs($y - $rail_y) <= $reach} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
  return $removed
}
set bank_row_bottom [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMin}]]
set bank_row_west [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] xMin}]]
puts "pdn: [thin_stacks [expr {$bank_row_west - [to_dbu $macro_halo]}] [expr {$bank_row_bottom - [to_dbu $macro_halo]}] $south_stack_step] stack parts taken out below the bank row"

# The core lines stop a halo short of each bank, and the bank's lines start at its edge. Each
# gap is bridged on M8, which carries no signals, so that every line runs across the bank row.
proc bridge_line_gaps {layer width max_gap} {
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
puts "pdn: [bridge_line_gaps $line_layer [to_dbu $line_width] [to_dbu [expr {2 * $macro_halo + 0.1}]]] gaps bridged on $line_layer"

# VSS lines
# The VSS current of the queue macros travels twice as far as their VDD current to a bump of
# its net, so the VSS lines take the room that the spacing to the VDD lines leaves. The lines
# are widened about their centres, which keeps every via inside them.
proc widen_lines {net_name layer from_width to_width} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grow [expr {($to_width - $from_width) / 2}]
  set widened 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tech_layer || [$box getDY] != $from_width || [$box getDX] <= $from_width} {
        continue
      }
      set corners [list [$box xMin] [expr {[$box yMin] - $grow}] [$box xMax] [expr {[$box yMax] + $grow}]]
      set kind [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $tech_layer {*}$corners $kind
      incr widened
    }
  }
  return $widened
}
set widened [widen_lines VSS $line_layer [to_dbu $line_width] [to_dbu $vss_line_width]]
incr widened [widen_lines VSS $line_layer [to_dbu $queue_line_width] [to_dbu $queue_vss_line_width]]
puts "pdn: $widened VSS lines widened"

# queue junction
# The queue lines follow the pins and the row lines the rails, so they do not meet. The M9
# strap over the east edge of the queue macros is cut, over their height, into segments of
# alternating nets. The queue lines end under its west half and the row lines start under its
# east half, and each segment joins the lines of its net on both sides.
proc via_for {width height} {
  global line_via_cut_layer line_layer top_strap_layer
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set cut [$tech findLayer $line_via_cut_layer]
  set cut_size [$cut getWidth]
  set pitch [to_dbu [lindex $::m8_m9_cut_pitch 0]]
  set enclosure [to_dbu 0.02]
  set columns [expr {max(1, ($width - 2 * $enclosure - $cut_size) / $pitch + 1)}]
  set rows [expr {max(1, ($height - 2 * $enclosure - $cut_size) / $pitch + 1)}]
  set name junction_via_${width}_${height}_${columns}x${rows}
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer $line_layer]
  $params setCutLayer $cut
  $params setTopLayer [$tech findLayer $top_strap_layer]
  $params setXCutSize $cut_size
  $params setYCutSize $cut_size
  $params setXCutSpacing [expr {$pitch - $cut_size}]
  $params setYCutSpacing [expr {$pitch - $cut_size}]
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  set x_enclosure [expr {($width - $columns * $cut_size - ($columns - 1) * ($pitch - $cut_size)) / 2}]
  set y_enclosure [expr {($height - $rows * $cut_size - ($rows - 1) * ($pitch - $cut_size)) / 2}]
  $params setXBottomEnclosure $x_enclosure
  $params setYBottomEnclosure $y_enclosure
  $params setXTopEnclosure $x_enclosure
  $params setYTopEnclosure $y_enclosure
  $via setViaParams $params
  return $via
}

proc queue_junction {queues} {
  global top_strap_layer line_layer line_via_cut_layer junction_segment junction_gap dbu
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set strap_layer [$tech findLayer $top_strap_layer]
  set lines [$tech findLayer $line_layer]
  set cut_layer [$tech findLayer $line_via_cut_layer]
  set x_edge [[[lindex $queues 0] getBBox] xMax]
  set y_low [tcl::mathfunc::min {*}[lmap queue $queues {[$queue getBBox] yMin}]]
  set y_high [tcl::mathfunc::max {*}[lmap queue $queues {[$queue getBBox] yMax}]]
  # the facing ends of queue and row lines keep the 0.12 um that the kit asks beside short edges
  set end_gap [to_dbu 0.06]

  # the strap over the edge
  set strap {}
  set x0 0
  set x1 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $strap_layer && [$box xMin] < $x_edge && [$box xMax] > $x_edge
            && [$box yMin] < $y_low && [$box yMax] > $y_high} {
          set strap [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  if {$strap eq ""} {
    error "pdn: no $top_strap_layer strap spans the east edge of the queue macros"
  }
  lassign $strap strap_net x0 strap_y0 x1 strap_y1
  set other [expr {$strap_net eq "VDD" ? "VSS" : "VDD"}]

  # The stacks and arrays under the strap over the queue height belonged to the strap's net
  # alone, so they go, with their pads.
  set removed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y_low || $y >= $y_high} {
          continue
        }
        if {[$box isVia] || ([$box getDY] < [to_dbu 0.1] && [$box getDX] < [to_dbu 0.3])} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }

  # the strap's pin, which the segments replace
  foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          if {[$pin_box getTechLayer] eq $strap_layer && [$pin_box xMin] == $x0 && [$pin_box xMax] == $x1} {
            odb::dbBPin_destroy $bpin
            break
          }
        }
      }
    }
  }

  # segments: the strap's net at both ends, so that it runs on above and below
  set gap [to_dbu $junction_gap]
  set segments {}
  set y $y_low
  set net $other
  while {$y + [to_dbu [dict get $junction_segment $net]] <= $y_high} {
    set segment [to_dbu [dict get $junction_segment $net]]
    lappend segments [list $net $y [expr {$y + $segment}]]
    set y [expr {$y + $segment + $gap}]
    set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  }
  foreach net_name {VDD VSS} {
    set wire($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  }
  proc strap_piece {net_name x0 y0 x1 y1} {
    upvar wire wire strap_layer strap_layer
    odb::dbSBox_create $wire($net_name) $strap_layer $x0 $y0 $x1 $y1 STRIPE
    set bterm [lindex [[[ord::get_db_block] findNet $net_name] getBTerms] 0]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $strap_layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
  }
  # a stub below the queue macros shorter than the gap joins nothing and is left out
  if {$y_low - $gap - $strap_y0 > $gap} {
    strap_piece $strap_net $x0 $strap_y0 $x1 [expr {$y_low - $gap}]
  }
  set last [lindex $segments end]
  if {[lindex $last 0] eq $strap_net} {
    set top [lindex $last 1]
    set segments [lrange $segments 0 end-1]
  } else {
    set top [expr {[lindex $last 2] + $gap}]
  }
  strap_piece $strap_net $x0 $top $x1 $strap_y1
  foreach item $segments {
    lassign $item net_name s0 s1
    strap_piece $net_name $x0 $s0 $x1 $s1
  }

  # lines: queue lines end short of the edge, row lines that start at the halo are carried west
  # to it, and row lines that pass between the queue macros stay
  global queue_line_width queue_vss_line_width
  set queue_widths [list [to_dbu $queue_line_width] [to_dbu $queue_vss_line_width]]
  set moved 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $lines || [$box getDY] < [to_dbu 0.12] || [$box yMin] < $y_low || [$box yMax] > $y_high} {
          continue
        }
        set box_x0 [$box xMin]
        set box_x1 [$box xMax]
        if {[$box getDY] in $queue_widths && $box_x0 < $x_edge && $box_x1 > $x_edge - $end_gap} {
          set box_x1 [expr {$x_edge - $end_gap}]
        } elseif {[$box getDY] ni $queue_widths && $box_x0 >= $x_edge && $box_x0 <= $x1 + [to_dbu 0.2]} {
          set box_x0 [expr {$x_edge + $end_gap}]
        } else {
          continue
        }
        set kept [list [$box yMin] [$box yMax]]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire($net_name) $lines $box_x0 [lindex $kept 0] $box_x1 [lindex $kept 1] STRIPE
        incr moved
      }
    }
  }

  # an array wherever a segment crosses a line of its net
  set joined 0
  foreach item $segments {
    lassign $item net_name s0 s1
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $lines} {
          continue
        }
        set ox0 [expr {max($x0, [$box xMin])}]
        set ox1 [expr {min($x1, [$box xMax])}]
        set oy0 [expr {max($s0, [$box yMin])}]
        set oy1 [expr {min($s1, [$box yMax])}]
        if {$ox1 - $ox0 < [to_dbu 0.2] || $oy1 - $oy0 < [$box getDY]} {
          continue
        }
        set via [via_for [expr {$ox1 - $ox0}] [expr {$oy1 - $oy0}]]
        odb::dbSBox_create $wire($net_name) $via [expr {($ox0 + $ox1) / 2}] [expr {($oy0 + $oy1) / 2}] STRIPE
        incr joined
      }
    }
  }
  puts "pdn: queue junction at x = [format %.3f [expr {double($x_edge) / $dbu}]] um: [llength $segments] segments, $moved line ends moved, $removed cuts replaced by $joined arrays"
}
queue_junction $queues

foreach net $grid_nets {
  check_power_grid -net $net
}
