source flow/backend_settings.tcl

load_stage $::env(LAYOUT_INPUT) 1
set_propagated_clock [all_clocks]
clear_faults route

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set congestion $layout_dir/reports/route.congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_stage global_route_unrepaired

# timing repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
buffer_ports_again
detailed_placement
check_placement -verbose
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
report_stage global_route
write_db $layout_dir/global_route.odb

set overflow [overflow_tracks $congestion]
set setup_slack [worst_slack -max]
puts "global route: overflow $overflow tracks, setup slack [format %.1f $setup_slack] ps"
if {$overflow > 0} {
  stage_fault route "global route overflows by $overflow tracks ($congestion)"
}
if {$setup_slack < $route_slack_floor} {
  stage_fault route "setup slack [format %.1f $setup_slack] ps at global route is below the floor of $route_slack_floor ps"
}

# detailed route
set violations_report $layout_dir/reports/route.drc.rpt
detailed_route -output_drc $violations_report -droute_end_iter $route_iterations -verbose 1
lassign [router_violations $violations_report] violations supply_markers
set antennas [check_antennas -report_file $layout_dir/reports/route.antenna.rpt]
puts "detailed route: $violations violations outside the grid, $supply_markers in the grid, $antennas antenna violations"

# The database is written ahead of extraction, which drops the router's patches.
write_stage route

extract_stage route
report_stage route
report_insertion route

if {$violations > 0} {
  stage_fault route "$violations routing violations remain outside the grid ($violations_report)"
}
if {$supply_markers > 0} {
  stage_fault route "$supply_markers routing markers remain on the supply nets, in the grid ($violations_report)"
}
if {$antennas > 0} {
  stage_fault route "$antennas antenna violations remain"
}
