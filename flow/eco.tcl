source [file join [file dirname [info script]] setup.tcl]

# a second round starts from the first one's result
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "10_route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "10_eco"}]
load_checkpoint $eco_from
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# ECO_ROUTE full routes every net again (rounds 1 to 3); patch keeps the wires of every net whose pins neither
# changed nor moved. For patch, each wired net's pins (instance, pin, location, orientation, master) are
# recorded here and compared after placement.
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "full"}]
if {$eco_route ni {full patch}} {
  error "ECO_ROUTE is $eco_route, not full or patch"
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] \
      [[$inst getMaster] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}
if {$eco_route eq "patch"} {
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  puts "eco: [clock format [clock seconds] -format %T] patch route, pins of [dict size $pins_before] wired nets recorded"
}

# timing on the flow's own extraction of the routed database
set_rc
if {$eco_route eq "patch"} {
  # extraction rewrites the wires in order and drops the detailed router's patches, after which the kept wires
  # broke the rules in millions of places (the second patch attempt: 3.7 million markers in the first pass), so
  # the patch round extracts in a session of its own and reads the result
  set ::env(EXTRACT_FROM) $eco_from
  exec openroad -threads $::env(THREADS) -no_init -exit [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
  read_spef -corner ss $flow_dir/$eco_from.spef
  read_spef -corner ff $flow_dir/$eco_from.spef
} else {
  extract_rc $flow_dir/$eco_from.spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints func
dont_use_cells
set setup_before [worst_slack -max -corner ss]
set hold_before [worst_slack -min -corner ff]
report_checks -path_delay max -corner ss -group_path_count 10 -format end -digits 1 > $reports/${eco_to}_before_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format end -digits 1 > $reports/${eco_to}_before_hold_ff.txt
puts "eco: before setup [format %.1f $setup_before] hold [format %.1f $hold_before]"

# placement and masters before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# the structure that sign-off's electrical checks want and that the repairs had broken or never made; a
# net that these edits create has no parasitics until it is routed

# every input port but the clock and scan_en meets one buffer: the repairs before the ECO moved logic onto
# the port nets of ts_gnt_time and egr2_ready and took out the buffer of rst_n. The buffers are then kept out
# of reach of repair.
set port_buffer_cell BUFx2_ASAP7_75t_R
set ports_buffered 0
set port_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in {clk scan_en}} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    lappend port_buffers [[lindex $loads 0] getInst]
    continue
  }
  set buffer_name portbuf_[regsub -all {[^A-Za-z0-9_]} $name _]
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMax] / double($dbu) + 2.0}]
  insert_buffer -buffer_cell $port_buffer_cell -net [sta::find_net $name] -location [list $x $y] -buffer_name $buffer_name
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "port $name does not meet one buffer after insert_buffer"
  }
  lappend port_buffers [[lindex $loads 0] getInst]
  incr ports_buffered
}
global_connect
foreach inst $port_buffers {
  set_dont_touch [sta::find_instance [$inst getName]]
}
puts "eco: $ports_buffered input ports buffered again, [llength $port_buffers] port buffers kept from repair"

# each load of a tie cell gets a tie cell of its own beside it: one TIELO had driven the 64 constant egress
# bits' buffers along the south edge, at 5.7 ns of slew
foreach pin {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
  repair_tie_fanout -separation 1 [lindex [get_lib_pins */$pin] 0]
}

