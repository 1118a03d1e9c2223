# Inputs come from the environment: FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_SLICE_NETLIST,
# FLAT_SLICE_SPEF, FLAT_SDC, FLAT_MODE and FLAT_CORNER (SS, TT or FF). FLAT_CELL_LIBS names a
# folder with the sequential cells' Liberty in place of the kit's, and FLAT_REPORTS a folder
# for the longer lists.

set platform /opt/orfs/flow/platforms/asap7
set nldm $platform/lib/NLDM
set slice_count 8

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set corner [env_or FLAT_CORNER ""]
set mode [env_or FLAT_MODE ""]
set failures {}

proc verdict {} {
  if {[llength $::failures]} {
    puts "FAIL $::corner $::mode: [join $::failures {; }]"
    exit 1
  }
  puts "PASS $::corner $::mode"
  exit 0
}

proc stop {message} {
  lappend ::failures $message
  verdict
}

proc save {name text} {
  if {$::reports eq ""} return
  set file [open $::reports/$name.$::corner.$::mode.txt w]
  puts $file $text
  close $file
}

# inputs
if {$corner ni {SS TT FF}} { stop "corner '$corner' is none of SS, TT, FF" }
if {$mode eq ""} { stop "no mode named" }
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_SDC} {
  set file [env_or $name ""]
  if {$file eq "" || ![file readable $file] || [file size $file] == 0} { stop "missing input $name '$file'" }
}
set cell_libs [env_or FLAT_CELL_LIBS $nldm]
set reports [env_or FLAT_REPORTS ""]
if {$reports ne ""} { file mkdir $reports }
puts "flat timing of sumatra_l2, corner $corner, mode $mode"
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_SDC FLAT_CELL_LIBS} {
  puts "  $name [env_or $name -]"
}
set started [clock seconds]

# one kit corner, every flavour
# The kit's clock gates pass no clock edge while ENA or SE is held at 1 (scan shift), which
# leaves every register behind them untimed. FLAT_CELL_LIBS holds sequential views without
# that arc condition; with the kit's own, check_setup below shows those registers and fails.
# The memories have a typical view only, read at every corner, with the SDC's double derate.
suppress_msg 1212
if {[catch {
  foreach vt {RVT LVT SLVT} {
    read_liberty $cell_libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  }
  read_liberty $nldm/fakeram_256x128.lib
  read_liberty $nldm/fakeram7_64x256.lib
} message]} {
  stop "Liberty not read: $message"
}

# both levels, the slices as their routed netlist
# Cells without a timing model are linked as black boxes, so that each can be named below
# instead of a warning for each. Filler and tap cells have none and must be taken out of the
# netlists beforehand (5.5 million of them in the routed top and its slices).
suppress_msg 199
if {[catch {
  read_verilog $::env(FLAT_SLICE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design sumatra_l2
} message] || ![sta::network_is_linked]} {
  stop "not linked: $message"
}
set unmodelled {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    lappend unmodelled "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unmodelled]} {
  puts "cells without a timing model: [lrange $unmodelled 0 9]"
  stop "[llength $unmodelled] cells without a timing model"
}
set slices [get_cells -quiet -filter "ref_name == l2_slice" *]
if {[llength $slices] != $slice_count} { stop "[llength $slices] slice instances linked, $slice_count expected" }
puts "linked [sta::network_leaf_instance_count] cells with [llength $slices] slices"

# parasitics, the top's and each slice's own copy
if {[catch {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices { read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF) }
} message]} {
  stop "parasitics not read: $message"
}
puts "read in [expr {[clock seconds] - $started}] s"

# Every driver of a load must be annotated. Outputs that drive nothing (the carry outputs of
# some adder cells) have no wire and no parasitics.
proc loads {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} { incr count }
  }
  $pins finish
  return $count
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  lappend failures "parasitic annotation not reported"
}
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin ni {NULL ""} && [loads $pin] == 0} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
save unannotated $annotation
puts "parasitics: $unloaded unannotated drivers without a load, [llength $missing] with loads"
if {[llength $missing]} {
  puts "  [join [lrange $missing 0 19] "\n  "]"
  lappend failures "[llength $missing] loaded drivers without parasitics"
}
if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial > 0} {
  lappend failures "$partial drivers partially annotated"
}

