source [file join [file dirname [info script]] setup.tcl]

load_checkpoint 5_global_place
set_rc
read_constraints func
dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# electrical repair with scan_en free, since repair skips a net that case analysis holds constant and its
# slew would then leak into every gate that scan_en masks
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup at SS and hold at FF, in mode func, with the flops of the failing paths on the fast threshold voltage
puts "place: flop_vt_swaps [swap_flop_vt]"
repair_timing -setup -setup_margin 0 -repair_tns $::env(REPAIR_TNS) -max_utilization $::env(MAX_UTILIZATION)
if {$::env(REPAIR_HOLD)} {
  repair_timing -hold -hold_margin 10 -max_utilization $::env(MAX_UTILIZATION)
}

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_constraints func
check_macros
check_supplies

report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/place_hold_ff.txt

# figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set vt [vt_counts]
set counted [expr {[dict get $vt R] + [dict get $vt L] + [dict get $vt SL] + [dict get $vt other]}]
set figures [list \
  setup_wns_ss_ps [format %.1f [worst_slack -max -corner ss]] \
  setup_tns_ss_ps [format %.1f [total_negative_slack -max -corner ss]] \
  hold_wns_ff_ps [format %.1f [worst_slack -min -corner ff]] \
  hold_tns_ff_ps [format %.1f [total_negative_slack -min -corner ff]] \
  instances $counted \
  cell_area_um2 [format %.1f $cell_area] \
  utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
  slvt_pct [format %.2f [expr {100.0 * [dict get $vt SL] / $counted}]] \
  lvt_pct [format %.2f [expr {100.0 * [dict get $vt L] / $counted}]] \
  rvt_pct [format %.2f [expr {100.0 * [dict get $vt R] / $counted}]]]
set channel [open $reports/place.txt w]
foreach {key value} $figures {
  puts "place: $key $value"
  puts $channel "$key $value"
}
close $channel

write_shapes $reports/place_shapes.txt
save_checkpoint 6_place
