source flow/backend_settings.tcl

load_stage $::env(LAYOUT_INPUT) 1

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $filler_cells $layout_dir/final.v
write_verilog -remove_cells $filler_cells -include_pwr_gnd $layout_dir/final_power.v
write_sdc $layout_dir/final.sdc
