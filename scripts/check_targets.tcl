# openroad -exit scripts/check_targets.tcl, with CHECK_ODB (placed), FLOORPLAN_ODB and PLATFORM_DIR set

set platform $::env(PLATFORM_DIR)
set placed $::env(CHECK_ODB)
set floorplan $::env(FLOORPLAN_ODB)
set pin_order $::env(PIN_ORDER)
set chains_expected [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 0}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

foreach path [list $placed $floorplan $pin_order Makefile] {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 1
  }
}

# utilization at floorplan, from a database of its own
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {abs($utilization - 52.0) > 0.5} {
  fail [format "utilization at floorplan is %.2f%%, not 52%%" $utilization]
} else {
  pass [format "utilization at floorplan %.2f%%" $utilization]
}
set channel [open Makefile r]
set makefile [read $channel]
close $channel
if {![regexp -line {^UTILIZATION \?= 0\.52$} $makefile]} {
  fail "the Makefile does not size the core to 52%"
}

read_db $placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 1.6) > 0.016} {
  fail [format "core aspect is %.3f:1, not 1.6:1" $aspect]
} else {
  pass [format "core %.2f x %.2f um, aspect %.3f:1" [um [$core dx]] [um [$core dy]] $aspect]
}
if {[$core dx] != [[$floorplan_block getCoreArea] dx] || [$core dy] != [[$floorplan_block getCoreArea] dy]} {
  fail "the placed core differs from the floorplan's"
}

