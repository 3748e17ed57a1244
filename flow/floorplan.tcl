source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design $design
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# synthesized area
set cell_area 0.0
set macro_area 0.0
set banks {}
set queues {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] $bank_master {
      lappend banks $inst
    } $queue_master {
      lappend queues $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found != "NULL"} {
    set site_width [expr {[$found getWidth] / double($dbu)}]
    set row_height [expr {[$found getHeight] / double($dbu)}]
  }
}

# outline fixed at RTL freeze
# The die was sized from the frozen netlist at the target utilization (see the plan, section
# "Floorplan"). A later netlist is laid out in the same outline, and its starting utilization
# is reported beside the target.
set sites [expr {int(round(($die_width - 2 * $core_margin) / $site_width))}]
set rows [expr {int(round(($die_height - 2 * $core_margin) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
if {abs($core_width + 2 * $core_margin - $die_width) > 0.001 || abs($core_height + 2 * $core_margin - $die_height) > 0.001} {
  error "floorplan: the die $die_width x $die_height um is not a whole number of sites and rows inside the core margin"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# bank row sizes
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set pairs [expr {[llength $banks] / 2}]
set row_span [expr {[llength $banks] * $bank_width + $pairs * $bank_channel}]

set derivation [open $build_dir/reports/floorplan.txt w]
foreach {label value} [list \
  "synthesized standard-cell area (um2)" [format %.1f $cell_area] \
  "macro area (um2)" [format %.1f $macro_area] \
  "die (um), fixed" "[format %.3f $die_width] x [format %.3f $die_height]" \
  "core (um)" "[format %.3f $core_width] x [format %.3f $core_height]" \
  "rows x sites" "$rows x $sites" \
  "aspect (width over height)" [format %.3f [expr {$core_width / $core_height}]] \
  "starting utilization" "[format %.4f $utilization] (outline sized for $target_utilization at RTL freeze)"] {
  puts "floorplan: $label: $value"
  puts $derivation "$label: $value"
}
close $derivation

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
# names read from the netlist keep their escapes (u_packer\/...)
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
proc by_name {insts} {
  set block [ord::get_db_block]
  return [lmap name [lsort -dictionary [lmap inst $insts {$inst getName}]] {$block findInst $name}]
}
proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# macro pins on the tracks
# The router reaches a macro's M4 pins only where their centres lie on the M4 tracks (y) and
# the M5 tracks (x), so every macro origin steps up from its planned place until they do. All
# signal pins of both masters sit at the same track phase, which the check below confirms.
set tech [ord::get_db_tech]
lassign $macro_pin_tracks row_layer column_layer
lassign [[$block findTrackGrid [$tech findLayer $row_layer]] getGridPatternY 0] track_y0 count track_dy
lassign [[$block findTrackGrid [$tech findLayer $column_layer]] getGridPatternX 0] track_x0 count track_dx
proc pin_offset {master orient} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [$mterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$orient eq "MY"} {
        set x [expr {[$master getWidth] - $x}]
      }
      return [list $x [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "floorplan: [$master getName] has no signal pin"
}
proc on_track {start step offset origin pitch} {
  set value $start
  for {set tries 0} {($value + $offset - $origin) % $pitch} {incr tries} {
    if {$tries > $pitch} {
      error "floorplan: no place from $start in steps of $step puts the pins on the tracks"
    }
    incr value $step
  }
  return $value
}

# bank row
# The row sits in the middle band, with the room left over shared out as the strips and
# columns are planned (south 45 to north 28, west 30 to east 25). In each pair the first bank
# is mirrored so that both pin edges face the channel. Pairs stand back to back, and no pair
# can abut the next with its pins on the tracks, so they keep the M4 spacing apart instead.
set spare_height [expr {$core_height - $bank_height}]
set bank_y [snap [expr {$core_ly + $spare_height * $south_strip / ($south_strip + $north_strip)}] $core_ly $row_height]
set spare_width [expr {$core_width - $row_span}]
set row_x [snap [expr {$core_lx + $spare_width * $west_column / ($west_column + $east_column)}] $core_lx $site_width]
set bank_master_db [[lindex $banks 0] getMaster]
lassign [pin_offset $bank_master_db MY] west_pin_x bank_pin_y
lassign [pin_offset $bank_master_db R0] east_pin_x
set bank_y_dbu [on_track [to_dbu $bank_y] [to_dbu $row_height] $bank_pin_y $track_y0 $track_dy]
set bank_y [expr {double($bank_y_dbu) / $dbu}]
set bank_width_dbu [$bank_master_db getWidth]
set banks [by_name $banks]
set channels {}
set x [to_dbu $row_x]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set west_bank [lindex $banks [expr {2 * $pair}]]
  set east_bank [lindex $banks [expr {2 * $pair + 1}]]
  set west_x [on_track $x 1 $west_pin_x $track_x0 $track_dx]
  place_macro -macro_name [$west_bank getName] -location [list [expr {double($west_x) / $dbu}] $bank_y] -orientation MY -exact
  set channel_x [expr {$west_x + $bank_width_dbu}]
  set east_x [on_track [expr {$channel_x + [to_dbu $bank_channel]}] 1 $east_pin_x $track_x0 $track_dx]
  place_macro -macro_name [$east_bank getName] -location [list [expr {double($east_x) / $dbu}] $bank_y] -orientation R0 -exact
  lappend channels [list [expr {double($channel_x) / $dbu}] [expr {double($east_x) / $dbu}]]
  set x [expr {$east_x + $bank_width_dbu + [to_dbu $bank_spacing]}]
}

# queue macros
# They stand at the south end of the west column, mirrored so that their pins face the copy
# engine. Their pins put them a few nm in from the core edge and a few rows up. Most signal
# pins of this master stand 24 nm from its 96 nm wide M4 supply pins, under the 72 nm that
# wide metal needs, so any wire that reaches past a pin's inner edge breaks that spacing.
# The M5 track is set 11 nm off the pin centre towards the outer edge, so that the M4 pad of
# a via there (46 nm long) ends on the pin's inner edge and the router's wires stay within
# the pin.
set queues [by_name $queues]
set queue_master_db [[lindex $queues 0] getMaster]
lassign [pin_offset $queue_master_db MY] queue_pin_x queue_pin_y
set queue_pin_x [expr {$queue_pin_x + [to_dbu $queue_track_shift]}]
set queue_x [expr {double([on_track [to_dbu $core_lx] 1 $queue_pin_x $track_x0 $track_dx]) / $dbu}]
set queue_height [expr {[$queue_master_db getHeight] / double($dbu)}]
set y [to_dbu $core_ly]
foreach queue $queues {
  set y [on_track $y [to_dbu $row_height] $queue_pin_y $track_y0 $track_dy]
  place_macro -macro_name [$queue getName] -location [list $queue_x [expr {double($y) / $dbu}]] -orientation MY -exact
  set y [expr {$y + [to_dbu [expr {$queue_height + $queue_gap}]]}]
  set y [expr {[to_dbu $core_ly] + int(ceil(double($y - [to_dbu $core_ly]) / [to_dbu $row_height])) * [to_dbu $row_height]}]
}
set queue_top [expr {[[[lindex $queues end] getBBox] yMax] / double($dbu)}]

foreach inst [concat $banks $queues] {
  $inst setPlacementStatus FIRM
}

# macro legality: inside the core, on the manufacturing grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core_box [$block getCoreArea]
set placed {}
foreach inst [concat $banks $queues] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] \
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
}
set off_track 0
foreach inst [concat $banks $queues] {
  set shift 0
  if {$inst in $queues} {
    set shift [to_dbu $queue_track_shift]
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {([$box xCenter] + $shift - $track_x0) % $track_dx || ([$box yCenter] - $track_y0) % $track_dy} {
      incr off_track
    }
  }
}
if {$off_track} {
  error "floorplan: $off_track macro pins lie off the $row_layer and $column_layer tracks"
}

# lower layers blocked over the macros
# The LEF obstructions do this, and they may leave a strip of up to 0.2 um at the edges for
# pin access.
set pin_strip [to_dbu 0.2]
foreach inst [concat $banks $queues] {
  set master [$inst getMaster]
  foreach layer $macro_blocked_layers {
    set covered 0
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] eq $layer \
          && [$obstruction xMin] <= $pin_strip && [$obstruction yMin] <= $pin_strip \
          && [$obstruction xMax] >= [$master getWidth] - $pin_strip \
          && [$obstruction yMax] >= [$master getHeight] - $pin_strip} {
        set covered 1
      }
    }
    if {!$covered} {
      error "floorplan: [$master getName] is not blocked on $layer"
    }
  }
}

