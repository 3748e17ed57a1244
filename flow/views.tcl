source flow/settings.tcl

set layout_dir $::env(LAYOUT_DIR)
set views_dir $::env(LAYOUT_VIEWS)
set corner $::env(LAYOUT_VIEW_CORNER)

# one corner a session, since a session with several corners mixes their delays in the views
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/final.odb

# The views' constraints leave out the driving cell of the inputs, which the timing model
# would otherwise count into every arc from a port.
read_sdc $views_dir/lzd_engine_views.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

write_timing_model $views_dir/${design}_${corner}.lib
if {$corner eq "TT"} {
  write_spef $views_dir/${design}.spef
  write_abstract_lef -bloat_occupied_layers $views_dir/${design}.lef
}
