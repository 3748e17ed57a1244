# Worst setup path of mode func at SS for each pair of launch and capture clocks, from registers
# and from ports, on the layout and parasitics of a sign-off run. Paths that start at test pins,
# end at scan_out or hop along a scan chain (SI and SE pins) are left out, since they carry data
# only in mode shift.
source flow/settings.tcl
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $::env(PATHS_RUN)/layout/final.odb
read_spef $::env(PATHS_RUN)/parasitics/SS.spef
set ::clock_tree_built 1
read_sdc constraints/lzd_engine_func.sdc
report_parasitic_annotation

# every endpoint's worst path; a -from list that holds the clock pins never ended here
set test_ports {scan_in* scan_en scan_mode scan_clk clk_eng clk_sync rst_*}
proc is_test {name} {
    foreach pattern $::test_ports { if {[string match $pattern $name]} { return 1 } }
    return 0
}
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
puts "[llength $path_ends] paths"

# worst functional path of each kind and clock pair
set worst [dict create]
foreach path_end $path_ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set from [expr {[get_property $start is_port] ? "input" : "register"}]
    set to [expr {[get_property $end is_port] ? "output" : "register"}]
    if {$from eq "input" && [is_test [get_full_name $start]]} continue
    if {$to eq "output" && [string match scan_out* [get_full_name $end]]} continue
    if {$to eq "register" && [regexp {/(SI|SE)$} [get_full_name $end]]} continue
    set key "$from [get_name [get_property $path_end startpoint_clock]] to $to [get_name [get_property $path_end endpoint_clock]]"
    if {![dict exists $worst $key]} {
        dict set worst $key [list [get_property $path_end slack] [get_full_name $start] [get_full_name $end]]
    }
}

# the path ends are gone after the first report, so only names are kept above
set out [open $::env(PATHS_OUT) w]
dict for {key path} $worst {
    lassign $path slack start end
    puts $out [format "%-45s %8.1f ps  %s -> %s" $key $slack $start $end]
}
close $out
dict for {key path} $worst {
    lassign $path slack start end
    puts "== $key"
    set from [get_ports -quiet $start]
    if {$from eq ""} { set from [get_cells -of_objects [get_pins $start]] }
    set to [get_ports -quiet $end]
    if {$to eq ""} { set to [get_pins $end] }
    set fields {fanout cap slew input_pins}
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields $fields -digits 1
}
