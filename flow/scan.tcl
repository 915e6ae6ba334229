source [file join [file dirname [info script]] setup.tcl]

read_views
read_verilog $flow_dir/synth.v
link_design $::env(TOP)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in the netlist"
}

# scan_replace crashes on this kit, so each flop is rebuilt on its scan twin by hand.
# Until the chains are stitched, each scan input is held by its own flop's output, which keeps the nets local.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([RLS]+L?)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_R]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_inst findITerm SI] connect [dict get $nets QN]
  } else {
    [$scan_inst findITerm SI] connect $scan_enable
  }
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match DLL* $master_name] || [string match DHL* $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
if {[llength $left]} {
  error "flops without a scan twin: [join [lrange $left 0 9] {, }]"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan: $swapped flops replaced, $scan_flops scan flops in the design"

set channel [open $reports/scan.txt w]
puts $channel "scan_flops $scan_flops"
puts $channel "chains 0"
close $channel

save_checkpoint 2_scan
