#!/usr/bin/env tclsh
# usage: tclsh flow/derive_stack.tcl KIT_PLATFORM_DIR OUTPUT_DIR

lassign $argv kit output
if {$kit eq "" || $output eq ""} {
  puts stderr "usage: derive_stack.tcl KIT_PLATFORM_DIR OUTPUT_DIR"
  exit 2
}
if {![file exists $kit/lef/asap7_tech_1x_201209.lef]} {
  puts stderr "derive_stack: no ASAP7 technology LEF under $kit"
  exit 1
}

set removed {M8 M9 V7 V8 V9 Pad}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc uses_removed {lines} {
  global removed
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $removed} {
      return 1
    }
  }
  return 0
}

# fresh copy of the kit platform
file delete -force $output
file mkdir [file dirname $output]
file copy $kit $output

# technology LEF: drop the layers above M7 and every via or via rule that touches them
set lef $output/lef/asap7_tech_1x_201209.lef
set kept {}
set block {}
set block_kind ""
set block_name ""
set dropped {}
foreach line [split [read_text $lef] "\n"] {
  if {$block_kind eq ""} {
    if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name] && ![string match "*;*" $line]} {
      set block_kind $kind
      set block_name $name
      set block [list $line]
      continue
    }
    lappend kept $line
    continue
  }
  lappend block $line
  if {[regexp "^END\\s+[string map {. \\.} $block_name]\\s*\$" $line]} {
    set drop [expr {$block_kind eq "LAYER" ? $block_name in $removed : [uses_removed $block]}]
    if {$drop} {
      lappend dropped "$block_kind $block_name"
    } else {
      lappend kept {*}$block
    }
    set block_kind ""
  }
}
if {$block_kind ne ""} {
  puts stderr "derive_stack: $block_kind $block_name has no END in $lef"
  exit 1
}
write_text $lef [join $kept "\n"]
puts "derive_stack: removed from the technology LEF: [join $dropped {, }]"

# no word for a removed layer may be left in any LEF
foreach path [glob $output/lef/*.lef] {
  set text [read_text $path]
  foreach layer $removed {
    if {[regexp "\\m${layer}\\M" $text]} {
      puts stderr "derive_stack: $layer is still named in [file tail $path]"
      exit 1
    }
  }
}

# line filters for the tool settings
proc filter_lines {path pattern} {
  set kept {}
  set count 0
  foreach line [split [read_text $path] "\n"] {
    if {[regexp $pattern $line]} {
      incr count
      continue
    }
    lappend kept $line
  }
  write_text $path [join $kept "\n"]
  return $count
}

# routing tracks
set count [filter_lines $output/openRoad/make_tracks.tcl {^\s*make_tracks\s+(M8|M9|Pad)\s}]
puts "derive_stack: removed $count track definitions"

# RC settings for the vias above M7
set count [filter_lines $output/setRC.tcl {^\s*set_layer_rc\s+.*-(layer|via)\s+(M8|M9|V7|V8|V9|Pad)\s}]
puts "derive_stack: removed $count RC settings"

# the other flow's RC lists in the platform
set path $output/openlane/config.tcl
if {[file exists $path]} {
  set kept {}
  set count 0
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*(M8|M9|V7|V8|V9)\s+[-0-9.eE+]+(\s+[-0-9.eE+]+)?(,\\|")\s*$} $line -> layer - ending]} {
      incr count
      # the last entry of a list closes its quote, so the entry before it takes the quote over
      if {$ending eq "\""} {
        lset kept end [regsub {,\\\s*$} [lindex $kept end] "\""]
      }
      continue
    }
    lappend kept $line
  }
  write_text $path [join $kept "\n"]
  puts "derive_stack: removed $count entries from openlane/config.tcl"
}

# KLayout layer map and connectivity
set path $output/KLayout/asap7.lyt
set text [read_text $path]
set count 0
foreach layer {M8 M9} {
  foreach suffix {"" .LABEL .PIN} {
    incr count [regsub -all "'$layer$suffix : \[0-9\]+/\[0-9\]+';?" $text {} text]
  }
}
foreach via {V7 V8 V9} {
  incr count [regsub -all "'$via : \[0-9\]+/\[0-9\]+';?" $text {} text]
}
set text [regsub -all {;'\)} $text {')}]
incr count [regsub -all -line {^\s*<connection>(M7,V7,M8|M8,V8,M9|M9,V9,Pad)</connection>\n} $text {} text]
incr count [regsub -all -line {^\s*<symbols>(V7|M8|V8|M9|V9)='[0-9/]+'</symbols>\n} $text {} text]
write_text $path $text
puts "derive_stack: removed $count KLayout map entries"

foreach path [list $output/openRoad/make_tracks.tcl $output/setRC.tcl $output/KLayout/asap7.lyt] {
  set text [read_text $path]
  foreach layer $removed {
    if {[regexp "\\m${layer}\\M" $text]} {
      puts stderr "derive_stack: $layer is still named in [file tail $path]"
      exit 1
    }
  }
}

# routing layer limits stay within the stack
set text [read_text $output/config.mk]
if {![regexp -line {^export MAX_ROUTING_LAYER\s+\?=\s+M7\s*$} $text]} {
  puts stderr "derive_stack: config.mk does not end routing at M7"
  exit 1
}

write_text $output/DERIVED "seven-metal stack derived from $kit by flow/derive_stack.tcl\nremoved: $removed\n"
puts "derive_stack: $output ready"
