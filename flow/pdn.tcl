source [file join [file dirname [info script]] setup.tcl]

load_checkpoint 3_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# logic: rails on M1 and M2, M5 straps, a light M6 and M7 mesh, pins on M7
set mesh_pitch 10.8
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $mesh_pitch -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default V6 arrays stand closer than the deck's 45 nm cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# macros: M5 straps across the M4 supply pins of every SRAM
define_pdn_grid -name macros -macro -cells $macro_names -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08} -orient {R0 MY MX R180}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_supplies

# share of the M6 and M7 tracks that the straps take, counting the wide-metal spacing on each side
proc strap_share {layer_name} {
  global block tech dbu
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set core [$block getCoreArea]
  set reach [expr {int(round(0.072 * $dbu)) + [$layer getWidth] / 2}]
  set spans {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        if {$vertical} {
          lappend spans [list [expr {[$wire xMin] - $reach}] [expr {[$wire xMax] + $reach}]]
        } else {
          lappend spans [list [expr {[$wire yMin] - $reach}] [expr {[$wire yMax] + $reach}]]
        }
      }
    }
  }
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set low [expr {$vertical ? [$core xMin] : [$core yMin]}]
  set high [expr {$vertical ? [$core xMax] : [$core yMax]}]
  set total 0
  set taken 0
  set spans [lsort -integer -index 0 $spans]
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    incr total
    foreach span $spans {
      if {[lindex $span 0] > $track} {
        break
      }
      if {$track <= [lindex $span 1]} {
        incr taken
        break
      }
    }
  }
  return [list $taken $total]
}

set channel [open $reports/pdn.txt w]
foreach layer {M6 M7} {
  lassign [strap_share $layer] taken total
  set share [expr {100.0 * $taken / $total}]
  puts [format "pdn: %s straps take %d of %d tracks (%.1f%%)" $layer $taken $total $share]
  puts $channel [format "strap_share_%s_pct %.2f" $layer $share]
  if {$share > 20.0} {
    close $channel
    error "$layer straps take more than 20% of its tracks"
  }
}
close $channel

save_checkpoint 4_pdn
