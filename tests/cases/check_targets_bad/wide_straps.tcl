# adds 40 straps of 1 um on M7 to VDD across the core
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set core [$block getCoreArea]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set width 1000
set pitch [expr {[$core dx] / 40}]
for {set index 0} {$index < 40} {incr index} {
  set x [expr {[$core xMin] + $index * $pitch + $pitch / 2}]
  odb::dbSBox_create $swire $layer $x [$core yMin] [expr {$x + $width}] [$core yMax] STRIPE
}
puts "added 40 M7 straps"
write_db $::env(BAD_ODB)
