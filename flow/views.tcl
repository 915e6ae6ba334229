source [file join [file dirname [info script]] setup.tcl]

set view $::env(VIEW)
set from $::env(VIEWS_FROM)
set views $::env(VIEWS_DIR)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set run [expr {[info exists ::env(VIEWS_RUN)] ? $::env(VIEWS_RUN) : [file tail [file dirname $from]]}]
set work $views/work
file mkdir $work $views/reports

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# OpenSTA passes no clock edge through an ICG whose clock arc has a when condition and whose SE is held at 1, so
# in mode shift every gated register would lose its clock. The sessions read copies of the sequential libraries
# without that condition on the gated clock arcs, as sign-off times them.
proc ungated_copy {lib} {
  global work
  set condition {when : "(ENA) + (!ENA * SE)";}
  set text [read_file $lib]
  set count 0
  set kept {}
  foreach line [split $text \n] {
    if {[string trim $line] eq $condition} {
      incr count
      continue
    }
    lappend kept $line
  }
  if {$count == 0} {
    error "$lib has no gated clock arc condition to remove"
  }
  file mkdir $work/liberty
  set copy $work/liberty/[file tail $lib]
  write_file $copy.[pid] [join $kept \n]
  file rename -force $copy.[pid] $copy
  return $copy
}

# one corner a session: with two loaded, a fast view takes the slow corner's clock-to-output
proc read_corner {corner} {
  global platform macro_libs
  source $platform/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib [ungated_copy $lib]
    }
    read_liberty $lib
  }
}

proc read_layout {} {
  global from views corner
  read_db $from
  set spef $views/spef/evq_$corner.spef
  if {![file exists $spef]} {
    error "no parasitics for $corner: $spef"
  }
  read_spef $spef
}

# a constraint file that names nothing, or leaves an endpoint or port free, stops the view
proc read_checked {files {checks {-unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks}}} {
  utl::teeStringBegin
  foreach file $files {
    read_sdc $file
  }
  set log [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $log]
  if {[llength $misses]} {
    error "constraints [join $files {, }] gave warnings:\n[join $misses \n]"
  }
  sta::redirect_string_begin
  check_setup -verbose {*}$checks
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} {
    puts $text
    error "check_setup is not clean with [join $files {, }]"
  }
}

proc worst_port_slack {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [sta::time_sta_ui [tcl::mathfunc::min {*}[lmap path $paths {$path slack}]]]]
}

# overall and on the port paths, where the two forms of the budgets meet
proc slack_summary {} {
  set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
  return [list \
    setup_wns_ps [format %.1f [worst_slack -max]] \
    setup_tns_ps [format %.1f [total_negative_slack -max]] \
    hold_wns_ps [format %.1f [worst_slack -min]] \
    hold_tns_ps [format %.1f [total_negative_slack -min]] \
    input_setup_ps [worst_port_slack max -from $inputs] \
    input_hold_ps [worst_port_slack min -from $inputs] \
    output_setup_ps [worst_port_slack max -to [all_outputs]] \
    output_hold_ps [worst_port_slack min -to [all_outputs]] \
    reset_setup_ps [worst_port_slack max -from [get_ports rst_n]]]
}

proc write_summary {path pairs} {
  set text ""
  foreach {key value} $pairs {
    puts "views: $key $value"
    append text "$key $value\n"
  }
  write_file $path $text
}

# the timer as sign-off sets it once the constraints are read
proc signoff_settings {} {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# the worst slack of every signal port but clk at each edge of the port, setup then hold, in ps. A port held by case
# analysis keeps the arrival of its input delay, and OpenSTA gives it a slack with no path behind it.
proc port_slacks {} {
  set table {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name eq "clk" || $direction ni {input output}} {
      continue
    }
    set constant [expr {[sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}}]
    set row [list $direction]
    foreach side {max min} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${side}_$edge]
        lappend row [expr {!$constant && [string is double -strict $slack] && abs($slack) < 1e20 ? [format %.4f $slack] : "none"}]
      }
    }
    dict set table $name $row
  }
  return $table
}

proc write_ports {path table} {
  set text ""
  dict for {name row} $table {
    append text "port $name $row\n"
  }
  append text "ports [dict size $table]\n"
  write_file $path.[pid] $text
  file rename -force $path.[pid] $path
}

