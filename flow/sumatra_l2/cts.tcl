set build $::env(BUILD_DIR)
source flow/sumatra_l2/config.tcl
source flow/sumatra_l2/corners.tcl

read_db $build/place/placed.odb
read_sdc constraints/sumatra_l2.func.sdc
read_sdc constraints/sumatra_l2.layout.sdc
read_sdc constraints/sumatra_l2.port_margin.sdc
source $platform/setRC.tcl
set_upper_layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Estimates take M5 for clock wires, as in the slice, since the tree runs on M4 to M7.
set_wire_rc -clock -layer M5

# Shift paths get hold repair as well. scan_en is freed for hold alone, because shift runs
# at 10 ns and its setup at the core period would only add buffers. scan_mode stays held,
# since it forces the reset synchronizers and would open paths that no mode has.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
free_scan_enable

source flow/sumatra_l2/gate_copies.tcl
source flow/sumatra_l2/clock_trunk.tcl

if {[file exists tools/hooks/sumatra_l2_cts.tcl]} { source tools/hooks/sumatra_l2_cts.tcl }

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_slew $clock_sink_slew \
  -max_skew $clock_skew_limit \
  {*}$clock_tree_options

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# control words on an early tap
# The core-side control registers feed all eight slices from the centre channel. Balanced with
# the top's registers, they would be clocked about 170 ps after the slices' clock pins, and
# even at the pins' own arrival their far paths missed by 150 ps, because the slices' inputs
# now need their data that much earlier against the shorter slice tree. They move to a small
# tree of their own on the trunk's centre node, which lies beside them, so that they are
# clocked about 100 ps before the slice pins. The centre node feeds all eight slice gates alike.
proc late_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 1 $pin }
  if {![regexp {\((\w+) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} { return {} }
  return [list $clock $late]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set registers {}
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
  if {[string first "u_apb_regs.ctl_" [string map {\\ {}} [$inst getName]]] != 0} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set arrival [late_arrival [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]]
  if {[lindex $arrival 0] ne "clk"} continue
  lappend registers $inst
  set box [$inst getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centre_x [expr {$sum_x / [llength $registers]}]
set centre_y [expr {$sum_y / [llength $registers]}]

set slice_arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == l2_slice"] -filter "name == clk"] {
  lappend slice_arrivals [lindex [late_arrival $pin] 1]
}
set target [expr {([tcl::mathop::+ {*}$slice_arrivals]) / [llength $slice_arrivals]}]
set tap $trunk_centre

# A trunk buffer at the middle of the registers drives a section buffer for every four groups
# and each section one leaf buffer for each group of up to a dozen, taken up the channel and
# within 20 um of each other. A single buffer over the 270 um column that they span gave 234 ps
# of slew at the far registers, and one trunk over ten leaves 210 ps at its far leaves.
proc clock_buffer {master name input x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

proc middle_of {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

set trunk [clock_buffer $clock_root_buffer ctl_words_trunk $tap $centre_x $centre_y]
set ordered {}
foreach inst $registers {
  lappend ordered [list $inst [[$inst getBBox] yMin]]
}
set groups {}
set group {}
foreach entry [lsort -integer -index 1 $ordered] {
  lassign $entry inst y
  if {[llength $group] == 12 || ([llength $group] && $y - $group_low > 20 * $dbu)} {
    lappend groups $group
    set group {}
  }
  if {![llength $group]} { set group_low $y }
  lappend group $inst
}
lappend groups $group

set old_nets {}
set index 0
for {set first 0} {$first < [llength $groups]} {incr first 4} {
  set section_groups [lrange $groups $first [expr {$first + 3}]]
  set section [clock_buffer $clock_root_buffer ctl_words_section_[expr {$first / 4}] $trunk \
    {*}[middle_of [concat {*}$section_groups]]]
  foreach group $section_groups {
    set leaf [clock_buffer BUFx8_ASAP7_75t_L ctl_words_leaf_$index $section {*}[middle_of $group]]
    incr index
    foreach inst $group {
      set clock_pin [$inst findITerm CLK]
      lappend old_nets [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $leaf
    }
  }
}

# leaf buffers left without loads go
foreach net [lsort -unique $old_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  foreach inst $drivers { odb::dbInst_destroy $inst }
  odb::dbNet_destroy $net
}
global_connect
utl::report "cts: [llength $registers] control registers in [llength $groups] groups on [$tap getName], slices' pins at [format %.1f $target] ps"
estimate_parasitics -placement

# tree as built
file mkdir $build/reports
report_clock_skew -scenes slow -digits 1 > $build/reports/cts_skew.rpt
report_clock_latency -scenes slow -digits 1 >> $build/reports/cts_skew.rpt
report_clock_skew -scenes fast -digits 1 >> $build/reports/cts_skew.rpt

# arrivals at the slices' clock pins, behind their gates, against the top's own registers
set arrivals [open $build/reports/cts_slice_clocks.rpt w]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == l2_slice"] -filter "name == clk"] {
  with_output_to_variable arrival { report_arrival -scene slow -digits 1 $pin }
  puts $arrivals "[get_full_name $pin] [lindex [split [string trim $arrival] \n] 0]"
}
close $arrivals

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc constraints/sumatra_l2.func.sdc
read_sdc constraints/sumatra_l2.layout.sdc
read_sdc constraints/sumatra_l2.port_margin.sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slew and load at the slow corner, then setup and hold over both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $build/reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $build/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.rpt
report_worst_slack -max -digits 1 > $build/reports/cts_summary.rpt
report_tns -max -digits 1 >> $build/reports/cts_summary.rpt
report_worst_slack -min -digits 1 >> $build/reports/cts_summary.rpt
report_tns -min -digits 1 >> $build/reports/cts_summary.rpt
report_design_area >> $build/reports/cts_summary.rpt
puts [exec cat $build/reports/cts_summary.rpt]

write_db $build/cts/cts.odb
write_def $build/cts/cts.def