# east column
# The packer is held to the column east of the bank row, beside the m_out pins. The region is
# inclusive, so other cells may share the column.
set column_lx [snap [expr {[lindex [lindex $channels end] 1] + $bank_width + $macro_halo + 2}] $core_lx $site_width]
set region [odb::dbRegion_create $block east_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [to_dbu $column_lx] [to_dbu $core_ly] [to_dbu $core_ux] [to_dbu $core_uy]
set group [odb::dbGroup_create $region packer]
foreach inst [$block getInsts] {
  if {[string match u_packer/* [plain_name $inst]]} {
    $group addInst $inst
  }
}

# rows, halos and taps
foreach inst [concat $banks $queues] {
  set halo [to_dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# channel mouths
# The placer packs logic into the ends of the bank channels, and global routing then
# overflows where the channel wires fan out. Soft blockages keep the global placer out of
# the mouths, north and south, while legalization and repair may still use them.
set bank_top [expr {$bank_y + $bank_height}]
foreach channel $channels {
  lassign $channel west east
  set mouth_lx [expr {max($core_lx, $west - $channel_mouth_margin)}]
  set mouth_ux [expr {min($core_ux, $east + $channel_mouth_margin)}]
  foreach {mouth_ly mouth_uy} [list [expr {$bank_y - $channel_mouth_depth}] $bank_y $bank_top [expr {$bank_top + $channel_mouth_depth}]] {
    set blockage [odb::dbBlockage_create $block [to_dbu $mouth_lx] [to_dbu $mouth_ly] [to_dbu $mouth_ux] [to_dbu $mouth_uy]]
    $blockage setSoft
  }
}
# south edge of the bank row
if {$row_edge_depth > 0} {
  set row_lx [expr {[lindex [[[lindex $banks 0] getBBox] xMin] 0] / double($dbu) - $macro_halo}]
  set row_ux [expr {[[[lindex $banks end] getBBox] xMax] / double($dbu) + $macro_halo}]
  set blockage [odb::dbBlockage_create $block [to_dbu $row_lx] [to_dbu [expr {$bank_y - $row_edge_depth}]] [to_dbu $row_ux] [to_dbu $bank_y]]
  $blockage setSoft
}

# pins
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# clock entry at the middle of the south edge
place_pin -pin_name clk_eng -layer $pin_ver_layer -location [list [expr {$die_ux / 2}] 0] -force_to_die_boundary
set clock_pin [[lindex [[$block findBTerm clk_eng] getBPins] 0] getBBox]
if {[$clock_pin yMin] < 0 || [$clock_pin xMin] < 0 || [$clock_pin xMax] > [to_dbu $die_ux]} {
  error "floorplan: the clk_eng pin reaches outside the die"
}

# clock root
# The root mux and the branch gates stand in a row of their own just above the clk_eng pin,
# starting at the pin and stepping over the taps, so that every branch starts from one place.
# They are fixed here, because the tree builder would otherwise move each gate out towards
# its registers.
set clock_cells [list \
  [$block findInst u_clock_reset/u_root_mux/u_cell] \
  [$block findInst u_clock_reset/u_root_mux/u_select_inverter]]
foreach name $clock_gates {
  lappend clock_cells [$block findInst $name]
}
if {"NULL" in $clock_cells} {
  error "floorplan: a clock root cell is missing from the netlist"
}
set y [to_dbu [expr {$core_ly + $root_row * $row_height}]]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $y} {
    set root_orient [$row getOrient]
  }
}
set taps {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $tap_master && [$box yMin] == $y} {
    lappend taps [list [$box xMin] [$box xMax]]
  }
}
set site_dbu [to_dbu $site_width]
set x [expr {[to_dbu $core_lx] + (([$clock_pin xMin] - [to_dbu $core_lx]) / $site_dbu) * $site_dbu}]
set gap [expr {int(ceil(double([to_dbu $root_spacing]) / $site_dbu)) * $site_dbu}]
foreach inst $clock_cells {
  set width [[$inst getMaster] getWidth]
  foreach tap [lsort -integer -index 0 $taps] {
    lassign $tap tap_lx tap_ux
    if {$x < $tap_ux && $tap_lx < $x + $width} {
      set x [expr {$tap_ux + $site_dbu}]
    }
  }
  $inst setOrient $root_orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + $gap}]
}

# output stream, spread along the east edge in bit order
set east_pins [port_names {m_out_tdata[*] m_out_tkeep[*] m_out_tuser[*] m_out_tlast m_out_tvalid m_out_tready}]
set step [expr {($core_height - 2 * $pin_corner_keepout) / [llength $east_pins]}]
set y [expr {$core_ly + $pin_corner_keepout + $step / 2}]
foreach name $east_pins {
  place_pin -pin_name $name -layer $pin_hor_layer -location [list $die_ux $y] -force_to_die_boundary
  set y [expr {$y + $step}]
}

# refetch data above the channel of the banks that take it
for {set pair 0} {$pair < $pairs} {incr pair} {
  lassign [lindex $channels $pair] west east
  set names {}
  for {set bit [expr {64 * $pair}]} {$bit < 64 * ($pair + 1)} {incr bit} {
    lappend names "m_rf_rdata\[$bit\]"
  }
  set step [expr {($east - $west) / [llength $names]}]
  set x [expr {$west + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_ver_layer -location [list $x $die_uy] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# the rest by edge and wire length
set_io_pin_constraint -pin_names [port_names {m_rf_ar* m_rf_rid[*] m_rf_rresp[*] m_rf_rlast m_rf_rvalid m_rf_rready}] \
  -region top:*
set_io_pin_constraint -pin_names [port_names {s_in_* csr_*}] \
  -region left:[expr {$queue_top + $pin_corner_keepout}]-[expr {$die_uy - $pin_corner_keepout}]
set south_middle [expr {$die_ux / 2}]
set_io_pin_constraint -pin_names [port_names {scan_clk rst_* clk_sync scan_mode scan_en scan_in[*] scan_out[*]}] \
  -region bottom:[expr {$south_middle - 60}]-[expr {$south_middle + 60}]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance $pin_corner_keepout

source flow/scan_swap.tcl
source flow/pdn.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