# a clock leaf with more loads than a quarter over the tree's cluster size is split by location among copies
# of its buffer on the same parent net: in run 6 the tree had hung 58 and 50 clock-gate copies on two leaves,
# whose clock pins saw up to 0.47 ns of slew at SS, and the leaf of 33 registers was the only one whose
# clock pins went over the 60 ps limit at TT (68.5 ps)
set cluster_size $::env(CTS_CLUSTER_SIZE)
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] <= 1.25 * $cluster_size} {
    continue
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set input NULL
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  set parts [expr {int(ceil([llength $loads] / double($cluster_size)))}]
  # k-means on the loads' locations, seeded along the longer side of their box
  set points {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set x0 [tcl::mathfunc::min {*}$xs]; set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]; set y1 [tcl::mathfunc::max {*}$ys]
  set centres {}
  for {set k 0} {$k < $parts} {incr k} {
    set f [expr {($k + 0.5) / $parts}]
    if {$x1 - $x0 >= $y1 - $y0} {
      lappend centres [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {($y0 + $y1) / 2.0}]]
    } else {
      lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $f * ($y1 - $y0)}]]
    }
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $parts {}]
    set index 0
    foreach p $points {
      set best 0
      set best_distance Inf
      for {set k 0} {$k < $parts} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs([lindex $p 0] - $cx) + abs([lindex $p 1] - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] $index]
      incr index
    }
    for {set k 0} {$k < $parts} {incr k} {
      set members [lindex $groups $k]
      if {[llength $members]} {
        set sx 0.0; set sy 0.0
        foreach i $members {
          set sx [expr {$sx + [lindex $points $i 0]}]
          set sy [expr {$sy + [lindex $points $i 1]}]
        }
        lset centres $k [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
      }
    }
  }
  set sizes {}
  for {set k 0} {$k < $parts} {incr k} {
    set members [lindex $groups $k]
    lappend sizes [llength $members]
    lassign [lindex $centres $k] cx cy
    if {$k == 0} {
      $buffer setLocation [expr {int($cx)}] [expr {int($cy)}]
      $buffer setPlacementStatus PLACED
      continue
    }
    set name [$buffer getName]_split$k
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block [$net getName]_split$k]
    $copy_net setSigType CLOCK
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $copy_net
      }
    }
    foreach i $members {
      set iterm [lindex $loads $i]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
    $copy setPlacementStatus PLACED
  }
  puts "eco: clock net [$net getName] with [llength $loads] loads split into [join $sizes {, }]"
  incr split_nets
}
puts "eco: $split_nets clock leaves split"

# the repairs estimate every net that they change from placement, since with no estimate made first they fall
# back to wire-load models (EST-0027), which give a changed net no wire at all; the first round's setup repair
# gained 124 ps that way and nothing after routing. The estimate follows the edits above, so that no net is left
# invalid (EST-0104), and the extraction is then read again over it.
estimate_parasitics -placement
read_spef -corner ss $flow_dir/$eco_from.spef
read_spef -corner ff $flow_dir/$eco_from.spef
report_checks -path_delay max -corner ss -format end -digits 1 -group_path_count 1
puts "eco: [clock format [clock seconds] -format %T] repair starts"

# slew and capacitance, then setup, on the extracted parasitics; a net that repair creates has no parasitics
# until it is routed. Sign-off found pins up to 23 ps over the 320 ps slew limit that the flow's extraction of
# the same layout put under it (run 6), so slew and capacitance are repaired to ECO_SLEW_MARGIN percent under
# their limits (10 in the first two rounds). The route that follows the repair moves every net, which left 39
# pins over the limit after the second round (run 8), so the third round repairs to 25% under.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
if {![info exists ::env(ECO_SETUP_REPAIR)] || $::env(ECO_SETUP_REPAIR)} {
  puts "eco: flop_vt_swaps [swap_flop_vt]"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS) -max_iterations $::env(ECO_REPAIR_ITERATIONS) -max_utilization $::env(MAX_UTILIZATION)
} else {
  puts "eco: setup repair left out"
}

# hold repair may buffer an input port's net, which a kept port buffer leaves without a load to take
# (RSZ-3009 on scan_in[12] at a 25 ps margin), so the port buffers are free again from here
foreach inst $port_buffers {
  unset_dont_touch [sta::find_instance [$inst getName]]
}

