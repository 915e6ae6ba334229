# takes the scan input of the first chained flop off its chain
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match u_reset_sync.* [$inst getName]]} {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect [odb::dbNet_create $block scan_cut]
    puts "cut the chain at [$inst getName]"
    break
  }
}
write_db $::env(BAD_ODB)
