source [file join [file dirname [info script]] setup.tcl]

load_checkpoint 8_cts_tree
set_rc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints func
dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
estimate_parasitics -placement

# the setup repair is bounded: each of its passes updates the timing of the whole design, and with 4,292 failing
# endpoints it ran for over 40 minutes without a step, so it takes 1% of them here and leaves the rest to the
# repair on global-route parasitics
# electrical repair with scan_en free, as at placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "cts: flop_vt_swaps [swap_flop_vt]"
repair_timing -setup -setup_margin 0 -repair_tns $::env(CTS_REPAIR_TNS) -max_iterations $::env(CTS_REPAIR_ITERATIONS) -max_utilization $::env(MAX_UTILIZATION)

# hold with scan_en free, so that the shift paths from each QN to the next SI are repaired as well
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
set hold_shift [worst_slack -min -corner ff]
set_case_analysis 0 [get_ports scan_en]

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_constraints func
check_macros
check_supplies

report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_hold_ff.txt

set vt [vt_counts]
set counted [expr {[dict get $vt R] + [dict get $vt L] + [dict get $vt SL] + [dict get $vt other]}]
set channel [open $reports/cts.txt w]
foreach {key value} [list \
  setup_wns_ss_ps [format %.1f [worst_slack -max -corner ss]] \
  setup_tns_ss_ps [format %.1f [total_negative_slack -max -corner ss]] \
  hold_wns_ff_ps [format %.1f [worst_slack -min -corner ff]] \
  hold_wns_ff_scan_en_free_ps [format %.1f $hold_shift] \
  instances $counted \
  slvt_pct [format %.2f [expr {100.0 * [dict get $vt SL] / $counted}]]] {
  puts "cts: $key $value"
  puts $channel "$key $value"
}
close $channel

save_checkpoint 8_cts
