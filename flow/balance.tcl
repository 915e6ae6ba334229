# clock balancing after the tree is built: the tree builder clocks the gates and the SRAM buffers as early
# macro sinks, so each is moved onto the register tree at the depth where its own registers line up with the rest.
# SRAMs whose names match CTS_MACRO_LEAD_PATTERN are aimed CTS_MACRO_LEAD_PS ahead of the registers: the pending
# state SRAMs' read data starts the lanes' decision paths, while their inputs come from registers a cycle ahead
# and need 50 ps of hold, which an earlier clock also helps

proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# nets of the register tree below clk, through buffers only
proc register_tree {block} {
  set nets {}
  set front [list [$block findNet clk]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set front $next
  }
  return $nets
}

# clock pins of the registers below a gate or buffer output
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend sinks {*}[sinks_below [[$inst findITerm Y] getNet]]
    } elseif {[string match SDFH* $master] || [[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [rise_arrival [iterm_pin $iterm]]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# buffers left without loads once their sinks have moved
proc remove_idle_buffers {block} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
        continue
      }
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# moves each gate and SRAM leaf buffer: the tap whose arrival plus the wire to it best matches its target. A
# tap takes at most CTS_TAP_LOADS loads: the tree builder's middle nets are the taps that match most gates, and
# with every gate of a region on one of them (66 loads in one build) its far loads arrived 55 ps after its
# driver. Copies of a full tap's driver, fed from its parent net and placed at the gates, arrived up to 70 ps
# late themselves, so a mover that no tap with room matches within 10 ps gets a feeder buffer instead.
proc balance_clock_tree {block radius {wire_ps_per_um 0.35} {feeder_ps 15.0}} {
  set dbu [$block getDbUnitsPerMicron]
  set capacity $::env(CTS_TAP_LOADS)
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set tree [register_tree $block]
  set register_sinks [concat {*}[lmap net $tree {
    lmap iterm [$net getITerms] {expr {[string match SDFH* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}
  }]]
  set target [mean_arrival $register_sinks]

  # taps: every register-tree net with its arrival at the driver output and its count of loads; the SRAM leaf
  # nets are no taps, or a leaf buffer could be hung on its own output
  set taps {}
  set loads [dict create]
  foreach net $tree {
    dict set loads $net [expr {[llength [$net getITerms]] - 1}]
    set driver [driver_of $net]
    if {$driver eq "" || [$net getName] eq "clk" || [string match clkbuf_macro_* [[$driver getInst] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] ok x y
    lappend taps [list $net [rise_arrival [iterm_pin $driver]] $x $y]
  }

  # movers: the clock gates and the SRAM leaf buffers, with the delay from their clock pin to their sinks
  set movers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[string match clkbuf_macro_* [$inst getName]]} {
      set input [$inst findITerm A]
      set output [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    set sinks [sinks_below $output]
    set below [mean_arrival $sinks]
    if {$below eq ""} {
      continue
    }
    set lead 0.0
    if {[string match clkbuf_macro_* [$inst getName]]} {
      foreach iterm $sinks {
        if {[string match $::env(CTS_MACRO_LEAD_PATTERN) [[$iterm getInst] getName]]} {
          set lead [expr {1e-12 * $::env(CTS_MACRO_LEAD_PS)}]
        }
      }
    }
    lappend movers [list $inst $input [expr {$below - [rise_arrival [iterm_pin $input]]}] $lead]
  }

  set moved 0
  set feeders 0
  set used {}
  foreach mover $movers {
    lassign $mover inst input depth lead
    set aim [expr {$target - $lead}]
    lassign [$input getAvgXY] ok x y
    set current [$input getNet]
    # only taps within the radius, so that no leaf hangs on a long wire; the nearest tap where none is. The best
    # tap with room (or the mover's own)
    set best ""
    set best_error 0
    set errors [dict create]
    set nearest ""
    set nearest_distance 0
    set feed ""
    set feed_error 0
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
      # a feeder buffer from a tap with room within twice the radius, for a mover that every near tap clocks
      # too early. An SRAM aimed ahead of the registers may take its feeder from any tap with room: the taps
      # near the north tier are leaf nets, whose arrival alone put a pending SRAM 129 ps behind its aim in
      # run 13, while the earlier taps of the upper tree levels stand further off. Beyond twice the radius the
      # wire's own RC counts too, 1.7e-3 ps/um2 from M5's 19 ohm and 0.17 fF a micron, over the part beyond
      if {($distance <= 2 * $radius || $lead > 0) && [dict get $loads $net] < $capacity} {
        set far [expr {max(0.0, $distance - 2 * $radius)}]
        set error [expr {abs($arrival + 1e-12 * ($feeder_ps + $wire_ps_per_um * $distance + 1.7e-3 * $far * $far) + $depth - $aim)}]
        if {$feed eq "" || $error < $feed_error} {
          set feed $net
          set feed_error $error
          set feed_xy [list $tap_x $tap_y]
        }
      }
      if {$distance > $radius} {
        continue
      }
      set error [expr {abs($arrival + $wire_ps_per_um * 1e-12 * $distance + $depth - $aim)}]
      dict set errors $net $error
      if {$net ne $current && [dict get $loads $net] >= $capacity} {
        continue
      }
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    # a mover stays where it is unless another tap is better by more than 5 ps, or its own tap is over the limit
    set fed [expr {$feed ne "" && ($best eq "" || $feed_error + 10e-12 < $best_error)}]
    if {!$fed && $best ne "" && [dict exists $errors $current] && [dict get $loads $current] <= $capacity \
          && [dict get $errors $current] < $best_error + 5e-12} {
      continue
    }
    if {!$fed && $best ne ""} {
      if {$current ne $best} {
        $input disconnect
        $input connect $best
        if {[dict exists $loads $current]} {
          dict incr loads $current -1
        }
        dict incr loads $best
        incr moved
      }
      lappend used $best
      continue
    }

    # a feeder buffer beside the chosen tap's driver drives the long wire, so that the tap's own registers do
    # not see it: for a mover that the near taps clock too early, or with no tap within the radius (the SRAMs
    # of the north tier), from the best tap within the radius of the nearest, one with room where one is near
    if {$fed} {
      set best $feed
      set best_xy $feed_xy
    }
    foreach room [expr {$fed ? {} : {1 0}}] {
      foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
        if {$distance > $nearest_distance + $radius || ($room && [dict get $loads $net] >= $capacity)} {
          continue
        }
        set error [expr {abs($arrival + 1e-12 * ($feeder_ps + $wire_ps_per_um * $distance) + $depth - $aim)}]
        if {$best eq "" || $error < $best_error} {
          set best $net
          set best_error $error
          set best_xy [list $tap_x $tap_y]
        }
      }
      if {$best ne ""} {
        break
      }
    }
    set buffer_master [[$input getInst] getMaster]
    if {![string match BUF* [$buffer_master getName]]} {
      set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    }
    set feeder [odb::dbInst_create $block $buffer_master clkbuf_feeder_$feeders]
    set feed [odb::dbNet_create $block clknet_feeder_$feeders]
    $feed setSigType CLOCK
    [$feeder findITerm A] connect $best
    [$feeder findITerm Y] connect $feed
    $input disconnect
    $input connect $feed
    if {[dict exists $loads $current]} {
      dict incr loads $current -1
    }
    dict incr loads $best
    lappend used $best
    $feeder setLocation {*}$best_xy
    $feeder setPlacementStatus PLACED
    incr feeders
    incr moved
  }
  set removed [remove_idle_buffers $block]
  set fullest [tcl::mathfunc::max 0 {*}[lmap net [lsort -unique $used] {dict get $loads $net}]]
  puts [format "cts: balanced %d of %d gates and SRAM buffers to %.1f ps (SRAMs matching %s %.1f ps ahead), %d through feeders, at most %d loads on a tap that took one, %d idle tree buffers removed" \
    $moved [llength $movers] [expr {$target * 1e12}] $::env(CTS_MACRO_LEAD_PATTERN) $::env(CTS_MACRO_LEAD_PS) $feeders $fullest $removed]
}
