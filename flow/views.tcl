source flow/settings.tcl
source flow/view_libraries.tcl

set layout_dir $::env(LAYOUT_DIR)
set views_dir $::env(LAYOUT_VIEWS)
set corner $::env(LAYOUT_VIEW_CORNER)

# one corner a session, since a session with several corners mixes their delays in the views
foreach lib [view_libraries $corner] {
  read_liberty $lib
}
read_db $layout_dir/final.odb

# The views' constraints leave out the driving cell of the inputs, which the timing model
# would otherwise count into every arc from a port.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_VIEW_SDC)

# The kit has one set of extraction rules, so every corner's SPEF holds the same parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design}_${corner}.spef

write_timing_model $views_dir/${design}_${corner}.lib

# The abstract blocks every layer over the whole block, since signals use M1 to M7 and the
# grid M8 and M9 everywhere. The clock inputs are marked as such, which the database leaves
# as plain signals, so that a top's tree builder takes them as clock sinks.
if {$corner eq "TT"} {
  set block [ord::get_db_block]
  foreach name {clk_eng scan_clk} {
    [$block findBTerm $name] setSigType CLOCK
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/${design}.lef
}
