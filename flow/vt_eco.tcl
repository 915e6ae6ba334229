source [file join [file dirname [info script]] setup.tcl]

# threshold-voltage ECO on the routed database. The R, L and SL flavours of a cell share one layout, so a swap
# moves no pin and needs no new route: the wires of the routed database stay as they are. In run 15 the routed
# layout missed setup by 4.6 ps on 5 endpoints, and the ECO round that repaired it with sizing and buffers
# routed every net again and lost 77 ps (run 16). Here the cells on the data paths of the endpoints under
# VT_SETUP_MARGIN go one flavour faster (R to L to SL) in passes, and a swap that takes a hold path under
# VT_HOLD_FLOOR at the fast corner, with scan_en free so that the shift paths count, goes back one flavour and
# stays there. Drivers of pins over the slew limit at the slow corner go faster too. The flow's extraction of a
# routed database is sign-off's (runs/, "Correlation with sign-off"), so the margins are small.
set from $::env(VT_FROM)
set to 10_vt

# extraction drops the detailed router's patches from the database that it reads, so it runs in a session of
# its own and this session reads its SPEF
set ::env(EXTRACT_FROM) $from
exec openroad -threads $::env(THREADS) -no_init -exit [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
load_checkpoint $from
set block [ord::get_db_block]
read_spef -corner ss $flow_dir/$from.spef
read_spef -corner ff $flow_dir/$from.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints func

# the constraints set the units of the Tcl interface to ps
set setup_margin $::env(VT_SETUP_MARGIN)
set hold_floor $::env(VT_HOLD_FLOOR)

proc figures {} {
  return [format "setup_wns_ss_ps %.1f setup_tns_ss_ps %.1f hold_wns_ff_ps %.1f" \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]
}

# the next faster flavour of a master, or none
proc faster {master} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ${base}_ASAP7_75t_SL
  }
  return ""
}
proc slower {master} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ${base}_ASAP7_75t_R
  }
  return ""
}

# an instance may change flavour if it is a standard cell of the three flavours off the clock network: no clock gate, no cell that
# drives a clock net, no tie, tap, filler or macro
proc swappable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(ICG|TIE|TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_(R|L|SL)$} $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc swap {inst target} {
  replace_cell [sta::find_instance [$inst getName]] $target
}

# the database instance of a timer pin, from the pin's name; NULL for a port
proc pin_instance {block pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return NULL
  }
  set name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
  }
  if {$inst eq "NULL"} {
    error "pin [get_full_name $pin] names no instance of the database"
  }
  return $inst
}

# instances on the data paths of the worst path to each endpoint under the margin at the slow corner
proc setup_candidates {margin} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      set inst [pin_instance $block $pin]
      if {$inst ne "NULL"} {
        dict set found [$inst getName] $inst
      }
    }
  }
  return [dict values $found]
}

# hold at the fast corner with scan_en free and its own checks left out, as the repair stage reads it; the
# instances on hold paths under the floor
proc hold_offenders {floor} {
  set block [ord::get_db_block]
  unset_case_analysis [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
  set found [dict create]
  set worst [worst_slack -min -corner ff]
  foreach path_end [find_timing_paths -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor] {
    foreach pin [[$path_end path] pins] {
      set inst [pin_instance $block $pin]
      if {$inst ne "NULL"} {
        dict set found [$inst getName] $inst
      }
    }
  }
  unset_path_exceptions -hold -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
  return [list $worst [dict values $found]]
}

# register clock slew. The specification's limit holds at TT, which this session does not load, so it is applied
# at SS, where the slews are about 10% larger. The buffer that drives a register clock pin over it goes one flavour
# faster, ahead of the data path passes so that they time the new arrivals. In run 26 one leaf
# (clkbuf_leaf_41_clk_regs, a BUFx12f of LVT under 24 registers) read 67.5 ps at SS and 60.5 ps at TT at
# sign-off, where the next worst leaf read 59.3 ps at SS.
proc clock_slew_drivers {block limit} {
  set drivers [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [pin_instance $block $driver]
      if {$cell ne "NULL"} {
        dict set drivers [$cell getName] $cell
      }
    }
  }
  return [dict values $drivers]
}
set clock_slew_limit $::env(VT_CLOCK_SLEW_PS)
set clock_slew_swaps 0
foreach inst [clock_slew_drivers $block $clock_slew_limit] {
  set target [faster [[$inst getMaster] getName]]
  if {$target eq ""} {
    puts "vt: clock slew driver [$inst getName] has no faster flavour"
    continue
  }
  puts "vt: clock slew driver [$inst getName] to $target"
  swap $inst $target
  incr clock_slew_swaps
}
set clock_slew_left [llength [clock_slew_drivers $block $clock_slew_limit]]

