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

# every input port but the clock and scan_en meets one buffer, which sign-off's electrical checks want: in run
# 15 the placement and repair moves had taken out the buffers of 34 ports (rst_n, egr2_ready, ts_gnt_time) or
# moved logic onto their nets, and the ECO round that put them back routed every net again and lost 77 ps
# (run 16). Here, before detailed routing, they go back ahead of the global route and are kept from the setup
# and electrical repairs of every round; the hold repair may buffer their nets, which leaves a buffer at the port.
set port_buffer_cell BUFx2_ASAP7_75t_R
proc port_buffers {insert} {
  global port_buffer_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffers {}
  set inserted 0
  set missing {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in {clk scan_en}} {
      continue
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      lappend buffers [[lindex $loads 0] getInst]
      continue
    }
    if {!$insert} {
      lappend missing $name
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMax] / double($dbu) + 2.0}]
    insert_buffer -buffer_cell $port_buffer_cell -net [sta::find_net $name] -location [list $x $y] \
      -buffer_name portbuf_[regsub -all {[^A-Za-z0-9_]} $name _]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      error "port $name does not meet one buffer after insert_buffer"
    }
    lappend buffers [[lindex $loads 0] getInst]
    incr inserted
  }
  return [list $buffers $inserted $missing]
}

# the port buffers go in, and each load of a tie cell gets a tie cell of its own beside it (in run 15 one TIELO
# drove the port buffers of the 64 constant egress bits along the south edge, at 0.70 ns of slew at SS), ahead
# of the global route below, which then routes their nets with every other
lassign [port_buffers 1] buffers inserted missing
puts "route: port_buffers_inserted $inserted"
foreach pin {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
  repair_tie_fanout -separation 1 [lindex [get_lib_pins */$pin] 0]
}
global_connect
detailed_placement
check_placement -verbose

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

  lassign [port_buffers 0] buffers inserted missing
  foreach inst $buffers {
    set_dont_touch [sta::find_instance [$inst getName]]
  }

  # electrical repair with scan_en free, as at placement, so that its net and the gates it masks are repaired.
  # Its margin covers what detailed routing adds: at none, 12 pins on long nets were 0.1 to 17.6 ps over the
  # 320 ps limit at sign-off (run 15)
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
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
  foreach inst $buffers {
    unset_dont_touch [sta::find_instance [$inst getName]]
  }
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

  # the setup repair can leave a net whose guides miss a pin (GRT-0304), and the incremental route then reads
  # edge usages near 65535 on M2, M5 and M7 (run 25, round 2: 4,980,071 of overflow where the route before had
  # none), so every net is routed again once
  if {$overflow > 0} {
    puts "route: round_${round}_incremental_overflow $overflow"
    set overflow [route_globally -congestion_iterations 30 -congestion_report_file $reports/congestion_after_repair.rpt \
      -allow_congestion]
  }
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

lassign [port_buffers 0] buffers inserted missing
if {[llength $missing]} {
  puts "route: input ports without a buffer: [join $missing {, }]"
}

set vt [vt_counts]
set counted [expr {[dict get $vt R] + [dict get $vt L] + [dict get $vt SL] + [dict get $vt other]}]
set channel [open $reports/repair.txt w]
foreach {key value} [list \
  overflow $overflow \
  setup_wns_ss_ps [format %.1f [worst_slack -max -corner ss]] \
  setup_tns_ss_ps [format %.1f [total_negative_slack -max -corner ss]] \
  hold_wns_ff_ps [format %.1f [worst_slack -min -corner ff]] \
  hold_wns_ff_scan_en_free_ps [format %.1f $::hold_shift] \
  ports_without_buffer [llength $missing] \
  instances $counted \
  slvt_pct [format %.2f [expr {100.0 * [dict get $vt SL] / $counted}]]] {
  puts "route: $key $value"
  puts $channel "$key $value"
}
close $channel

save_checkpoint 9_repair
