source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/placed.odb
read_sdc $shift_sdc
source $platform_dir/setRC.tcl

# mode shift at placement
estimate_parasitics -placement
set reports $build_dir/reports
check_setup -verbose -unconstrained_endpoints > $reports/placed_shift_unconstrained.txt
set summary [open $reports/placed_shift_slack.txt w]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts $summary [format "%-10s %10.1f  %s -> %s" $clock [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  } else {
    puts $summary [format "%-10s %10s" $clock none]
  }
}
close $summary
