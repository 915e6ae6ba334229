# clock balancing after the tree is built: the tree builder clocks the gates and the SRAM buffers as early
# macro sinks, so each is moved onto the register tree at the depth where its own registers line up with the rest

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

# moves each gate and SRAM leaf buffer: the tap whose arrival plus the wire to it best matches its target
proc balance_clock_tree {block {wire_ps_per_um 0.35}} {
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set tree [register_tree $block]
  set register_sinks [concat {*}[lmap net $tree {
    lmap iterm [$net getITerms] {expr {[string match SDFH* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}
  }]]
  set target [mean_arrival $register_sinks]

  # taps: every register-tree net with its arrival at the driver output
  set taps {}
  foreach net $tree {
    set driver [driver_of $net]
    if {$driver eq "" || [$net getName] eq "clk"} {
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
    set below [mean_arrival [sinks_below $output]]
    if {$below eq ""} {
      continue
    }
    lappend movers [list $inst $input [expr {$below - [rise_arrival [iterm_pin $input]]}]]
  }

  set moved 0
  foreach mover $movers {
    lassign $mover inst input depth
    lassign [$input getAvgXY] ok x y
    set best ""
    set best_error 0
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
      set error [expr {abs($arrival + $wire_ps_per_um * 1e-12 * $distance + $depth - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {[$input getNet] ne $best} {
      $input disconnect
      $input connect $best
      incr moved
    }
  }
  set removed [remove_idle_buffers $block]
  puts [format "cts: balanced %d of %d gates and SRAM buffers to %.1f ps, %d idle tree buffers removed" \
    $moved [llength $movers] [expr {$target * 1e12}] $removed]
}
