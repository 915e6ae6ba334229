# takes one logic cell off VDD
read_db $::env(GOOD_DIR)/4_pdn.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "opened [$inst getName]/VDD"
    break
  }
}
write_db $::env(BAD_DIR)/4_pdn.odb
