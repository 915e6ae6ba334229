source [file join [file dirname [info script]] setup.tcl]

load_checkpoint 9_global_route
if {![grt::have_routes]} {
  error "the database holds no global routes"
}
set_rc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints func
dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUSTMENT)

# total overflow from the router's final congestion report
proc route_globally {args} {
  utl::teeStringBegin
  global_route -verbose {*}$args
  set log [utl::teeStringEnd]
  puts $log
  set totals [regexp -all -inline -line {^Total\s.*$} $log]
  if {![llength $totals] || ![regexp {(\d+)\s*$} [lindex $totals end] -> overflow]} {
    error "no overflow figure in the global router's report"
  }
  return $overflow
}

# the routes are made again in this session, on the global-route stage's settings and database, so that the
# router holds them itself. Restored from the stored guides in a fresh session, they missed the driver pin of
# one net (GRT-0304 on place23957/Y), and the first repair move then stopped the router with an edge usage of
# 65535 (GRT-0228), in the first build of every stage from an empty build/
set overflow [route_globally -congestion_iterations 30 -allow_congestion]
if {$overflow > 0} {
  error "global routing again at the start of repair left an overflow of $overflow"
}

# repair on global-route parasitics; what repair moves is routed again incrementally. A round repairs,
# legalizes and routes again; in run 14 one round took setup from -115.0 ps to -18.4 ps in the repair's own
# view, and legalizing and routing again after it gave -80.8 ps, so GRT_REPAIR_ROUNDS rounds repair again
# on the routes of the round before
proc repair_round {round} {
  global reports
  estimate_parasitics -global_routing
  puts [format "route: round_%d_start setup_wns_ss_ps %.1f setup_tns_ss_ps %.1f hold_wns_ff_ps %.1f" $round \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]
  global_route -start_incremental

  # electrical repair with scan_en free, as at placement, so that its net and the gates it masks are repaired
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  puts "route: round_${round}_flop_vt_swaps [swap_flop_vt]"
  repair_timing -setup -setup_margin 0 -repair_tns $::env(GRT_REPAIR_TNS) -max_iterations $::env(GRT_REPAIR_ITERATIONS) -max_utilization $::env(MAX_UTILIZATION)
  puts [format "route: round_%d_after_setup_repair setup_wns_ss_ps %.1f setup_tns_ss_ps %.1f hold_wns_ff_ps %.1f" $round \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]

  # hold with scan_en free, for the shift paths. Both modes hold scan_en constant, so its own hold checks at
  # the scan enables are left out of this repair. Hold buffers may not cost setup: in run 12 the setup repair
  # reached -45.5 ps and the stage ended at -226.5 ps, with five hold buffers on the worst path. Hold misses
  # that only setup-costing buffers would mend are left to the routed ECO rounds, which repair hold on
  # extracted wires.
  unset_case_analysis [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
  set ::hold_shift [worst_slack -min -corner ff]
  unset_path_exceptions -hold -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "route: round_%d_after_hold_repair setup_wns_ss_ps %.1f setup_tns_ss_ps %.1f hold_wns_ff_ps %.1f" $round \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]

  global_connect
  detailed_placement
  check_placement -verbose
  set overflow [route_globally -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt -allow_congestion]
  if {$overflow > 0} {
    error "global routing after repair round $round left an overflow of $overflow"
  }
  return $overflow
}

if {![string is integer -strict $::env(GRT_REPAIR_ROUNDS)] || $::env(GRT_REPAIR_ROUNDS) < 1} {
  error "GRT_REPAIR_ROUNDS must be a whole number of at least 1, not '$::env(GRT_REPAIR_ROUNDS)'"
}
for {set round 1} {$round <= $::env(GRT_REPAIR_ROUNDS)} {incr round} {
  set overflow [repair_round $round]
}

estimate_parasitics -global_routing
check_constraints func
check_supplies 0
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/repair_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/repair_hold_ff.txt

set vt [vt_counts]
set counted [expr {[dict get $vt R] + [dict get $vt L] + [dict get $vt SL] + [dict get $vt other]}]
set channel [open $reports/repair.txt w]
foreach {key value} [list \
  overflow $overflow \
  setup_wns_ss_ps [format %.1f [worst_slack -max -corner ss]] \
  setup_tns_ss_ps [format %.1f [total_negative_slack -max -corner ss]] \
  hold_wns_ff_ps [format %.1f [worst_slack -min -corner ff]] \
  hold_wns_ff_scan_en_free_ps [format %.1f $::hold_shift] \
  instances $counted \
  slvt_pct [format %.2f [expr {100.0 * [dict get $vt SL] / $counted}]]] {
  puts "route: $key $value"
  puts $channel "$key $value"
}
close $channel

save_checkpoint 9_repair
