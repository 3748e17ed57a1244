# A top-level reader's session on the hand-off views alone: the routed netlist, the corner's
# SPEF and the view constraints of one mode, with the kit's Liberty files and none of the
# sign-off's procedures. With VIEW_SOURCE=mode the same session reads the mode's own SDC
# instead, as the sign-off does, so that the two can be compared.
source flow/settings.tcl
source flow/view_libraries.tcl

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set source $::env(VIEW_SOURCE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [view_libraries $corner] {
  read_liberty $lib
}
read_verilog $views_dir/${design}.v
link_design $design
read_spef $views_dir/${design}_${corner}.spef
if {$source eq "view"} {
  # a speed grade's settings in the environment must not reach the view, which stands alone
  foreach name {LZD_ENGINE_PERIOD LZD_SCAN_IN_HOLD_ONLY} {
    unset -nocomplain ::env($name)
  }
  read_sdc $views_dir/${design}_${mode}_${corner}.sdc
  if {[llength [info commands at_mean_arrival]] > 0} {
    error "view readback: the sign-off's SDC procedures were loaded, so the view was not read alone"
  }
} else {
  set ::clock_tree_built 1
  read_sdc constraints/${design}_${mode}.sdc
  read_spef $views_dir/${design}_${corner}.spef
}

set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
if {[llength $clocks] == 0} {
  error "view readback: $mode at $corner defines no clock"
}
set report $::env(VIEW_REPORT)
check_setup -verbose -unconstrained_endpoints > $report
set handle [open $report]
set unconstrained [regexp -all -line {^  \S} [read $handle]]
close $handle
puts [format "view readback %s %s %s: clocks %s, setup %.1f ps, hold %.1f ps, %d unconstrained endpoints" \
  $mode $corner $source [join $clocks ,] [worst_slack -max] [worst_slack -min] $unconstrained]
