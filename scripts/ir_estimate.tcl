# Static IR-drop estimate of a layout from an instance power table, for judging a grid at
# placement. The feed points are the pads of the assumed bump array (integration notes,
# section "Power and IR drop"); layer resistances are the kit's per-square values.
source flow/settings.tcl

set layout $::env(IR_LAYOUT)
set power_table $::env(IR_POWER)
set out_dir $::env(IR_OUT)
file mkdir $out_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_def $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# sheet resistance in ohm per square and cut resistance in ohm
# M1 to M7 and the cuts follow the platform's layer RC values at minimum width; M8 and M9
# have none there and take M7's sheet value.
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# instance power at the workload, with the specification's charge on each macro
set macro_charge_mw [dict create fakeram7_2048x39 3.0 fakeregfile_128x64 1.5]
set file [open $power_table]
gets $file header
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  set watts($name) $total
}
close $file
set matched 0
set missing 0
set total_w 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[info exists watts($name)]} {
    set w $watts($name)
    incr matched
  } else {
    set w 0.0
    incr missing
  }
  if {[dict exists $macro_charge_mw $master]} {
    set w [expr {$w + 1e-3 * [dict get $macro_charge_mw $master]}]
  }
  set total_w [expr {$total_w + $w}]
  set_pdnsim_inst_power -inst [$inst getName] -power $w
}
puts "ir estimate: $matched instances with power, $missing without, [format %.2f [expr {1e3 * $total_w}]] mW"

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# pads: one 16 um pad of each supply every 50 um, VSS set 25 um east of VDD
set pitch 50.0
set pad 16.0
set die [$block getDieArea]
foreach {net_name x_first} [list VDD [expr {$pitch / 2}] VSS $pitch] {
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  set bpin [odb::dbBPin_create $bterm]
  set boxes 0
  for {set x $x_first} {$x * $dbu < [$die xMax]} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$pitch / 2}]} {$y * $dbu < [$die yMax]} {set y [expr {$y + $pitch}]} {
      set px0 [expr {round(($x - $pad / 2) * $dbu)}]
      set px1 [expr {round(($x + $pad / 2) * $dbu)}]
      set py0 [expr {round(($y - $pad / 2) * $dbu)}]
      set py1 [expr {round(($y + $pad / 2) * $dbu)}]
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $top_strap_layer} {
            continue
          }
          set x0 [expr {max($px0, [$box xMin])}]
          set x1 [expr {min($px1, [$box xMax])}]
          set y0 [expr {max($py0, [$box yMin])}]
          set y1 [expr {min($py1, [$box yMax])}]
          if {$x1 > $x0 && $y1 > $y0} {
            odb::dbBox_create $bpin [$box getTechLayer] $x0 $y0 $x1 $y1
            incr boxes
          }
        }
      }
    }
  }
  $bpin setPlacementStatus FIRM
  puts "ir estimate: $net_name fed at $boxes pad contacts"
}

foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv
}
