source flow/backend_settings.tcl

load_stage $::env(LAYOUT_INPUT) 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
clear_faults eco3

set eco_prefix eco3
source eco/eco_netlist.tcl

remove_fillers
global_route -start_incremental

# refetch unit: a drain that outlasts its abort keeps the drop toggle copy
# drop_seen keeps its value in STATE_READ (state 3) while aborting is set, job_abort is low
# and the unit's reset is released. Elsewhere its frozen next state stands.
set drop_seen [register u_refetch/drop_seen]
set state_0 [register u_refetch/state\[0\]]
set state_1 [register u_refetch/state\[1\]]
set state_2 [register u_refetch/state\[2\]]
set aborting [register u_refetch/aborting]
set job_abort [register u_csr/job_abort]
set reset_quarter [register u_clock_reset/quarter_aligned]
set refetch_point [centre $drop_seen]

set in_read [gate NOR3x1 [list A [signal $state_0 1 $refetch_point] B [signal $state_1 1 $refetch_point] C [signal $state_2 0 $refetch_point]] $refetch_point]
set draining [gate NOR3x1 [list A [signal $aborting 1 $refetch_point] B [signal $job_abort 0 $refetch_point] C [signal $reset_quarter 0 $refetch_point]] $refetch_point]
set hold_on [gate AND2x2 [list A $in_read B $draining] $refetch_point]
set hold_off [gate NAND2x1 [list A $in_read B $draining] $refetch_point]
set drop_d [$drop_seen findITerm D]
set drop_next [$drop_d getNet]
set kept [gate AO22x1 [list A1 $drop_next A2 $hold_off B1 [signal $drop_seen 0 $refetch_point] B2 $hold_on] $refetch_point]
touch $drop_next
$drop_d disconnect
connect $drop_seen D $kept

# register block: the refetch unit's busy flag of the job's own reload
# Every logic load of refetch_busy and of its copies is listed before any new cell joins those
# nets. Hold buffers count as loads unless they lead to scan links only.
set busy [register u_refetch/refetch_busy]
set busy_loads {}
foreach copy [copies $busy] {
  lassign $copy net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set load [$iterm getInst]
    if {[is_buffer $load] || [is_inverter $load]} {
      if {![string match hold* [$load getName]] || [scan_link_only [output_net $load]]} {
        continue
      }
    }
    lappend busy_loads [list $iterm $inverted]
  }
}
puts "eco3: refetch_busy has [llength $busy_loads] logic loads"

# drain_left is set under the block's reset and clears once refetch_busy is low
set reset_half [register u_clock_reset/half_aligned]
set csr_point [centre [register u_csr/job_busy]]
set drain [flop [synth_register u_csr/drain_left] u_csr/* $csr_point]
set busy_on [signal $busy 0 $csr_point]
set drain_on [gate INVx1 [list A [qn $drain]] $csr_point]
connect $drain D [gate AO21x1 [list A1 $drain_on A2 $busy_on B [signal $reset_half 0 $csr_point]] $csr_point]

# refetch_own = refetch_busy & ~drain_left takes every listed load, in the load's polarity
set own_on [gate AND2x2 [list A $busy_on B [qn $drain]] $csr_point]
set own_off [gate NAND2x1 [list A $busy_on B [qn $drain]] $csr_point]
foreach entry $busy_loads {
  lassign $entry iterm inverted
  if {$inverted} {
    move_pin $iterm $own_off
  } else {
    move_pin $iterm $own_on
  }
}

# The branch enables of the copy engine and the refetch unit keep the raw flag, so that a
# drain left over from before the block's reset keeps its clocks.
set busy_awake [gate AND2x2 [list A $busy_on B [signal $reset_half 1 $csr_point]] $csr_point]
foreach name {u_csr/enable_copy u_csr/enable_refetch} {
  set enable [register $name]
  set enable_d [$enable findITerm D]
  set enable_next [$enable_d getNet]
  touch $enable_next
  $enable_d disconnect
  connect $enable D [gate OR2x2 [list A $enable_next B $busy_awake] [centre $enable]]
}

# register block: VERSION 0x4C5A0103
# The second ECO moved the VERSION select off the OR3 in front of csr_rdata[0], onto the
# SCRUB_FIRST term that the OR3 already takes. That input moves back to the select, which
# csr_rdata[1] takes through the second ECO's OR2.
set data0 [register u_csr/csr_rdata\[0\]]
set data1 [register u_csr/csr_rdata\[1\]]
set data1_or [driver_of [[$data1 findITerm D] getNet]]
if {$data1_or eq "NULL" || ![string match eco2_* [$data1_or getName]]} {
  error "csr_rdata\[1\] is not fed by the second ECO's OR2"
}
set version_select [[$data1_or findITerm B] getNet]
set data0_or [driver_of [[$data0 findITerm D] getNet]]
if {$data0_or eq "NULL" || [[$data0_or getMaster] getName] ne "OR3x1_ASAP7_75t_R"} {
  error "csr_rdata\[0\] is not fed by the first ECO's OR3"
}
set version_pin {}
set seen_nets {}
foreach iterm [$data0_or getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  if {[lsearch -exact $seen_nets $net] >= 0} {
    set version_pin $iterm
  }
  lappend seen_nets $net
}
if {$version_pin eq ""} {
  error "[$data0_or getName]: no input takes the SCRUB_FIRST term twice"
}
move_pin $version_pin $version_select

puts "eco3: [llength $new_cells] cells added, [llength $new_flops] of them flops"

# placement, scan chains and routing
place_new_cells
file mkdir $layout_dir/reports
join_chains eco3 $layout_dir/reports/scan_chains.txt
lassign [route_touched eco3 $layout_dir/reports] violations antennas violations_report

# the record of the change
set record [open $layout_dir/reports/eco3.cells.txt w]
foreach entry $new_cells {
  set inst [lindex $entry 0]
  lassign [$inst getLocation] x y
  puts $record [format "%-48s %-22s %8.3f %8.3f" [plain [$inst getName]] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $record [format "%-48s %-22s %s logic loads of refetch_busy moved to refetch_own" "" "" [llength $busy_loads]]
puts $record [format "%-48s %-22s pin %s moved to the VERSION select" [plain [$data0_or getName]] [[$data0_or getMaster] getName] [[$version_pin getMTerm] getName]]
close $record

write_stage eco3
extract_stage eco3
report_stage eco3
report_insertion eco3

if {$violations > 0} {
  stage_fault eco3 "$violations routing violations remain outside the grid ($violations_report)"
}
if {$antennas > 0} {
  stage_fault eco3 "$antennas antenna violations remain"
}
