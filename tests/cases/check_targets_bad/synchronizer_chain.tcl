# threads u_reset_sync.stable into the chain ahead of the first chained flop, or with END set, makes scan_out[3]
# take it as the last flop of its chain
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set synchronizer [$block findInst u_reset_sync.stable]
set output [[$synchronizer findITerm QN] getNet]
if {[info exists ::env(END)]} {
  foreach iterm [[[$block findBTerm "scan_out\[3\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      $input disconnect
      $input connect $output
      puts "scan_out\[3\] now follows [$synchronizer getName]"
    }
  }
} else {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match u_reset_sync.* [$inst getName]]} {
      set input [$inst findITerm SI]
      set chain_net [$input getNet]
      $input disconnect
      $input connect $output
      [$synchronizer findITerm SI] disconnect
      [$synchronizer findITerm SI] connect $chain_net
      puts "[$synchronizer getName] now drives the scan input of [$inst getName]"
      break
    }
  }
}
write_db $::env(BAD_ODB)
