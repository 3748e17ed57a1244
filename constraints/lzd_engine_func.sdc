# times in ps, capacitance in fF

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# engine clock
# A speed grade gives its own period in LZD_ENGINE_PERIOD. The divided clocks and the reset
# bound follow it.
set engine_period 943
if {[info exists ::env(LZD_ENGINE_PERIOD)]} {
  set engine_period $::env(LZD_ENGINE_PERIOD)
}
create_clock -name clk_eng -period $engine_period [get_ports clk_eng]

# The divided clocks are made in the branch gates, which pass every second (clk_half) or
# fourth (clk_qtr) root pulse, so each is a generated clock on the outputs of all gates of its kind.
create_generated_clock -name clk_half -source [get_ports clk_eng] -master_clock clk_eng \
  -edges {1 2 5} \
  [get_pins {u_clock_reset/u_parser_gate/u_cell/GCLK u_clock_reset/u_packer_gate/u_cell/GCLK u_clock_reset/u_csr_gate/u_cell/GCLK}]
create_generated_clock -name clk_qtr -source [get_ports clk_eng] -master_clock clk_eng \
  -edges {1 2 9} \
  [get_pins u_clock_reset/u_refetch_gate/u_cell/GCLK]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode pins
# scan_mode selects clk_eng at the root mux and the synchronized resets
set_case_analysis 0 [get_ports scan_mode]
# scan_en keeps the scan flops on their functional inputs and leaves the gates to their enables
set_case_analysis 0 [get_ports scan_en]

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

# compressed input
set half [at_mean_arrival clk_half]
set s_in_inputs [get_ports {s_in_tdata[*] s_in_tkeep[*] s_in_tlast s_in_tvalid}]
set_input_delay {*}$half -max 850 $s_in_inputs
set_input_delay {*}$half -min 0 $s_in_inputs
set_output_delay {*}$half -max 850 [get_ports s_in_tready]
set_output_delay {*}$half -min 0 [get_ports s_in_tready]

# registers
set csr_inputs [get_ports {csr_awaddr[*] csr_awvalid csr_wdata[*] csr_wstrb[*] csr_wvalid csr_bready csr_araddr[*] csr_arvalid csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bresp[*] csr_bvalid csr_arready csr_rdata[*] csr_rresp[*] csr_rvalid csr_irq}]
set_input_delay {*}$half -max 660 $csr_inputs
set_input_delay {*}$half -min 0 $csr_inputs
set_output_delay {*}$half -max 660 $csr_outputs
set_output_delay {*}$half -min 0 $csr_outputs

# decompressed output
set m_out_outputs [get_ports {m_out_tdata[*] m_out_tkeep[*] m_out_tuser[*] m_out_tlast m_out_tvalid}]
set_output_delay {*}$half -max 1040 $m_out_outputs
set_output_delay {*}$half -min 0 $m_out_outputs
set_input_delay {*}$half -max 1040 [get_ports m_out_tready]
set_input_delay {*}$half -min 0 [get_ports m_out_tready]

# refetch read port
set quarter [at_mean_arrival clk_qtr]
set m_rf_inputs [get_ports {m_rf_arready m_rf_rid[*] m_rf_rdata[*] m_rf_rresp[*] m_rf_rlast m_rf_rvalid}]
set m_rf_outputs [get_ports {m_rf_arid[*] m_rf_araddr[*] m_rf_arlen[*] m_rf_arsize[*] m_rf_arburst[*] m_rf_arvalid m_rf_rready}]
set_input_delay {*}$quarter -max 1510 $m_rf_inputs
set_input_delay {*}$quarter -min 0 $m_rf_inputs
set_output_delay {*}$quarter -max 1510 $m_rf_outputs
set_output_delay {*}$quarter -min 0 $m_rf_outputs

# divider alignment and test pins
set engine [at_mean_arrival clk_eng]
set engine_inputs [get_ports {clk_sync scan_clk scan_mode scan_en scan_in[*]}]
set_input_delay {*}$engine -max 660 $engine_inputs
set_input_delay {*}$engine -min 0 $engine_inputs
set_output_delay {*}$engine -max 660 [get_ports {scan_out[*]}]
set_output_delay {*}$engine -min 0 [get_ports {scan_out[*]}]

# A speed grade whose period leaves the scan inputs no window between setup at SS and hold at FF
# sets LZD_SCAN_IN_HOLD_ONLY to 1.
if {[info exists ::env(LZD_SCAN_IN_HOLD_ONLY)] && $::env(LZD_SCAN_IN_HOLD_ONLY)} {
  # In this mode scan_en is 0, so every scan flop takes D and scan_in reaches no register, as the
  # equivalence proof with scan_en at 0 shows. The setup check from scan_in goes, and the port
  # keeps its hold check.
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

# resets
set resets [get_ports {rst_eng_n rst_half_n rst_qtr_n}]
# The reset pins are asynchronous and clear the synchronizers' first two stages. The bound keeps
# an assertion within one engine period of every stage, and hold has no meaning for them.
set_max_delay -ignore_clock_latency -from $resets $engine_period
set_false_path -hold -from $resets
