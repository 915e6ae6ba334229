source [file join [file dirname [info script]] setup.tcl]

load_checkpoint 6_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 16

# the reset synchronizer stays out of the chains, with its scan enable and scan input tied low, so that no chain
# drives or ends on its first stage and shifting never disturbs the reset
set synchronizer {u_reset_sync.sample u_reset_sync.stable}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach name $synchronizer {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    error "no scan flop $name"
  }
  set tie [odb::dbInst_create $block $tie_master ${name}_scan_tie]
  set net [odb::dbNet_create $block ${name}_scan_low]
  [$tie findITerm L] connect $net
  [$inst findITerm SE] disconnect
  [$inst findITerm SI] disconnect
  [$inst findITerm SE] connect $net
  [$inst findITerm SI] connect $net
  $tie setLocation {*}[$inst getLocation]
  $tie setPlacementStatus PLACED
}

# flops in the chains, with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $synchronizer} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
if {$total < $chains} {
  error "only $total scan flops"
}

# one vertical strip of equal flop count for each chain, west to east in the order of the scan pins.
# Inside a strip the chain runs in bands of four rows from the south edge up, alternating east and west.
set band [expr {4 * 0.270 * $dbu}]
set flops [lsort -integer -index 1 $flops]
set report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set keyed {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $key]
  }
  set ordered [lsort -integer -index 2 $keyed]
  set ordered [lsort -integer -index 1 $ordered]

  # scan input through a port buffer at the pin
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  if {[llength [$port_net getITerms]]} {
    error "scan_in\[$chain\] already has loads"
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $previous
  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + int(0.270 * $dbu)}]
  $buffer setPlacementStatus PLACED

  puts $report "chain $chain length [llength $ordered]"
  puts $report "  scan_in\[$chain\]"
  foreach entry $ordered {
    set inst [lindex $entry 0]
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_out]
      $output connect $previous
    }
    puts $report "  [$inst getName]"
  }

  # scan output through the existing port buffer, whose tie-off goes
  set port [$block findBTerm "scan_out\[$chain\]"]
  set drivers {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || ![string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by one port buffer"
  }
  set input [[[lindex $drivers 0] getInst] findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $previous
  puts $report "  scan_out\[$chain\]"

  # the tie cell that held the port low
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
}
close $report

global_connect
detailed_placement
check_placement -verbose
check_supplies 0

set channel [open $reports/scan.txt w]
puts $channel "scan_flops [expr {$total + [llength $synchronizer]}]"
puts $channel "chains $chains"
puts $channel "chained_flops $total"
close $channel
puts "scan: $total flops in $chains chains, [llength $synchronizer] synchronizer flops left out"

save_checkpoint 7_stitch
