source [file join [file dirname [info script]] setup.tcl]

load_checkpoint 2_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# area of what will be placed
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# die outline: DIE_OUTLINE (width and height in um) fixes it, as the outline of the RTL freeze; without it, the
# 1.6:1 rectangle with the core at UTILIZATION inside the margin
set aspect 1.6
set row_height 0.27
set margin 2.16
if {[info exists ::env(DIE_OUTLINE)] && [string trim $::env(DIE_OUTLINE)] ne ""} {
  lassign $::env(DIE_OUTLINE) die_width die_height
  set core_height [expr {$die_height - 2 * $margin}]
  set core_width [expr {$die_width - 2 * $margin}]
  if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6
      || abs($core_width / 0.432 - round($core_width / 0.432)) > 1e-6} {
    error "DIE_OUTLINE $::env(DIE_OUTLINE) leaves a core of $core_width x $core_height um, not whole rows and M5 pitches"
  }
} else {
  set utilization $::env(UTILIZATION)
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set die_height [expr {(2 * $margin * (1 + $aspect) + sqrt(pow(2 * $margin * (1 + $aspect), 2) - 4 * $aspect * (4 * $margin * $margin - $core_target))) / (2 * $aspect)}]

  # whole rows in height, rounded down so that the die stays within the area, and whole M5 pitches of sites in
  # width, with the die's width nearest 1.6 times its height
  set core_height [expr {floor(($die_height - 2 * $margin) / $row_height + 1e-9) * $row_height}]
  set core_width [snap [expr {$aspect * ($core_height + 2 * $margin) - 2 * $margin}] 0.432]
}
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $margin}]
set die_height [expr {$core_y1 + $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# macros by master and instance name; banks in index order
set groups {
  fanout  fakeram_256x64      *fanout*  2
  delay   fakeram_256x64      *delay*   8
  pending fakeregfile_128x64  *pending* 8
  wheel   fakeregfile_128x64  *wheel*   4
}
foreach {group master pattern count} $groups {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master instances matching $pattern, found [llength $found]: $found"
  }
  set banks($group) [lsort -dictionary $found]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact [concat {*}[array get banks]] [$inst getName]] < 0} {
    error "macro [$inst getName] belongs to no tier"
  }
}

proc master_of {name} {
  global block
  return [[$block findInst $name] getMaster]
}

proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# channel width from the pins of a facing pair: they leave on M3 and M5, half of whose tracks are taken
set tracks_per_um [expr {0.5 * (1 / 0.036 + 1 / 0.048)}]
set ram [master_of [lindex $banks(delay) 0]]
set regfile [master_of [lindex $banks(pending) 0]]
set ram_width [um [$ram getWidth]]
set ram_height [um [$ram getHeight]]
set regfile_width [um [$regfile getWidth]]
set regfile_height [um [$regfile getHeight]]
set pins_a [expr {2 * [signal_pins $ram]}]
set pins_b [expr {2 * [signal_pins $regfile]}]
set channel_a_min [snap_up [expr {$pins_a / $tracks_per_um}] 0.432]
set channel_b_min [snap_up [expr {$pins_b / $tracks_per_um}] 0.432]

# tier A spans the core, so its spare width goes into the five channels
set channel_a [expr {($core_width - 10 * $ram_width) / 5}]
if {$channel_a < $channel_a_min} {
  error "tier A needs channels of $channel_a_min um but the core leaves [format %.2f $channel_a] um"
}

# tier B starts at the east edge; a strip west of it narrower than a tapped row goes into its channels
set minimum_strip 14.0
set channel_b $channel_b_min
set strip [expr {$core_width - 12 * $regfile_width - 6 * $channel_b}]
if {$strip < 0} {
  error "tier B needs [format %.2f [expr {$core_width - $strip}]] um of the [format %.2f $core_width] um core"
}
if {$strip < $minimum_strip} {
  set channel_b [expr {$channel_b + $strip / 6}]
  set strip 0.0
}

proc place {name x y orientation} {
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
}

# tier A, flush with the north edge: fanout pair then the delay banks, each pair's pins facing its channel.
# It sits up to one M4 pitch below the edge, so that the macros' M4 pins fall on M4 tracks.
set tier_a_y [expr {floor(($core_y1 - $ram_height) / 0.048 + 1e-9) * 0.048}]
set tier_a [concat $banks(fanout) $banks(delay)]
set channels {}
for {set pair 0} {$pair < 5} {incr pair} {
  set x [expr {$core_x0 + $pair * (2 * $ram_width + $channel_a)}]
  place [lindex $tier_a [expr {2 * $pair}]] $x $tier_a_y MY
  place [lindex $tier_a [expr {2 * $pair + 1}]] [expr {$x + $ram_width + $channel_a}] $tier_a_y R0
  lappend channels [list [expr {$x + $ram_width}] $tier_a_y [expr {$x + $ram_width + $channel_a}] $core_y1]
}