# constraints on the built tree
# The SDC's port budgets count from the mean clock arrival at the registers. At sign-off the
# slices are abstracts and only the top's registers count, so their clock is cut while the
# SDC is read, and restored after it. Where the timer has run between the SDC's last command
# and the restore, it keeps the cut pins as endpoints, so that is checked.
set slice_clock_pins {}
foreach slice $slices {
  set pins [[get_pins [get_full_name $slice]/clk] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && [string match [get_full_name $slice]/* [get_full_name $pin]]} {
      lappend slice_clock_pins $pin
    }
  }
  $pins finish
}
set ::clock_tree_built 1
set_disable_timing $slice_clock_pins
if {[catch { read_sdc $::env(FLAT_SDC) } message]} { stop "SDC not read: $message" }
unset_disable_timing $slice_clock_pins
if {![llength [all_clocks]]} { stop "no clock in the SDC" }
set_propagated_clock [all_clocks]
set endpoints [sta::endpoints]
foreach pin $slice_clock_pins {
  if {[lsearch -exact $endpoints $pin] >= 0} { lappend failures "[get_full_name $pin] left as an endpoint" }
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "port budget reference [string map {, { }} $key]"
}

# unconstrained endpoints, unclocked registers, loops
# Ports without an input or output delay are judged by sign-off at the top and are left out:
# rst_n and presetn are bounded from the pin instead.
with_output_to_variable setup_problems {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
}
set setup_problems [string trim $setup_problems]
if {$setup_problems ne ""} {
  puts [join [lrange [split $setup_problems \n] 0 20] \n]
  save check_setup $setup_problems
  foreach line [split $setup_problems \n] {
    if {[regexp {^Warning: (.*)\.$} $line -> problem]} { lappend failures $problem }
  }
}

# slack, setup and hold
proc level {name} {
  if {[regexp {^(u_slice\d+)/} $name -> instance]} { return $instance }
  return top
}

proc describe {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  format "%s (%s) to %s (%s), slack %.1f ps" $start [level $start] $end [level $end] [get_property $path_end slack]
}

# the slices' pins but their clock, for paths between the levels
set boundary {}
foreach slice $slices {
  foreach pin [get_pins [get_full_name $slice]/*] {
    if {[get_full_name $pin] ne "[get_full_name $slice]/clk"} { lappend boundary $pin }
  }
}

foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends] || $worst > 1e20} {
    lappend failures "no $check check timed"
    continue
  }
  puts [format "%s WNS %.1f ps, TNS %.1f ps, failing endpoints %d" $check $worst $tns $failing]
  puts "$check worst path: [describe [lindex $ends 0]]"
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance input_pin} -digits 1

  # worst endpoint of each level
  set by_level {}
  foreach pin [sta::endpoints] {
    set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $side]
    if {$path eq "NULL"} continue
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack > 1e20} continue
    set key [level [get_full_name $pin]]
    if {![dict exists $by_level $key] || $slack < [lindex [dict get $by_level $key] 0]} {
      dict set by_level $key [list $slack $pin]
    }
  }
  set slice_worst {}
  foreach key [lsort -dictionary [dict keys $by_level]] {
    lassign [dict get $by_level $key] slack pin
    puts [format "%s worst endpoint in %s: %.1f ps at %s" $check $key $slack [get_full_name $pin]]
    if {$key ne "top" && ($slice_worst eq "" || $slack < [lindex $slice_worst 0])} { set slice_worst [list $slack $pin] }
  }
  if {$slice_worst ne ""} {
    set pin [lindex $slice_worst 1]
    set into [find_timing_paths -to $pin -path_delay $side]
    if {[llength $into]} {
      puts "$check worst path into a slice register: [describe [lindex $into 0]]"
      report_checks -to $pin -path_delay $side -format full_clock_expanded -fields {slew capacitance input_pin} -digits 1
    }
  }

  # worst path through a slice's pins
  set crossing [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $crossing]} {
    puts "$check worst path across the slice boundary: [describe [lindex $crossing 0]]"
    report_checks -through $boundary -path_delay $side -format full_clock_expanded \
      -fields {slew capacitance input_pin} -digits 1
  }
  if {$reports ne ""} {
    report_checks -path_delay $side -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 \
      > $reports/$check.$corner.$mode.txt
  }
  if {$worst < 0} { lappend failures [format "%s WNS %.1f ps over %d endpoints" $check $worst $failing] }
}
puts "timed in [expr {[clock seconds] - $started}] s"

verdict