# swapped: instance name -> number of steps taken; held: instances that went back and stay
set swapped [dict create]
set held [dict create]
set before [figures]
lassign [hold_offenders $hold_floor] hold_start offenders
puts "vt: before $before hold_wns_ff_scan_en_free_ps [format %.1f $hold_start]"
report_checks -path_delay max -corner ss -group_path_count 10 -format end -digits 1 > $reports/vt_before_setup_ss.txt

# hold paths that were under the floor before the ECO keep their cells: the ECO may not make them worse
foreach inst $offenders {
  dict set held [$inst getName] 1
}

# undoes every swap of this stage on the hold paths under the floor; the swaps of held cells are left alone
proc mend_hold {floor} {
  global swapped held
  set undone 0
  for {set round 0} {$round < 10} {incr round} {
    lassign [hold_offenders $floor] worst offenders
    set changed 0
    foreach inst $offenders {
      set name [$inst getName]
      if {[dict exists $swapped $name] && [dict get $swapped $name] > 0 && [slower [[$inst getMaster] getName]] ne ""} {
        swap $inst [slower [[$inst getMaster] getName]]
        dict incr swapped $name -1
        dict set held $name 1
        incr changed
      }
    }
    incr undone $changed
    if {!$changed} {
      return [list $worst $undone]
    }
  }
  error "hold under the floor after 10 rounds of undoing swaps"
}

for {set pass 1} {$pass <= $::env(VT_PASSES)} {incr pass} {
  if {[worst_slack -max -corner ss] >= $setup_margin} {
    break
  }
  set moves 0
  foreach inst [setup_candidates $setup_margin] {
    set name [$inst getName]
    if {[dict exists $held $name] || ![swappable $inst] || [faster [[$inst getMaster] getName]] eq ""} {
      continue
    }
    swap $inst [faster [[$inst getMaster] getName]]
    dict incr swapped $name
    incr moves
  }
  lassign [mend_hold $hold_floor] hold_worst undone
  puts "vt: pass $pass swaps $moves undone $undone [figures] hold_wns_ff_scan_en_free_ps [format %.1f $hold_worst]"
  if {$moves == 0} {
    break
  }
}

