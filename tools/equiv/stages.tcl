# usage: gatesyn tools/equiv/stages.tcl STAGES_DIR TOP OUT_DIR SDC [FILE.lib ...] FILE.sv ...
# Runs the project's synthesis script as it stands, with the inner stages written for the
# equivalence checker. The stages leave the netlist unchanged, so the recipe compares it with
# the one that the flow placed.

set stages_dir [file normalize [lindex $argv 0]]
set argv [lrange $argv 1 end]

rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::stages_dir
}

source [file join [file dirname [info script]] .. synth.tcl]
