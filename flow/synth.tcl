# yosys -c flow/synth.tcl, with the environment that make sets

yosys -import

set out $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)
set top $::env(TOP)

# slow-corner Liberty, one set for each threshold voltage
file mkdir $out/lib
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach pattern [list AO_${vt}_SS INVBUF_${vt}_SS OA_${vt}_SS SIMPLE_${vt}_SS SEQ_${vt}_SS] {
    set source [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${pattern}_nldm_*.lib*]] 0]
    set target $out/lib/[file rootname [file tail $source]]
    if {[file extension $source] eq ".gz"} {
      exec gzip -dc $source > $target
    } else {
      set target $out/lib/[file tail $source]
      file copy -force $source $target
    }
    lappend cell_libs $target
  }
}
set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib]

# flops and ties come from the regular threshold cells, so that the scan swap finds SDFHx1_ASAP7_75t_R
set flop_lib [lsearch -inline $cell_libs *SEQ_RVT_SS*]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# sources from design.json
set files {}
set channel [open $::env(SYNTH_FILES) r]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $channel
# arrays stay registers, since every memory in this design is an SRAM macro behind its wrapper; assertions are
# simulation checks and stay out of the netlist
read_slang --top $top --no-implicit-memories --ignore-assertions {*}$::env(SLANG_ARGS) {*}$files
hierarchy -check -top $top

# generic synthesis, flat, without the stock adder map
synth -top $top -flatten -noabc
opt -fast -purge

# register names survive into the netlist
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*_} {t:$_*DLATCH*_}
opt_clean -purge

# flops without a Q-output twin, then delay-driven mapping over all three threshold voltages
set dff_args [list -liberty $flop_lib]
foreach cell $dont_use {
  lappend dff_args -dont_use $cell
}
dfflibmap {*}$dff_args
opt -fast

# sop balancing ahead of mapping takes long priority chains down to a few levels
set abc_args [list -D $period_ps -script [file join [file dirname [info script]] abc_speed.script]]
foreach lib $cell_libs {
  lappend abc_args -liberty $lib
}
foreach cell $dont_use {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args
opt_clean -purge

# constants from tie cells, plain assigns through buffers
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
splitnets
opt_clean -purge
check -assert -mapped

set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
file mkdir $out/reports
tee -o $out/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v.tmp

# a register named after its output port makes a parasitic node such as egr1_data[1]:8 read as a pin of that
# register, so those registers take a _reg suffix
set source [open $out/synth.v.tmp r]
set text [read $source]
close $source
set ports {}
if {[regexp -line "^module $top\\s*\\(" $text]} {
  foreach {line direction name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[[0-9:]+\]\s+)?(\S+);} $text] {
    lappend ports $name
  }
}
set renamed 0
set lines {}
foreach line [split $text \n] {
  if {[regexp {^(\s+[A-Za-z]\S*\s+)(\\?)(\S+)(\s+\($)} $line -> head escape name tail]} {
    regsub {\[[0-9]+\]$} $name {} base
    if {$base in $ports} {
      set line "$head\\${name}_reg$tail"
      incr renamed
    }
  }
  lappend lines $line
}
set channel [open $out/synth.v w]
puts $channel "// written by flow/synth.tcl"
puts -nonewline $channel [join $lines \n]
close $channel
file delete $out/synth.v.tmp
puts "synth: $renamed registers named after a port take the suffix _reg"
