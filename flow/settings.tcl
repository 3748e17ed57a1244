set design lzd_engine
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir build/flow
if {[info exists ::env(LZD_FLOW_DIR)]} {
  set build_dir $::env(LZD_FLOW_DIR)
}

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram7_2048x39.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [list $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeregfile_128x64.lib]
set func_sdc constraints/lzd_engine_func.sdc
set shift_sdc constraints/lzd_engine_shift.sdc

# floorplan
set site asap7sc7p5t
set core_aspect 1.2
set target_utilization 0.53
set core_margin 1.08
# outline of the frozen netlist at the target utilization
set die_width 282.474
set die_height 235.980
set bank_master fakeram7_2048x39
set queue_master fakeregfile_128x64
set bank_channel 14.0
# the M4 obstructions of neighbouring banks count as wide metal, which needs 72 nm
set bank_spacing 0.072
set macro_halo 1.0
set queue_gap 2.0
set north_strip 28.0
set south_strip 45.0
set west_column 30.0
set east_column 8.0
set macro_blocked_layers {M1 M2 M3 M4}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_hor_layer M4
set pin_ver_layer M5
set pin_corner_keepout 2.0
set macro_pin_tracks {M4 M5}
set queue_track_shift 0.011
set channel_mouth_depth 6.0
set channel_mouth_margin 2.0
# Below the bank row, wires from the west column to the packer pass under the banks, which
# block M1 to M4. A soft strip along the row's south edge keeps cells out of their way.
set row_edge_depth 4.0
set root_row 2
set root_spacing 1.0
set clock_gates {}
foreach branch {copy scrub queue_read parser packer csr refetch} {
  lappend clock_gates u_clock_reset/u_${branch}_gate/u_cell
}

# power grid
# The widths, pitches and cut counts are derived from the drop budget in the plan, section
# "Power grid".
set grid_nets {VDD VSS}
set rail_layers {M1 M2}
set rail_width 0.018
set top_strap_layer M9
set top_strap_width 2.0
set top_strap_pitch 6.0
set stack_cuts 1
# The stack pads on M4 sit on its tracks, so that each takes one track there, not two. Set on
# M6 too, they leave the M5 pad between them in two widths, which is not a rectangle.
set stack_track_layers {M4}
# Below the bank row, east of the west column, the copy engine fills the rows and the
# horizontal layers are the fullest of the die, while the bump rows at y = 25 um are near.
# There each rail keeps the stack at every second strap of its net, alternating from rail to
# rail.
set south_stack_step 2
# one M8 line over each rail, on the rail's net
set line_layer M8
set line_width 0.2
set vss_line_width 0.26
set line_via_cut_layer V8
set m8_m9_cut_pitch {0.114 0.114}
set macro_pin_layer M4
set macro_stack_cuts 4
# V6 cuts of the macro pin stacks keep more than the 45 nm of the kit's deck; pdngen's via rule
# leaves them 34 nm apart
set macro_stack_cut_layer V6
set macro_stack_cut_spacing 0.048
# queue lines on the pins of fakeregfile_128x64: VSS pin centres 0.048 um above the origin
# and then every 0.768 um, VDD half way between
set queue_line_width 0.3
set queue_vss_line_width 0.38
set queue_pin_pitch 0.768
set queue_first_pin 0.048
set junction_segment {VDD 3.0 VSS 7.0}
set junction_gap 1.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set grid_layers {M1 M2 M8 M9}

# placement
set place_density 0.5
# setup repair after global placement, at the slow corner with ideal clocks (ps)
set place_setup_margin 10
set dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7_* *xp*_ASAP7_*}
set scan_flop_from DFFHQNx
set scan_flop_to SDFHx
set scan_chains 16
set scan_skip {u_clock_reset/u_eng_sync/* u_clock_reset/u_half_sync/* u_clock_reset/u_quarter_sync/*}
# chains start or end at the flops nearest to their pins (flow/scan_stitch.tcl)
set scan_heads_at_pins 0
set scan_tails_at_pins 0
set scan_enable_port scan_en
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_R
set scan_enable_buffer BUFx8_ASAP7_75t_R
set scan_enable_fanout 24
set scan_enable_branching 8
set port_buffer BUFx4_ASAP7_75t_R

# A speed grade's own settings are read last, so that they win over those above, and the layout
# tool's settings of that grade after them.
if {[info exists ::env(LZD_GRADE_SETTINGS)]} {
  source $::env(LZD_GRADE_SETTINGS)
}
if {[info exists ::env(LZD_GRADE_TOOL_SETTINGS)]} {
  source $::env(LZD_GRADE_TOOL_SETTINGS)
}
