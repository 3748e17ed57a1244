source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/floorplan.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# first placement
global_placement -timing_driven -density $place_density
write_db $build_dir/global.odb
write_def $build_dir/global.def

# scan chains by place
source flow/scan_stitch.tcl
write_db $build_dir/stitched.odb
write_def $build_dir/stitched.def

# placement with the chains
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/placement_faults.txt

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v

# timing at placement
estimate_parasitics -placement
set reports $build_dir/reports
check_setup -verbose > $reports/placed_check_setup.txt
check_setup -verbose -unconstrained_endpoints > $reports/placed_unconstrained.txt
set summary [open $reports/placed_slack.txt w]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts $summary [format "%-10s %10.1f  %s -> %s" $clock [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  } else {
    puts $summary [format "%-10s %10s" $clock none]
  }
  report_checks -path_delay max -path_group $clock -group_path_count 20 -format end > $reports/placed_${clock}_ends.txt
  report_checks -path_delay max -path_group $clock -fields {slew cap fanout} > $reports/placed_${clock}_worst.txt
}
close $summary
report_worst_slack -max > $reports/placed_worst_slack.txt
report_tns > $reports/placed_tns.txt
