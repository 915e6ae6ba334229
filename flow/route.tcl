source [file join [file dirname [info script]] setup.tcl]

load_checkpoint $::env(ROUTE_FROM)
if {![grt::have_routes]} {
  error "the database holds no global routes"
}
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter $::env(DRT_END_ITER) -verbose 1

set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts "route: detailed route markers $markers"
set channel [open $reports/route.txt w]
puts $channel "drc_markers $markers"
close $channel

# markers stop the stage, with the database kept for inspection
if {$markers > 0} {
  save_checkpoint 10_route_markers
  error "detailed routing left $markers markers, see $reports/route_drc.rpt and 10_route_markers.odb"
}
save_checkpoint 10_route
