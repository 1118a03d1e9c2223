set build $::env(BUILD_DIR)
source flow/l2_slice/config.tcl
source flow/l2_slice/setup.tcl
source flow/l2_slice/scan.tcl

read_db $build/floorplan/floorplan.odb
read_sdc constraints/l2_slice.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Shift paths need hold repair too, so the flow times the test controls as free inputs.
# The sign-off modes hold them by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

if {[file exists tools/hooks/l2_slice_place.tcl]} { source tools/hooks/l2_slice_place.tcl }

# first placement, then chains by location
global_placement -timing_driven -density $place_density
stitch_scan_chains $scan_chains
global_placement -timing_driven -incremental -density $place_density

# port buffers and electrical repair, which also builds the scan enable tree
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
improve_placement
check_placement -verbose

# every new cell on the supplies, and no path left unchecked
global_connect
with_output_to_variable unchecked { check_setup -verbose }
if {[string trim $unchecked] ne ""} {
  puts $unchecked
  error "place: the constraints leave paths unchecked"
}

# timing at the slow corner with the derates and uncertainty of the constraints
file mkdir $build/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $build/reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $build/reports/place_endpoints.rpt
report_worst_slack -max -digits 1 > $build/reports/place_summary.rpt
report_tns -digits 1 >> $build/reports/place_summary.rpt
report_design_area >> $build/reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/place_summary.rpt
puts [exec cat $build/reports/place_summary.rpt]

write_db $build/place/placed.odb
write_def $build/place/placed.def
write_verilog $build/place/placed.v
