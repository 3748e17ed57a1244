source flow/backend_settings.tcl

load_stage $::env(LAYOUT_INPUT) 0
set tool_tree_options [subst $::env(LAYOUT_TREE_OPTIONS)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock tree
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  {*}$tool_tree_options
set_propagated_clock [all_clocks]

# The port delays count from the mean clock arrival, which exists only now, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $func_sdc

estimate_parasitics -placement
report_stage cts_unrepaired

# timing repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
buffer_ports_again
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_insertion cts
report_cts -out_file $layout_dir/reports/cts.tree.txt
write_stage cts