# routing layers: nothing above M7 in the technology or the flow settings
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
if {$routing ne {M1 M2 M3 M4 M5 M6 M7}} {
  fail "routing layers are $routing"
} else {
  pass "routing layers M1 to M7"
}
foreach script [glob flow/*.tcl] {
  if {[file tail $script] eq "derive_stack.tcl"} {
    continue
  }
  set channel [open $script r]
  set text [read $channel]
  close $channel
  foreach {match setting} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
    if {$setting ne "M2-M7"} {
      fail "[file tail $script] routes signals on $setting"
    }
  }
  if {[regexp {\m(M8|M9|V7|V8|Pad)\M} $text]} {
    fail "[file tail $script] names a layer above M7"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > 7} {
        fail "supply wire of [$net getName] above M7"
      }
    }
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
if {[lsort -unique $supply_pins] ne "M7"} {
  fail "supply pins are on [lsort -unique $supply_pins], not M7 alone"
} else {
  pass "supply pins on M7"
}

# macros: two tiers along the north edge, pins of each pair facing one channel, halos and channel blockages
set ram {}
set regfile {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    lappend ram $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend regfile $inst
  } elseif {[[$inst getMaster] isBlock]} {
    fail "unexpected macro [$inst getName]"
  }
}
if {[llength $ram] != 10 || [llength $regfile] != 12} {
  fail "found [llength $ram] fakeram_256x64 and [llength $regfile] fakeregfile_128x64, planned 10 and 12"
}

proc by_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

proc pin_side {inst} {
  # the edge that carries the signal pins: the masters have them all on their west edge
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set west [expr {abs([$pin xMin] - [$box xMin])}]
    set east [expr {abs([$box xMax] - [$pin xMax])}]
    return [expr {$west < $east ? "west" : "east"}]
  }
  return none
}

# a tier may stand less than one M4 pitch (48 nm) below the edge above it, which keeps the SRAM pins on track
set tier_top [$core yMax]
set channels {}
foreach {tier insts} [list A $ram B $regfile] {
  set insts [lsort -command by_x $insts]
  set tops [lsort -unique [lmap inst $insts {[$inst getBBox] yMax}]]
  if {[llength $tops] != 1 || [lindex $tops 0] > $tier_top || $tier_top - [lindex $tops 0] >= 48} {
    fail "tier $tier is not flush with [expr {$tier eq "A" ? "the north core edge" : "tier A"}]"
  }
  set bottoms [lsort -unique [lmap inst $insts {[$inst getBBox] yMin}]]
  set tier_top [lindex $bottoms 0]
  set index 0
  foreach inst $insts {
    set side [pin_side $inst]
    set want [expr {$index % 2 ? "west" : "east"}]
    if {$side ne $want} {
      fail "tier $tier macro [$inst getName] ([$inst getOrient]) has its pins on the $side edge, planned $want"
    }
    if {$index % 2} {
      set left [lindex $insts [expr {$index - 1}]]
      lappend channels [list [[$left getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] xMin] [[$inst getBBox] yMax]]
    } elseif {$index > 0} {
      set gap [expr {[[$inst getBBox] xMin] - [[[lindex $insts [expr {$index - 1}]] getBBox] xMax]}]
      if {$gap != 0} {
        fail "tier $tier macro [$inst getName] stands [um $gap] um off its back-to-back neighbour"
      }
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0 || [$halo xMax] <= 0 || [$halo yMax] <= 0} {
      fail "macro [$inst getName] has no halo"
    }
    incr index
  }
  set first [lindex $insts 0]
  set last [lindex $insts end]
  if {$tier eq "A" && ([[$first getBBox] xMin] != [$core xMin] || [[$last getBBox] xMax] != [$core xMax])} {
    fail "tier A is not flush with both core edges"
  }
  if {$tier eq "B" && [[$last getBBox] xMax] != [$core xMax]} {
    fail "tier B is not flush with the east core edge"
  }
  pass "tier $tier: [llength $insts] macros, pins paired across channels"
}
foreach channel_box $channels {
  lassign $channel_box x0 y0 x1 y1
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "channel at x [um $x0] to [um $x1] um has no soft placement blockage"
  }
}
pass "[llength $channels] channels with soft blockages"
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst [concat $ram $regfile] {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      fail "row [$row getName] runs under macro [$inst getName]"
    }
  }
}

# signal pins: south edge, M5, in the written order from west to east
set order {}
set channel [open $pin_order r]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^(\S+)\[([0-9]+):([0-9]+)\]$} $line -> base first last]} {
    set step [expr {$first <= $last ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend order "$base\[$bit\]"
    }
  } else {
    lappend order $line
  }
}
close $channel
set previous ""
set placed_pins 0
foreach name $order {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "pin $name of the order is no port"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "pin $name has [llength $bpins] shapes"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$box yMin] != [$die yMin] || [[$box getTechLayer] getName] ne "M5"} {
    fail "pin $name is not on the south edge on M5"
  }
  set x [$box xMin]
  if {$previous ne "" && $x <= [lindex $previous 1]} {
    fail "pin $name lies west of [lindex $previous 0]"
  }
  set previous [list $name $x]
  incr placed_pins
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$signal_ports != [llength $order]} {
  fail "the design has $signal_ports signal ports and the order lists [llength $order]"
}
pass "$placed_pins pins checked against the order"

# scan: every flop is a scan flop on scan_en; chains once stitched
set flops 0
set plain {}
set enable [$block findNet scan_en]
set off_enable 0
proc driver_root {net} {
  # walk back through buffers to the net that feeds them; repair builds chains of over 30 on scan_en
  for {set depth 0} {$depth < 256} {incr depth} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      return $net
    }
    set master [[[$source getInst] getMaster] getName]
    if {![string match BUF* $master]} {
      return $net
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return $net
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
    if {[driver_root [[$inst findITerm SE] getNet]] ne $enable} {
      incr off_enable
    }
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend plain [$inst getName]
  }
}
if {$flops == 0} {
  fail "no scan flops"
}
if {[llength $plain]} {
  fail "[llength $plain] flops are not scan flops, such as [lindex $plain 0]"
}
if {$off_enable} {
  fail "$off_enable scan flops take SE from elsewhere than scan_en"
}
pass "$flops scan flops on scan_en"

if {$chains_expected > 0} {
  set reached 0
  for {set chain 0} {$chain < $chains_expected} {incr chain} {
    set net [driver_root [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set length 0
    while {$length < 100000} {
      set source ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source $iterm
        }
      }
      if {$source eq ""} {
        break
      }
      set inst [$source getInst]
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        break
      }
      incr length
      set net [driver_root [[$inst findITerm SI] getNet]]
    }
    if {[$net getName] ne "scan_in\[$chain\]" && [driver_root [[$block findBTerm "scan_in\[$chain\]"] getNet]] ne $net} {
      fail "chain $chain does not reach scan_in\[$chain\]"
    }
    incr reached $length
  }
  if {$reached != $flops} {
    fail "chains hold $reached of $flops scan flops"
  }
  pass "$chains_expected chains hold $reached flops"
} else {
  puts "note chains not stitched yet, not checked"
}

if {[llength $failures]} {
  puts "check_targets: [llength $failures] failures"
  exit 1
}
puts "check_targets: all targets met"