# clock skew by flavour, for the endpoints that the data path swaps left under the margin: the clock gate or
# buffer that clocks the capturing register goes one flavour slower, and the one that clocks the launching
# register one flavour faster. A trial stays only if the worst setup slack at the slow corner does not fall and
# it or the total negative slack improves (by 0.5 ps or 1 ps), and hold at the fast corner stays at or above the
# floor, or at its value before the trial where that was lower. In run 17 the worst paths ran from the wheels' result registers (clock arrival 368 ps at SS) into
# the lanes' decision registers behind their result gates (312 ps), with every cell between them already SL.
# the cell that drives the clock pin of the instance of a pin; NULL for a port
proc clock_driver {block pin_name} {
  if {[string first / $pin_name] < 0} {
    return NULL
  }
  set inst [pin_instance $block [get_pins $pin_name]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isInputSignal] && ([$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk})} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            return [$driver getInst]
          }
        }
      }
    }
  }
  return NULL
}
# the cell that drives the clock input of a clock buffer or clock gate; NULL at the clock port
proc clock_parent {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          return [$driver getInst]
        }
      }
    }
  }
  return NULL
}
proc func_hold {} {
  return [worst_slack -min -corner ff]
}
set skew_kept 0
set skew_tried 0
set skew_swaps {}
set tried [dict create]
set trials $::env(VT_SKEW_TRIALS)
while {$skew_tried < $trials && [worst_slack -max -corner ss] < $setup_margin} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_margin] {
    set path [$path_end path]
    set pins [$path pins]
    set capture [get_full_name [$path_end pin]]
    set launch ""
    foreach pin $pins {
      if {[get_property $pin direction] eq "input" && [string match */CLK [get_full_name $pin]]} {
        set launch [get_full_name $pin]
      }
    }
    set driver [clock_driver $block $capture]
    if {$driver ne "NULL" && [slower [[$driver getMaster] getName]] ne "" && ![dict exists $tried [$driver getName]]} {
      lappend candidates [list $driver slower]
    }
    if {$launch ne ""} {
      set driver [clock_driver $block $launch]
      if {$driver ne "NULL" && [faster [[$driver getMaster] getName]] ne "" && ![dict exists $tried [$driver getName]]} {
        lappend candidates [list $driver faster]
      }
    }
  }
  if {![llength $candidates]} {
    break
  }
  foreach candidate $candidates {
    lassign $candidate inst direction
    set name [$inst getName]
    if {[dict exists $tried $name] || $skew_tried >= $trials} {
      continue
    }
    dict set tried $name 1
    incr skew_tried
    set master [[$inst getMaster] getName]
    set wns [worst_slack -max -corner ss]
    set tns [total_negative_slack -max -corner ss]
    set hold [func_hold]
    swap $inst [$direction $master]
    set wns_new [worst_slack -max -corner ss]
    set tns_new [total_negative_slack -max -corner ss]
    set hold_new [func_hold]
    if {$wns_new >= $wns && ($wns_new > $wns + 0.5 || $tns_new > $tns + 1.0) && $hold_new >= min($hold_floor, $hold)} {
      incr skew_kept
      lappend skew_swaps [list $inst $master]
      puts [format "vt: skew %s %s to %s kept, setup %.1f / %.1f ps, hold %.1f ps" $name $master [$direction $master] $wns_new $tns_new $hold_new]
    } else {
      swap $inst $master
    }
  }
}
# the shift paths: a clock swap that leaves hold under the floor with scan_en free goes back
if {[llength $skew_swaps]} {
  lassign [hold_offenders $hold_floor] hold_worst offenders
  if {$hold_worst < $hold_floor} {
    foreach item $skew_swaps {
      lassign $item inst master
      swap $inst $master
      incr skew_kept -1
    }
    puts "vt: skew swaps undone, hold with scan_en free read [format %.1f $hold_worst] ps"
  }
}
puts "vt: skew trials $skew_tried kept $skew_kept [figures]"

