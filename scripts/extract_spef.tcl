source [file join [file dirname [info script]] own_load.tcl]

set def [own_file [own_env LZD_DEF]]
set spef [own_env LZD_SPEF_OUT]

foreach lef [own_corner_lefs] {
  read_lef [own_file $lef]
}
foreach lib [own_corner_libraries TT] {
  read_liberty $lib
}
read_def $def
if {[own_routed_wires] == 0} {
  own_fail "$def has no routed wires to extract"
}

# the kit has one set of extraction rules, so one SPEF serves every corner
set rules [own_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $spef]
write_spef $spef
puts "parasitics of $def extracted with $rules into $spef"
