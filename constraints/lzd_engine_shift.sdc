# times in ps, capacitance in fF

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# engine period, which bounds the resets below
set engine_period 943
if {[info exists ::env(LZD_ENGINE_PERIOD)]} {
  set engine_period $::env(LZD_ENGINE_PERIOD)
}

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode pins
# scan_mode selects scan_clk at the root mux and hands the reset pins past the synchronizers
set_case_analysis 1 [get_ports scan_mode]
# scan_en opens every branch gate and selects the scan inputs of the flops
set_case_analysis 1 [get_ports scan_en]

# port electrical
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so they take a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl

# every port but the resets on the tester's clock
set tester [at_mean_arrival scan_clk]
set resets [get_ports {rst_eng_n rst_half_n rst_qtr_n}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $resets} {
    lappend inputs $port
  }
}
set_input_delay {*}$tester -max 3000 $inputs
set_input_delay {*}$tester -min 0 $inputs
set_output_delay {*}$tester -max 3000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# resets
# In this mode a reset pin reaches two kinds of endpoint: the D input of the first retiming
# stage on the root clock, through its synchronizer's bypass, and the asynchronous clears of the
# synchronizer's two flops. Neither takes the pin during shift. scan_en holds the retiming
# flops on their scan inputs, and the bypass keeps the synchronizer flops' outputs from every
# other register. Hold is therefore not checked from the reset pins, and the bound of one
# engine period leaves no path from them unconstrained.
set_max_delay -ignore_clock_latency -from $resets $engine_period
set_false_path -hold -from $resets