# hold misses that the routed wires made: the repair stage repaired hold with 15 ps of margin on global-route
# parasitics, and in run 17 detailed routing left a port path (scan_in[13] to egr2_data[11]_reg/SI) at -12.6 ps
# at FF. For each hold path under the floor, with scan_en free and its own checks left out as in the repair
# stage, the cells of its data path go one flavour slower and the cell that clocks the capturing register, or
# one of the two clock cells above it, one flavour faster (an earlier capture), a step a trial; a trial stays only if the endpoint's hold slack improves by 0.5 ps or
# more, the worst hold slack does not fall, and the worst setup slack at the slow corner stays at or above the
# margin, or at its value before the trial where that was lower.
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set hold_tried 0
set hold_kept 0
set hold_done [dict create]
set trials $::env(VT_HOLD_TRIALS)
while {$hold_tried < $trials && [worst_slack -min -corner ff] < $hold_floor} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -corner ff -group_path_count 50 -endpoint_path_count 1 -slack_max $hold_floor] {
    set pins [[$path_end path] pins]
    set capture [get_full_name [$path_end pin]]
    foreach pin $pins {
      set inst [pin_instance $block $pin]
      if {$inst ne "NULL" && [swappable $inst] && [slower [[$inst getMaster] getName]] ne ""} {
        lappend candidates [list $inst slower $capture]
      }
    }
    # the capture clock's leaf cell and the two cells above it
    set driver [clock_driver $block $capture]
    for {set level 0} {$level < 3 && $driver ne "NULL"} {incr level} {
      if {[faster [[$driver getMaster] getName]] ne ""} {
        lappend candidates [list $driver faster $capture]
      }
      set driver [clock_parent $driver]
    }
  }
  set fresh 0
  foreach candidate $candidates {
    lassign $candidate inst direction capture
    set key "[$inst getName] $direction [[$inst getMaster] getName]"
    if {[dict exists $hold_done $key] || $hold_tried >= $trials} {
      continue
    }
    dict set hold_done $key 1
    incr hold_tried
    incr fresh
    set master [[$inst getMaster] getName]
    set target [$direction $master]
    if {$target eq ""} {
      continue
    }
    set setup [worst_slack -max -corner ss]
    set hold [worst_slack -min -corner ff]
    set end_hold [get_property [get_pins $capture] slack_min]
    swap $inst $target
    set setup_new [worst_slack -max -corner ss]
    set hold_new [worst_slack -min -corner ff]
    set end_hold_new [get_property [get_pins $capture] slack_min]
    if {$end_hold_new >= $end_hold + 0.5 && $hold_new >= $hold && $setup_new >= min($setup_margin, $setup)} {
      incr hold_kept
      if {$direction eq "slower"} {
        dict set held [$inst getName] 1
        if {[dict exists $swapped [$inst getName]] && [dict get $swapped [$inst getName]] > 0} {
          dict incr swapped [$inst getName] -1
        }
      }
      puts [format "vt: hold %s %s to %s kept, %s hold %.1f ps, worst hold %.1f ps, setup %.1f ps" [$inst getName] $master $target $capture $end_hold_new $hold_new $setup_new]
    } else {
      swap $inst $master
    }
  }
  if {!$fresh} {
    break
  }
}
unset_path_exceptions -setup -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
puts "vt: hold trials $hold_tried kept $hold_kept [figures]"

# slew at the slow corner, read from the timer's report: the drivers of the pins over the limit go faster. The
# limit is the cells' Liberty default; a limit set on the design would reach the SRAM pins too, which have none
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner ss -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "unparsed line in the slew report: $line"
    }
  }
  return $pins
}
set slew_moves 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set drivers [dict create]
  foreach pin [slew_violators] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
      set inst [pin_instance $block $driver]
      if {$inst ne "NULL"} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  set moves 0
  foreach inst [dict values $drivers] {
    set name [$inst getName]
    if {[dict exists $held $name] || ![swappable $inst] || [faster [[$inst getMaster] getName]] eq ""} {
      continue
    }
    swap $inst [faster [[$inst getMaster] getName]]
    dict incr swapped $name
    incr moves
  }
  incr slew_moves $moves
  lassign [mend_hold $hold_floor] hold_worst undone
  puts "vt: slew pass $pass drivers [dict size $drivers] swaps $moves undone $undone"
  if {$moves == 0} {
    break
  }
}
set slew_left [llength [slew_violators]]

set after [figures]
lassign [hold_offenders $hold_floor] hold_end offenders
report_checks -path_delay max -corner ss -group_path_count 10 -format end -digits 1 > $reports/vt_after_setup_ss.txt
set steps [dict create 1 0 2 0]
dict for {name count} $swapped {
  if {$count > 0} {
    dict incr steps $count
  }
}
set vt [vt_counts]
set counted [expr {[dict get $vt R] + [dict get $vt L] + [dict get $vt SL] + [dict get $vt other]}]
set channel [open $reports/vt_eco.txt w]
foreach {key value} [list \
  before $before \
  after $after \
  hold_wns_ff_scan_en_free_ps [format %.1f $hold_end] \
  cells_one_flavour_faster [dict get $steps 1] \
  cells_two_flavours_faster [dict get $steps 2] \
  cells_held [dict size $held] \
  clock_cells_swapped_for_skew $skew_kept \
  hold_swaps $hold_kept \
  slew_driver_swaps $slew_moves \
  slew_pins_over_limit_ss $slew_left \
  clock_slew_driver_swaps $clock_slew_swaps \
  clock_slew_drivers_over_limit_ss $clock_slew_left \
  slvt_pct [format %.2f [expr {100.0 * [dict get $vt SL] / $counted}]]] {
  puts "vt: $key $value"
  puts $channel "$key $value"
}
close $channel
save_checkpoint $to
