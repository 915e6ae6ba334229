# shared by every openroad stage

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram_256x64 fakeregfile_128x64}
set macro_lefs [lmap name $macro_names {string cat $platform/lef/$name.lef}]
set macro_libs [lmap name $macro_names {string cat $platform/lib/NLDM/$name.lib}]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# corners: slow for setup, fast for hold; the SRAMs have one typical view for both
proc corner_libs {corner_tag} {
  global platform
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$date.lib.gz
    }
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
  }
  return $libs
}

proc read_views {} {
  global tech_lef cell_lefs macro_lefs macro_libs platform
  source $platform/liberty_suppressions.tcl
  # the fast and slow views of a few XOR cells differ in their arcs, which is harmless here
  suppress_message STA 1111
  suppress_message STA 1140
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners ss ff
  foreach lib [corner_libs SS] {
    read_liberty -corner ss $lib
  }
  foreach lib [corner_libs FF] {
    read_liberty -corner ff $lib
  }
  foreach lib $macro_libs {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
  }
}

proc load_checkpoint {name} {
  global flow_dir
  read_views
  read_db $flow_dir/$name.odb
}

proc save_checkpoint {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  write_verilog $flow_dir/$name.v
}

# wire estimates: the platform's values times WIRE_RC_FACTOR for placement and LAYER_RC_FACTOR for global
# routing, which bring the estimates of a routed layout to the worst slack that extraction gives it
proc set_rc {} {
  global platform
  set factor $::env(WIRE_RC_FACTOR)
  set layer_factor $::env(LAYER_RC_FACTOR)
  set channel [open $platform/setRC.tcl r]
  set text [read $channel]
  close $channel
  set layers [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $text]
  set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)$} $text]
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $text -> resistance capacitance]
      || [llength $layers] != 4 * 7 || [llength $vias] != 3 * 6} {
    error "cannot read the layer and wire values of $platform/setRC.tcl"
  }
  foreach {line layer layer_resistance layer_capacitance} $layers {
    set_layer_rc -layer $layer -resistance [expr {$layer_resistance * $layer_factor}] -capacitance [expr {$layer_capacitance * $layer_factor}]
  }
  foreach {line via via_resistance} $vias {
    set_layer_rc -via $via -resistance $via_resistance
  }
  set_wire_rc -signal -resistance [expr {$resistance * $factor}] -capacitance [expr {$capacitance * $factor}]
  # the clock estimate follows the layer that the tree will use
  set_wire_rc -clock -layer M5
}

# extraction as sign-off does it: the cut layers get the platform's via resistances, and the SPEF is read back
# for each corner, because the annotation that extract_parasitics leaves in the timer is not the extracted one
proc extract_rc {spef} {
  global platform
  set channel [open $platform/setRC.tcl r]
  set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)$} [read $channel]]
  close $channel
  if {[llength $vias] != 3 * 6} {
    error "cannot read the via resistances of $platform/setRC.tcl"
  }
  foreach {line via kilohms} $vias {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

# the constraints of one mode; a name that matches nothing stops the stage
proc read_constraints {mode} {
  global flow_dir
  set files [split $::env(SDC_[string toupper $mode])]
  utl::teeStringBegin
  foreach file $files {
    read_sdc $file
  }
  set log [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*(?:not found|matches nothing|no .* matched|no objects).*$} $log]
  if {[llength $misses]} {
    error "constraints of mode $mode name objects that do not exist:\n[join $misses \n]"
  }
}

# every endpoint has a clock, and every port a delay
proc check_constraints {mode} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} {
    puts $text
    error "check_setup is not clean in mode $mode"
  }
}

proc dont_use_cells {} {
  global dont_use
  foreach pattern $dont_use {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
}

# outlines for the layout picture
proc write_shapes {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $path w]
  set line {apply {{channel dbu kind box} {
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
  }}}
  {*}$line $channel $dbu die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    {*}$line $channel $dbu blockage [$blockage getBBox]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      continue
    }
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : ([string match TAPCELL* [$master getName]] ? "tap" : "cell")}]
    {*}$line $channel $dbu $kind [$inst getBBox]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] in {M5 M6 M7}} {
          {*}$line $channel $dbu [[$wire getTechLayer] getName] $wire
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        {*}$line $channel $dbu pin $box
      }
    }
  }
  close $channel
}

# macro legality: fixed, inside the core, on the grid, apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    foreach value [list {*}$corners {*}[$inst getOrigin]] {
      if {$value % $grid} {
        error "macro [$inst getName] is off the manufacturing grid"
      }
    }
    foreach other $boxes {
      lassign $other name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macros [$inst getName] and $name overlap"
      }
    }
    lappend boxes [list [$inst getName] {*}$corners]
  }
  puts "checks: [llength $boxes] macros legal"
}

# every supply pin of every instance is on its net and, once cells sit on rows, each supply net is one connected grid
proc check_supplies {{grid 1}} {
  set block [ord::get_db_block]
  set open_pins {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open_pins]} {
    error "[llength $open_pins] supply pins are on no net: [join [lrange $open_pins 0 9] {, }]"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
  puts "checks: every supply pin connected"
}

# instance counts by threshold voltage, taps and fill left out
# scan flops on the slow-corner critical paths take the fast threshold voltage. The flavours share one layout, so
# the swap moves no pin and needs no new route. A flop qualifies when the worst setup slack at its D or QN pin is
# below FLOP_VT_LIMIT ps; none turns the swap off
proc swap_flop_vt {} {
  set limit $::env(FLOP_VT_LIMIT)
  if {$limit eq "none"} {
    return 0
  }
  set swaps {}
  foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![regexp {^(SDFHx[0-9])_ASAP7_75t_R$} $master -> base]} {
      continue
    }
    set worst ""
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] ni {D QN}} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst ne "" && $worst < $limit} {
      lappend swaps $cell ${base}_ASAP7_75t_SL
    }
  }
  foreach {cell target} $swaps {
    replace_cell $cell $target
  }
  return [expr {[llength $swaps] / 2}]
}

proc vt_counts {} {
  set counts [dict create R 0 L 0 SL 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
  }
  return $counts
}
