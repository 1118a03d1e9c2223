set level $::env(LEVEL)
set corner $::env(CORNER)
set parasitics $::env(PARASITICS)
set output $::env(OUTPUT)

# one corner a session, as sign-off times it
set timing_corners [list [expr {$corner eq "FF" ? "fast" : "slow"}] $corner]
source flow/$level/config.tcl
source flow/$level/corners.tcl

read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# test controls as the ECO stage has them
unset_case_analysis [get_ports scan_en]
if {$level eq "sumatra_l2"} {
  set_upper_layer_rc
  set_false_path -setup -from [get_ports scan_en]
} else {
  unset_case_analysis [get_ports scan_mode]
}

if {$parasitics eq "extract"} {
  set options [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : {}}]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing {*}$options
  write_spef $output.spef
} else {
  if {![file readable $parasitics]} { error "rc_correlation: no parasitics file $parasitics" }
  read_spef $parasitics
}

# Every driver with a load must carry parasitics. Adder carry outputs that drive nothing have none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} { continue }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { error "rc_correlation: unannotated driver $name not found" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "rc_correlation: [llength $bare] driven nets without parasitics, first at [lindex $bare 0]"
}

# setup and hold slack at every endpoint
set file [open $output.ends.tsv w]
puts $file "endpoint\tsetup_ps\thold_ps"
set ends [sta::endpoints]
if {![llength $ends]} { error "rc_correlation: no endpoints" }
foreach pin $ends {
  puts $file [format "%s\t%.2f\t%.2f" [get_full_name $pin] [get_property $pin slack_max] \
    [get_property $pin slack_min]]
}
close $file

# load pin slew with scan_mode free, as the ECO stage's slew repair reads it
if {$level eq "sumatra_l2"} { unset_case_analysis [get_ports scan_mode] }
set file [open $output.slews.tsv w]
puts $file "net\tload\tslew_ps"
foreach net [get_nets *] {
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  foreach load $loads {
    puts $file [format "%s\t%s\t%.2f" [get_full_name $net] [get_full_name $load] [get_property $load slew_max]]
  }
}
close $file
