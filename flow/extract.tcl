source [file join [file dirname [info script]] setup.tcl]

# extraction of a routed checkpoint in a session of its own, for the patch ECO: extraction orders the wires
# again and drops the detailed router's patches, so the session that keeps the wires must not extract them
load_checkpoint $::env(EXTRACT_FROM)
extract_rc $flow_dir/$::env(EXTRACT_FROM).spef
puts "extract: $::env(EXTRACT_FROM).spef written"
