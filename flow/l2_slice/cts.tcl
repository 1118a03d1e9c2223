set build $::env(BUILD_DIR)
source flow/l2_slice/config.tcl
source flow/l2_slice/corners.tcl

read_db $build/place/placed.odb
read_sdc constraints/l2_slice.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The platform prices clock wires at 51 ohm/um, a mix of thin layers. The tree is
# routed on M4 to M6, so estimates take M5, which is close to what extraction finds.
set_wire_rc -clock -layer M5

# shift paths get hold repair as in placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# tree buffers in the stretch of a row past its outermost rail vias, each with the place
# just inside that stretch
proc row_end_tree_buffers {} {
  global clock_buffers clock_row_end_keepout
  set block [ord::get_db_block]
  set keepout [ord::microns_to_dbu $clock_row_end_keepout]
  set found {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} { continue }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { continue }
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$y < [$row_box yMin] || $y >= [$row_box yMax]} { continue }
      if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} { continue }
      if {[$box xMin] < [$row_box xMin] + $keepout} {
        lappend found [list $inst [expr {[$row_box xMin] + $keepout}]]
      } elseif {[$box xMax] > [$row_box xMax] - $keepout} {
        lappend found [list $inst [expr {[$row_box xMax] - $keepout - [$box getDX]}]]
      }
      break
    }
  }
  return $found
}

# The legalizer can put a moved buffer back into the stretch when the rows beside it are
# full, so each round pushes the ones left half a micron further in.
proc clear_row_ends {} {
  set found [row_end_tree_buffers]
  puts "tree buffers at row ends: [llength $found]"
  for {set round 0} {$round < 4 && [llength $found] > 0} {incr round} {
    set extra [expr {$round * [ord::microns_to_dbu 0.54]}]
    foreach entry $found {
      lassign $entry inst x
      set box [$inst getBBox]
      if {$x > [$box xMin]} { incr x $extra } else { incr x -$extra }
      $inst setLocation $x [$box yMin]
    }
    detailed_placement
    set found [row_end_tree_buffers]
  }
  if {[llength $found] > 0} {
    error "cts: [llength $found] tree buffers left at row ends"
  }
}

if {[file exists tools/hooks/l2_slice_cts.tcl]} { source tools/hooks/l2_slice_cts.tcl }

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_slew $clock_sink_slew \
  -max_skew $clock_skew_limit

clear_row_ends

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree as built
file mkdir $build/reports
report_clock_skew -scenes slow -digits 1 > $build/reports/cts_skew.rpt
report_clock_latency -scenes slow -digits 1 >> $build/reports/cts_skew.rpt
report_clock_skew -scenes fast -digits 1 >> $build/reports/cts_skew.rpt

# Each memory sits behind its own way gate, which the builder balances with the register
# gates, so the memories join the register tree and get no tree of their own. Their
# arrivals are listed to show that they fall within the registers' spread.
set arrivals [open $build/reports/cts_memory_clocks.rpt w]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
  with_output_to_variable arrival { report_arrival -scene slow -digits 1 $pin }
  puts $arrivals "[get_full_name $pin] [lindex [split [string trim $arrival] \n] 0]"
}
close $arrivals

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc constraints/l2_slice.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slew and load at the slow corner, then setup and hold over both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
clear_row_ends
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