# hold with scan_en free, for the shift paths; both modes hold scan_en constant, so its own hold checks at the
# scan enables are left out. The margin covers what the new route moves a short path: with 5 ps in the second
# round, paths repaired to +5.1 ps came back at -18.2 ps (run 8), so the third round repairs to 25 ps.
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
# hold buffers may cost setup only where ECO_HOLD_ALLOW_SETUP is set (the first two rounds). At a 25 ps margin
# they landed on the D pins of lane slot registers whose shift path is short and whose grant path is the worst
# of the design, and setup went from -157.2 to -189.9 ps (run 9)
if {![info exists ::env(ECO_HOLD_ALLOW_SETUP)] || $::env(ECO_HOLD_ALLOW_SETUP)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations -max_utilization $::env(MAX_UTILIZATION)
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
}
unset_path_exceptions -hold -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
global_connect

# only new, moved and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the layout is routed again from a new global route of every net, on the same settings as the global-route
# stage, and the detailed router starts from it. In a fresh session the global router holds no routes of its
# own, and routes restored from the stored guides can miss a pin (GRT-0304), after which its incremental mode
# fails (GRT-0228, GRT-0703 in the first patch attempt). With ECO_ROUTE full every signal net loses its wires
# first: the old wires would otherwise stand as obstacles that the new guides ignore (run 6's first ECO: 4.4
# million markers after three passes). With patch only the nets whose pins changed or moved lose them, and the
# detailed router routes those first and leaves the wired nets alone in its first three passes
set destroyed 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {$eco_route eq "patch" && [dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    incr kept
    continue
  }
  odb::dbWire_destroy $wire
  incr destroyed
}
puts "eco: [clock format [clock seconds] -format %T] wires of $destroyed nets removed, $kept kept"
set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUSTMENT)
utl::teeStringBegin
global_route -verbose -congestion_iterations 30 -congestion_report_file $reports/congestion_$eco_to.rpt -allow_congestion
set log [utl::teeStringEnd]
puts $log
set totals [regexp -all -inline -line {^Total\s.*$} $log]
if {![llength $totals] || ![regexp {(\d+)\s*$} [lindex $totals end] -> overflow]} {
  error "no overflow figure in the global router's report"
}
puts "eco: [clock format [clock seconds] -format %T] global overflow $overflow"
if {$overflow > 0} {
  error "global routing after the ECO left an overflow of $overflow"
}

# a pin without an access point stops the router (DRT-1231), which reports every such pin of the pass: the nets
# of their cells lose their wires as well, and routing starts again. The names are looked up as printed, and
# with their brackets unescaped where that finds nothing
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/${eco_to}_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1} message]
  set log [utl::teeStringEnd]
  puts $log
  if {!$failed} {
    break
  }
  set blocked [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $log]]
  if {$attempt >= 5 || ![llength $blocked]} {
    error $message
  }
  set insts {}
  foreach line $blocked {
    regexp {Pin (\S+)/[^/\s]+ does not have} $line -> name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\[ [ \\] ]} $name]]
    }
    if {$inst eq "NULL"} {
      error "DRT-1231 names $name, which is not an instance: $message"
    }
    lappend insts $inst
  }
  global_route -start_incremental
  set rerouted 0
  foreach inst [lsort -unique $insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  global_route -end_incremental
  puts "eco: [llength $insts] cells without pin access after DRT-1231, $rerouted of their nets routed again"
}
puts "eco: [clock format [clock seconds] -format %T] detailed route done"

set markers 0
if {[file exists $reports/${eco_to}_drc.rpt]} {
  set channel [open $reports/${eco_to}_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts "eco: detailed route markers $markers"
set channel [open $reports/$eco_to.txt w]
puts $channel "eco_route $eco_route"
puts $channel "nets_rerouted $destroyed"
puts $channel "setup_wns_ss_ps_before [format %.1f $setup_before]"
puts $channel "hold_wns_ff_ps_before [format %.1f $hold_before]"
puts $channel "drc_markers $markers"
close $channel

# a round that leaves markers stops here, with its database kept for inspection: the fourth patch attempt ended
# with 8,573 markers that no later pass changed, and the stage had saved it as its result
if {$markers > 0} {
  save_checkpoint ${eco_to}_markers
  error "detailed routing left $markers markers, see $reports/${eco_to}_drc.rpt and ${eco_to}_markers.odb"
}
save_checkpoint $eco_to