proc read_ports {path} {
  if {![file exists $path]} {
    error "no port slacks at $path"
  }
  set table {}
  set count ""
  foreach line [split [string trimright [read_file $path] \n] \n] {
    if {[regexp {^port (\S+) (input|output)((?: (?:none|-?[0-9]+\.[0-9]+)){4})$} $line -> name direction values]} {
      dict set table $name [list $direction {*}$values]
    } elseif {$count eq "" && [regexp {^ports ([0-9]+)$} $line -> count]} {
    } else {
      error "$path: unparsed line: $line"
    }
  }
  if {$count eq "" || $count != [dict size $table]} {
    error "$path: truncated, [dict size $table] ports against a count of '$count'"
  }
  return $table
}

# a view's port slacks against flat timing, edge by edge: less slack or an extra path passes, more slack beyond the
# tolerance or a missing path fails
proc compare_ports {table reference tolerance} {
  set categories {input_setup input_hold output_setup output_hold reset_setup reset_hold}
  set failures {}
  set only_view 0
  foreach category $categories {
    dict set worst $category [dict create compared 0]
  }
  foreach name [lsort -unique [concat [dict keys $table] [dict keys $reference]]] {
    if {![dict exists $table $name] || ![dict exists $reference $name]} {
      lappend failures "fail port $name is timed on one side only"
      continue
    }
    set row [dict get $table $name]
    set flat_row [dict get $reference $name]
    set direction [lindex $flat_row 0]
    if {[lindex $row 0] ne $direction} {
      lappend failures "fail port $name is an $direction in flat timing and not in the view"
      continue
    }
    foreach index {1 2 3 4} check {setup setup hold hold} edge {rise fall rise fall} {
      set category [expr {$name eq "rst_n" ? "reset" : $direction}]_$check
      set value [lindex $row $index]
      set flat [lindex $flat_row $index]
      if {$flat eq "none"} {
        if {$value ne "none"} {
          incr only_view
        }
        continue
      }
      if {$value eq "none"} {
        lappend failures "fail $category $name $edge view $value flat $flat"
        continue
      }
      set difference [expr {$value - $flat}]
      set entry [dict get $worst $category]
      dict incr entry compared
      if {![dict exists $entry difference] || $difference > [dict get $entry difference]} {
        dict set entry difference $difference
        dict set entry port "$name $edge"
      }
      foreach key {view flat} slack [list $value $flat] {
        if {![dict exists $entry $key] || $slack < [dict get $entry $key]} {
          dict set entry $key $slack
        }
      }
      dict set worst $category $entry
      if {$difference > $tolerance} {
        lappend failures [format "fail %s %s %s view %.3f flat %.3f difference %+.3f" $category $name $edge $value $flat $difference]
      }
    }
  }
  set lines [list [format "tolerance_ps %.3f" $tolerance]]
  foreach category $categories {
    set entry [dict get $worst $category]
    if {[dict get $entry compared]} {
      lappend lines [format "%s view_ps %.3f flat_ps %.3f difference_ps %+.3f at %s compared %d" $category \
        [dict get $entry view] [dict get $entry flat] [dict get $entry difference] [dict get $entry port] [dict get $entry compared]]
    } else {
      lappend lines "$category none"
    }
  }
  lappend lines "only_in_view $only_view" {*}$failures "failures [llength $failures]" \
    "verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]"
  return $lines
}

proc write_check {path lines} {
  foreach line $lines {
    puts "views: $line"
  }
  write_file $path.[pid] [join $lines \n]\n
  file rename -force $path.[pid] $path
}

