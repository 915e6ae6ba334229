source [file join [file dirname [info script]] setup.tcl]

load_checkpoint 4_pdn
set_rc
read_constraints func
check_constraints func
dont_use_cells
check_macros
check_supplies

# routing layers for the congestion and wire estimates
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# CI places without the timing-driven passes, which take most of the stage's time
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# chains are stitched by location once the flops have their places
if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
}

# buffers from the timing-driven repair join the supplies
global_connect
estimate_parasitics -placement
check_constraints func
check_supplies 0

set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced instances are not placed"
}

set channel [open $reports/global_place.txt w]
foreach {key value} [list \
  setup_wns_ss_ps [format %.1f [worst_slack -max -corner ss]] \
  setup_tns_ss_ps [format %.1f [total_negative_slack -max -corner ss]] \
  hold_wns_ff_ps [format %.1f [worst_slack -min -corner ff]]] {
  puts "global_place: $key $value"
  puts $channel "$key $value"
}
close $channel

save_checkpoint 5_global_place
