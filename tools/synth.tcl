lassign $argv out_dir threads
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# slow corner, RVT first so that its units and flops lead
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# macros last
read_liberty [list $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeregfile_128x64.lib]

# Flops without a scan twin are barred, so that every functional flop can become an SDFH
# after the floorplan. DFFASRHQNx1 stays for the reset synchronizers, which are not scanned.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* SDF*}
# fractional drives are barred, as in the platform, to ease routing
set_dont_use {*x1p*_ASAP7_* *xp*_ASAP7_*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set rtl [glob rtl/*.sv]
set package rtl/lzd_pkg.sv
read_rtl -top lzd_engine [linsert [lsearch -all -inline -not -exact $rtl $package] 0 $package]

read_sdc -read_dir /opt/signoff constraints/lzd_engine_func.sdc

# clock cells
# The instantiated clock gates and root mux stay as written, because the constraints define
# the divided clocks on the gates' outputs.
set_dont_touch [get_cells {u_clock_reset/u_*_gate/u_cell u_clock_reset/u_root_mux/*}]

synthesize -stages $out_dir/stages

report_results > $out_dir/reports/synth_results.txt
report_cell_usage -flat > $out_dir/reports/synth_cells.txt
report_estimate > $out_dir/reports/synth_estimate.txt
report_checks -path_count 20 -format end > $out_dir/reports/synth_paths.txt
report_checks > $out_dir/reports/synth_worst_path.txt
write_netlist -flat $out_dir/synth.v

# size and threshold mix, macros aside
set cells 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fake* $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set summary [open $out_dir/reports/synth_summary.txt w]
puts $summary "cells $cells"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_share_pct %.1f" [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
close $summary
