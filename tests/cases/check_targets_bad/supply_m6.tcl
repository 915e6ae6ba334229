# moves the first VDD pin shape from M7 to M6
read_db $::env(CHECK_ODB)
set bterm [[ord::get_db_block] findBTerm VDD]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M6] {*}$corners
$bpin setPlacementStatus FIRM
puts "moved a VDD pin to M6 at $corners"
write_db $::env(BAD_ODB)
