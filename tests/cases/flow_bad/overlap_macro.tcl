# moves the second tier A macro onto the first
read_db $::env(GOOD_DIR)/4_pdn.odb
set block [ord::get_db_block]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend rams [list [[$inst getBBox] xMin] $inst]
  }
}
set rams [lsort -integer -index 0 $rams]
set target [lindex $rams 1 1]
set first [[lindex $rams 0 1] getBBox]
$target setPlacementStatus PLACED
$target setLocation [expr {[$first xMin] + 2000}] [$first yMin]
$target setPlacementStatus FIRM
write_db $::env(BAD_DIR)/4_pdn.odb
