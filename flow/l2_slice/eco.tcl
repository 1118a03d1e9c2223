set build $::env(BUILD_DIR)
source flow/l2_slice/config.tcl
source flow/l2_slice/corners.tcl

read_db $build/route/route.odb
set ::clock_tree_built 1
read_sdc constraints/l2_slice.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

if {[file exists tools/hooks/l2_slice_eco.tcl]} { source tools/hooks/l2_slice_eco.tcl }

proc extracted_violations {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  utl::report [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d load violations" $setup $hold $slews $caps]
  expr {$setup < 0 || $hold < 0 || $slews > 0 || $caps > 0}
}

proc report_eco {name} {
  global build
  set file $build/reports/${name}_summary.rpt
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $build/reports/${name}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $build/reports/${name}_hold.rpt
}

set eco_slew_margin 20

# repair of the extracted slice, routing again only the nets that it touched
proc repair_routed {} {
  global build setup_margin hold_margin filler_cells

  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

  remove_fillers
  global_route -start_incremental
  # Sign-off reads the slice's load pin slew up to 1.20 times and wire load up to 1.22 times
  # the flow's extraction (Parasitic correlation of the slice's ECO stage with sign-off,
  # Margins), so the repair keeps 20% of each limit in hand.
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_slew_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  # Cells that stand are locked, so that detailed placement moves only new and resized ones.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # only nets whose pins changed or moved get new routes
  global_route -end_incremental

  # A pin left without an access point (DRT-1231) can stop the route on nets that the
  # repair never touched. The route then starts again from the guides, with every signal
  # wire removed.
  if {[catch {detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    utl::report "eco: $message, routing every signal net again from its guides"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
  }
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
}

file mkdir $build/eco
set dirty [extracted_violations]
report_eco eco_before
if {$dirty} {
  repair_routed
  extracted_violations
  report_eco eco_after
} else {
  utl::report "eco: no violations on the routed slice, database passed on unchanged"
}
write_db $build/eco/eco.odb