# the mode's constraints as one file that needs no sign-off helper, with the port delays against clk at its source.
# They take the reference register's late arrival on -max delays and its early arrival on -min delays, as sign-off
# does. The model's form counts from the register's pin instead and leaves out the driving cell on clk, which
# write_timing_model would count into every arc.
proc standalone_sdc {files mode corner reference late early {model 0}} {
  global run
  set lines [list \
    "# generated by flow/views.tcl from [join $files { and }] on the routed layout of $run" \
    "# mode $mode, corner $corner, times in ps, loads in fF" \
    ""]
  set substituted 0
  set dropped 0
  foreach file $files {
    foreach line [split [string trimright [read_file $file] \n] \n] {
      if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
        continue
      }
      if {[regexp {^\s*set\s+outside\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> clock]} {
        if {$model} {
          set words "-clock $clock -reference_pin \[get_pins {$reference}\]"
          lappend lines "# port delays count from the clock arrival at $reference, with no driving cell on clk"
        } else {
          set words "-clock $clock"
          lappend lines [format "# port delays count from the clock arrival at %s, %.3f ps late and %.3f ps early" $reference $late $early]
          lappend lines "# at $corner on the routed layout of $run. A -max delay is the budget plus the late arrival for an input and"
          lappend lines "# less it for an output, and a -min delay the same with the early arrival, against clk at its source."
        }
        lappend lines "set_propagated_clock \[get_clocks $clock\]"
        continue
      }
      if {[regexp {^(\s*set_(input|output)_delay)\s+\{\*\}\$outside\s+(-max|-min)\s+([-0-9.]+)\s+(.+)$} $line -> command direction side budget targets]} {
        if {![info exists words]} {
          error "$file: a port delay comes before the clock arrival is taken"
        }
        set arrival [expr {$model ? 0.0 : ($side eq "-max" ? $late : $early)}]
        set delay [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
        lappend lines [format "%s %s %s %.3f %s" $command $words $side $delay $targets]
        incr substituted
        continue
      }
      if {$model && [regexp {^\s*set_driving_cell\s.*\[get_ports\s+clk\]\s*$} $line]} {
        incr dropped
        continue
      }
      if {[regexp {\$outside|at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
        error "$file: cannot stand alone: $line"
      }
      lappend lines $line
    }
  }
  if {$substituted == 0} {
    error "no port delay in [join $files {, }] counts from the clock arrival"
  }
  if {$model && $dropped != 1} {
    error "expected one set_driving_cell on clk in [join $files {, }], found $dropped"
  }
  return [list [join $lines \n] $substituted]
}

# the model alone in a wrapper with the block's ports, under the hand-off constraints of mode func at its corner
proc read_wrapper {lib} {
  global corner views work tech_lef
  set sdc $views/sdc/evq_func_$corner.sdc
  foreach file [list $lib $views/evq.lef $views/evq.v $sdc] {
    if {![file exists $file]} {
      error "no $file"
    }
  }
  read_corner $corner
  read_liberty $lib
  read_lef $tech_lef
  read_lef $views/evq.lef
  set ports {}
  set declarations {}
  set channel [open $views/evq.v r]
  while {[gets $channel line] >= 0 && ![regexp {^\s*wire\s} $line]} {
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    }
  }
  close $channel
  set connections [lmap port $ports {string cat .$port ($port)}]
  write_file $work/model_wrapper_$corner.v [join [list "module evq_wrapper ([join $ports {, }]);" {*}$declarations \
    "  evq u_evq ([join $connections {, }]);" endmodule ""] \n]
  read_verilog $work/model_wrapper_$corner.v
  link_design evq_wrapper
  # the model gives the constant egress bits no arc, so they are left out of the endpoint check
  read_checked [list $sdc] {-no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks}
  signoff_settings
}

# write_timing_model leaves the derates out of every arc and gives each output one delay for early and late paths.
# Each input's setup and hold values are moved by the slack that the model reads over flat timing, and each output's
# delays are scaled to the late arrival of flat timing, with a second arc scaled to the early arrival for hold.
proc fit_terms {table reference} {
  set clock_pin [get_pins u_evq/clk]
  set clock [dict create max [get_property $clock_pin arrival_max_rise] min [get_property $clock_pin arrival_min_rise]]
  set terms {}
  dict for {name flat_row} $reference {
    set direction [lindex $flat_row 0]
    foreach index {1 2 3 4} side {max max min min} edge {rise fall rise fall} {
      set flat [lindex $flat_row $index]
      set value [lindex [dict get $table $name] $index]
      if {$flat eq "none"} {
        continue
      }
      if {$value eq "none"} {
        error "flat timing has a $side path at $name ($edge) that the model does not time"
      }
      set difference [expr {$value - $flat}]
      if {$direction eq "input"} {
        dict set terms $name $edge $side $difference
        continue
      }
      set delay [expr {[get_property [get_pins u_evq/$name] arrival_${side}_$edge] - [dict get $clock $side]}]
      set target [expr {$side eq "max" ? $delay + $difference : $delay - $difference}]
      if {$delay <= 0 || $target <= 0} {
        error "cannot scale the $side delay of $name ($edge) from $delay to $target ps"
      }
      dict set terms $name $edge $side [expr {$target / $delay}]
    }
  }
  return $terms
}

proc fit_values {line term operation} {
  if {![regexp {^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;\s*)$} $line -> head values tail]} {
    error "cannot fit the values line: $line"
  }
  set fitted [lmap value [split $values ,] {
    format %.5f [expr {$operation eq "shift" ? [string trim $value] + $term : [string trim $value] * $term}]
  }]
  return $head[join $fitted ,]$tail
}

# an early delay with no flat hold path of its own follows the late one, and may never exceed it
proc fit_term {pin edge side operation terms used_name} {
  upvar $used_name used
  if {$operation eq "shift"} {
    if {![dict exists $terms $pin $edge $side]} {
      return ""
    }
    dict set used $pin $edge $side 1
    return [dict get $terms $pin $edge $side]
  }
  foreach key {max min} {
    if {[dict exists $terms $pin $edge $key]} {
      set term($key) [dict get $terms $pin $edge $key]
      dict set used $pin $edge $key 1
    }
  }
  set late [expr {[info exists term(max)] ? $term(max) : 1.0}]
  set early [expr {[info exists term(min)] ? $term(min) : $late}]
  if {$early > $late + 1e-9} {
    error "the early delay of $pin ($edge) would exceed its late delay"
  }
  return [expr {$side eq "max" ? $late : $early}]
}

# one timing group of the raw model, fitted: a constraint is shifted, a clocked output arc is scaled for late paths
# and repeated for early paths, marked with min_delay_flag and an sdf_cond that keeps OpenSTA from merging the two
proc fit_group {pin group terms used_name} {
  upvar $used_name used
  if {![regexp {timing_type\s*:\s*(\w+)\s*;} [join $group \n] -> type]} {
    error "a timing group of $pin has no type"
  }
  switch $type {
    setup_rising - hold_rising {
      set copies [list [expr {$type eq "setup_rising" ? "max" : "min"}]]
      set operation shift
    }
    rising_edge {
      set copies {max min}
      set operation scale
    }
    min_clock_tree_path - max_clock_tree_path {
      return $group
    }
    default {
      error "the model has a $type arc at $pin, which is not fitted"
    }
  }
  set out {}
  foreach side $copies {
    set table ""
    foreach line $group {
      if {[regexp {^\s*(rise|fall)_constraint\s*\(} $line -> edge] || [regexp {^\s*cell_(rise|fall)\s*\(} $line -> edge]} {
        set table $edge
      } elseif {[regexp {^\s*\w+\s*\(.*\)\s*\{\s*$} $line]} {
        set table ""
      }
      if {$table ne "" && [regexp {^\s*values\s*\(} $line]} {
        set term [fit_term $pin $table $side $operation $terms used]
        if {$term ne ""} {
          set line [fit_values $line $term $operation]
        }
      }
      lappend out $line
      if {$operation eq "scale" && $side eq "min" && [regexp {^(\s*)timing_type\s*:} $line -> indent]} {
        lappend out "${indent}min_delay_flag : true;" "${indent}sdf_cond : \"early\";"
      }
    }
  }
  return $out
}

proc fit_liberty {raw fitted terms comment} {
  set out {}
  set pin ""
  set group {}
  set used {}
  foreach line [split [string trimright [read_file $raw] \n] \n] {
    if {[llength $group]} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        lappend out {*}[fit_group $pin $group $terms used]
        set group {}
      }
      continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{} $line -> pin]} {
    } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{\s*$} $line]} {
      set group [list $line]
      set depth 1
      continue
    } elseif {[regexp {^(\s*comment\s*:\s*)"[^"]*"(\s*;\s*)$} $line -> head tail]} {
      set line "$head\"$comment\"$tail"
    }
    lappend out $line
  }
  dict for {pin edges} $terms {
    dict for {edge sides} $edges {
      foreach side [dict keys $sides] {
        if {![dict exists $used $pin $edge $side]} {
          error "the model has no $edge arc at $pin for its $side fit"
        }
      }
    }
  }
  write_file $fitted [join $out \n]\n
}

switch $view {
  spef {
    # extraction as sign-off runs it: via resistances from the platform's RC settings on the technology layers
    read_db $from
    set tech [ord::get_db_tech]
    set vias {}
    foreach line [split [read_file $platform/setRC.tcl] \n] {
      if {[regexp {^\s*set_layer_rc\s+-via\s+(V[0-9]+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        dict set vias $layer [expr {round(1e6 * $kilohms) / 1000.0}]
      }
    }
    foreach layer {V1 V2 V3 V4 V5 V6} {
      if {![dict exists $vias $layer]} {
        error "setRC.tcl gives no resistance for $layer"
      }
      [$tech findLayer $layer] setResistance [dict get $vias $layer]
      puts "views: $layer [dict get $vias $layer] ohm"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    file mkdir $views/spef
    write_spef $work/evq_$corner.spef
    file rename -force $work/evq_$corner.spef $views/spef/evq_$corner.spef
  }

  sdc {
    # flat timing under the block's own constraints, read as sign-off reads them, with the SPEF read again after them
    read_corner $corner
    read_layout
    set ::clock_tree_built 1
    set files [split $::env(SDC_[string toupper $mode])]
    read_checked $files
    signoff_settings
    read_spef $views/spef/evq_$corner.spef
    set arrival [mean_clock_arrival clk]
    if {[array size ::clock_arrival::chosen] != 1} {
      error "expected one reference register, found [array size ::clock_arrival::chosen]"
    }
    lassign [array get ::clock_arrival::chosen] key reference_pin
    set reference [sta::get_full_name $reference_pin]

    # spread of the register clock arrivals, as the helper measures each one
    set latencies {}
    dict for {pin corners} [lindex [::clock_arrival::measure clk] 1] {
      dict for {name seconds} $corners {
        lappend latencies [sta::time_sta_ui $seconds]
      }
    }
    set earliest [tcl::mathfunc::min {*}$latencies]
    set latest [tcl::mathfunc::max {*}$latencies]
    set summary [slack_summary]
    set late [get_property $reference_pin arrival_max_rise]
    set early [get_property $reference_pin arrival_min_rise]
    lassign [standalone_sdc $files $mode $corner $reference $late $early] text count
    file mkdir $views/sdc
    write_file $views/sdc/evq_${mode}_$corner.sdc $text\n
    if {$mode eq "func"} {
      write_file $work/evq_func_$corner.model.sdc [lindex [standalone_sdc $files $mode $corner $reference $late $early 1] 0]\n
    }
    write_ports $views/reports/ports_own_${mode}_$corner.txt [port_slacks]
    write_summary $views/reports/sdc_${mode}_$corner.txt [concat \
      [list mean_clock_arrival_ps [format %.3f $arrival] earliest_register_ps [format %.1f $earliest] \
        latest_register_ps [format %.1f $latest] register_spread_ps [format %.1f [expr {$latest - $earliest}]] \
        registers [llength $latencies] reference_pin $reference reference_late_ps [format %.3f $late] \
        reference_early_ps [format %.3f $early] port_delays $count] \
      $summary]
  }

  sdc_check {
    # the hand-off constraints alone, with no sign-off helper loaded, against flat timing under the block's own
    set sdc $views/sdc/evq_${mode}_$corner.sdc
    set own [read_ports $views/reports/ports_own_${mode}_$corner.txt]
    if {![file exists $sdc]} {
      error "no $sdc"
    }
    read_corner $corner
    read_layout
    read_checked [list $sdc]
    signoff_settings
    foreach command {at_mean_arrival mean_clock_arrival} {
      if {[info commands $command] ne ""} {
        error "$sdc loaded $command"
      }
    }
    set table [port_slacks]
    write_ports $views/reports/ports_sdc_${mode}_$corner.txt $table
    write_check $views/reports/sdc_check_${mode}_$corner.txt [concat \
      [list "clock_propagated [[sta::find_clock clk] is_propagated]"] [compare_ports $table $own $::env(VIEWS_TOLERANCE_PS)]]
  }

  liberty {
    read_corner $corner
    read_layout
    read_checked [list $work/evq_func_$corner.model.sdc]
    signoff_settings
    write_timing_model -library_name evq_$corner -cell_name evq $work/evq_$corner.raw.lib.[pid]
    file rename -force $work/evq_$corner.raw.lib.[pid] $work/evq_$corner.raw.lib
  }

  model_fit {
    # the raw model against flat timing under the same hand-off constraints, then fitted to it
    set flat [read_ports $views/reports/ports_sdc_func_$corner.txt]
    read_wrapper $work/evq_$corner.raw.lib
    set table [port_slacks]
    write_check $views/reports/model_fit_$corner.txt \
      [lsearch -all -inline -not -regexp [compare_ports $table $flat $::env(VIEWS_TOLERANCE_PS)] {^(fail|failures|verdict) }]
    file mkdir $views/lib
    fit_liberty $work/evq_$corner.raw.lib $views/lib/evq_$corner.lib.[pid] [fit_terms $table $flat] \
      "evq at $corner from write_timing_model, fitted to flat timing of $run"
    file rename -force $views/lib/evq_$corner.lib.[pid] $views/lib/evq_$corner.lib
  }

  model_check {
    set own [read_ports $views/reports/ports_own_func_$corner.txt]
    read_wrapper $views/lib/evq_$corner.lib
    set table [port_slacks]
    write_ports $views/reports/ports_model_$corner.txt $table
    write_check $views/reports/model_check_$corner.txt [compare_ports $table $own $::env(VIEWS_TOLERANCE_PS)]
  }

  lef {
    read_db $from
    write_abstract_lef -bloat_occupied_layers $work/evq.lef
    write_verilog $work/evq_from_db.v
    file rename -force $work/evq.lef $views/evq.lef
  }

  default {
    error "unknown view $view"
  }
}
