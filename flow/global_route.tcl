source [file join [file dirname [info script]] setup.tcl]

load_checkpoint 8_cts
set_rc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints func
dont_use_cells

# signals on M2 to M7, the clock from M4 up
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

# the tree's non-default rules on the clock roots break the router's incremental mode during repair (GRT-0229,
# an edge usage of 65535), so the clock nets route at the default width and spacing
set block [ord::get_db_block]
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "route: $ndr_nets nets lose their non-default rule"

pin_access
set overflow [route_globally -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -allow_congestion]
puts "route: global overflow $overflow"
if {$overflow > 0} {
  save_checkpoint 9_global_route_congested
  error "global routing left an overflow of $overflow"
}

estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/global_route_setup_ss.txt
set channel [open $reports/global_route.txt w]
foreach {key value} [list \
  overflow $overflow \
  setup_wns_ss_ps [format %.1f [worst_slack -max -corner ss]] \
  setup_tns_ss_ps [format %.1f [total_negative_slack -max -corner ss]] \
  hold_wns_ff_ps [format %.1f [worst_slack -min -corner ff]]] {
  puts "route: $key $value"
  puts $channel "$key $value"
}
close $channel

save_checkpoint 9_global_route
