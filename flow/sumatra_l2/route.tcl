set build $::env(BUILD_DIR)
source flow/sumatra_l2/config.tcl
source flow/sumatra_l2/corners.tcl

# The design comes over as DEF, so that the slices take the abstract with pin keep-outs.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $build/cts/cts.def
source flow/sumatra_l2/supplies.tcl
set ::clock_tree_built 1
read_sdc constraints/sumatra_l2.func.sdc
read_sdc constraints/sumatra_l2.layout.sdc
read_sdc constraints/sumatra_l2.port_margin.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_upper_layer_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

if {[file exists tools/hooks/sumatra_l2_route.tcl]} { source tools/hooks/sumatra_l2_route.tcl }

proc report_stage {name} {
  global build
  set file $build/reports/${name}_summary.rpt
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_design_area >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts [exec cat $file]
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $build/reports/${name}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $build/reports/${name}_hold.rpt
}

proc overflow_count {file} {
  if {![file exists $file]} { return 0 }
  set report [open $file]
  set count [regexp -all -line {^violation type} [read $report]]
  close $report
  return $count
}

# global route
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# the router writes a congestion report only when there is congestion
file delete -force $build/reports/route_congestion.rpt $build/reports/route_congestion_repaired.rpt
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repaired.rpt
global_connect
estimate_parasitics -global_routing
report_stage global_route_repaired
write_db $build/route/global_route.odb

# A top with overflow, or that misses by more than the stop limits at global route, is not
# worth a detailed route.
set overflow [overflow_count $build/reports/route_congestion_repaired.rpt]
utl::report "route: $overflow gcells over capacity at global route"
if {$overflow > $route_stop_overflow} {
  error "route: global route has overflow"
}
if {[sta::worst_slack -max] < $route_stop_setup || [sta::worst_slack -min] < $route_stop_hold} {
  error "route: timing at global route is too far off for detailed routing"
}

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# fillers after routing, since they carry only the rails
filler_placement $filler_cells
global_connect
check_placement -verbose

drt::check_drc -output_file $build/reports/route_check_drc.rpt
set report [open $build/reports/route_check_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
utl::report "route: $violations design rule violations after fill"

write_db $build/route/route.odb
write_def $build/route/route.def