# gap between the tiers: a wire leaving a pin near the facing edge must clear the other tier's obstruction by
# the wide-metal spacing of the pin's layer, so the gap comes from the pins closest to that edge
proc edge_clearance {master edge} {
  global dbu
  set height [$master getHeight]
  set needed 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set wide_spacing [$layer getSpacing [expr {10 * [$layer getWidth]}] [$box getDX]]
        set distance [expr {$edge eq "bottom" ? [$box yMin] : $height - [$box yMax]}]
        set needed [expr {max($needed, $wide_spacing - $distance)}]
      }
    }
  }
  return [expr {double($needed) / $dbu}]
}
set tier_gap [snap_up [expr {max([edge_clearance $ram bottom], [edge_clearance $regfile top])}] 0.048]

# tier B under tier A: pending banks in the middle, wheel banks at the east end
set tier_b_y [expr {$tier_a_y - $tier_gap - $regfile_height}]
set tier_b [concat $banks(pending) $banks(wheel)]
for {set pair 0} {$pair < 6} {incr pair} {
  set x [expr {$core_x1 - (6 - $pair) * (2 * $regfile_width + $channel_b)}]
  place [lindex $tier_b [expr {2 * $pair}]] $x $tier_b_y MY
  place [lindex $tier_b [expr {2 * $pair + 1}]] [expr {$x + $regfile_width + $channel_b}] $tier_b_y R0
  lappend channels [list [expr {$x + $regfile_width}] $tier_b_y [expr {$x + $regfile_width + $channel_b}] $tier_a_y]
}

# keep-outs: the placer stays out of the halo and, softly, out of the channels
set halo 1.08
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set keep_out [expr {int(round($halo * $dbu))}]
    # one more row above and below, because a channel row whose rail lies just inside the grid's halo gets no
    # strap via and fails the grid check
    set keep_out_y [expr {int(round(($halo + $row_height) * $dbu))}]
    odb::dbBox_create $inst $keep_out $keep_out_y $keep_out $keep_out_y
    $inst setPlacementStatus FIRM
  }
}
foreach channel $channels {
  create_blockage -region [lmap value $channel {format %.3f $value}] -soft
}

# taps and end caps; rows are cut around every macro and its halo
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# signal pins on the south edge in the cluster's order, on M5 tracks
set order {}
set gaps {}
set channel [open $::env(PIN_ORDER) r]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    lappend gaps [llength $order]
    continue
  }
  if {[regexp {^(\S+)\[([0-9]+):([0-9]+)\]$} $line -> base first last]} {
    set step [expr {$first <= $last ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend order "$base\[$bit\]"
    }
  } elseif {[regexp {^\S+$} $line]} {
    lappend order $line
  } else {
    error "pin order: cannot read '$line'"
  }
}
close $channel

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
foreach name $order {
  if {[lsearch -exact $ports $name] < 0} {
    error "pin order names $name, which is no port"
  }
}
foreach name $ports {
  if {[lsearch -exact $order $name] < 0} {
    error "port $name is missing from the pin order"
  }
}
if {[llength [lsort -unique $order]] != [llength $order]} {
  error "pin order names a port twice"
}

set track_pitch 0.048
set track_offset 0.012
set gap_tracks 8
set slots [expr {[llength $order] - 1 + [llength $gaps] * $gap_tracks}]
set step [expr {int(floor(($core_width - 2 * $track_pitch) / $track_pitch / $slots))}]
if {$step < 2} {
  error "the south edge has no room for [llength $order] pins"
}
set used [expr {($slots * $step) * $track_pitch}]
set track [expr {int(round(($core_x0 + ($core_width - $used) / 2 - $track_offset) / $track_pitch))}]
set index 0
foreach name $order {
  if {$index in $gaps} {
    incr track [expr {$gap_tracks * $step}]
  }
  set x [expr {$track_offset + $track * $track_pitch}]
  place_pin -pin_name $name -layer M5 -location [list [format %.3f $x] 0] -pin_size {0.024 0.192} -force_to_die_boundary -placed_status
  incr track $step
  incr index
}

check_macros

set core_area [expr {$core_width * $core_height}]
set summary [list \
  cell_area_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] \
  die_width_um [format %.3f $die_width] \
  die_height_um [format %.3f $die_height] \
  die_aspect [format %.4f [expr {$die_width / $die_height}]] \
  die_area_um2 [format %.1f [expr {$die_width * $die_height}]] \
  core_width_um [format %.3f $core_width] \
  core_height_um [format %.3f $core_height] \
  utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
  channel_a_um [format %.3f $channel_a] \
  channel_a_min_um [format %.3f $channel_a_min] \
  channel_b_um [format %.3f $channel_b] \
  channel_b_min_um [format %.3f $channel_b_min] \
  west_strip_um [format %.3f $strip] \
  macro_halo_um $halo \
  tier_gap_um [format %.3f $tier_gap] \
  pins [llength $order]]
set channel [open $reports/floorplan.txt w]
foreach {key value} $summary {
  puts "floorplan: $key $value"
  puts $channel "$key $value"
}
close $channel

save_checkpoint 3_floorplan
