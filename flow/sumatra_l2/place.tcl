set build $::env(BUILD_DIR)
source flow/sumatra_l2/config.tcl
source flow/sumatra_l2/setup.tcl
source flow/sumatra_l2/scan.tcl

read_db $build/floorplan/floorplan.odb
read_sdc constraints/sumatra_l2.func.sdc
read_sdc constraints/sumatra_l2.layout.sdc
read_sdc constraints/sumatra_l2.port_margin.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

if {[file exists tools/hooks/sumatra_l2_place.tcl]} { source tools/hooks/sumatra_l2_place.tcl }

# placement around the fixed slices
# The row channels and the north channel carry the crossing buses, so the global placement may
# fill only a small share of them. The centre channel stays open for the crossing registers.
# The blockages go again before legalization, which would take them as hard.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set above [expr {[$box yMax] + round($channel_max * $dbu)}]
  set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] $above]
  $blockage setMaxDensity $channel_density
  $blockage setSoft
  lappend blockages $blockage
}

# per-slice registers beside the slice
# Each slice's clock control and its reset register sit in the channel along its south edge,
# where its clock, reset and control pins are; timing-driven placement alone left some of
# them rows away. The regions go again before repair, which would keep its buffers inside them.
set regions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {(\d+)$} [$inst getName] -> number
  set box [$inst getBBox]
  set low [expr {max([[$block getCoreArea] yMin], [$box yMin] - round($channel_max * $dbu))}]
  set region [odb::dbRegion_create $block slice_side_$number]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $low [$box xMax] [$box yMin]
  set group [odb::dbGroup_create $region slice_side_$number]
  foreach cell [$block getInsts] {
    set name [string map {\\ {}} [$cell getName]]
    if {[string first "u_clock_ctrl.g_slice\[$number\]." $name] == 0 || [string first "slice_reset_q\[$number\]" $name] == 0} {
      $group addInst $cell
    }
  }
  utl::report "slice_side_$number: [llength [$group getInsts]] registers"
  lappend regions $region $group
}

# control words in the middle
# The core-side control registers drive the same word to all eight slices, so they sit in the
# centre channel beside the two middle rows, where the farthest slice pin is nearest.
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set centre_low 0
set centre_high [[$block getDieArea] xMax]
set row_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set centre_low [expr {max($centre_low, [$box xMax])}]
  } else {
    set centre_high [expr {min($centre_high, [$box xMin])}]
  }
  lappend row_edges [$box yMin] [$box yMax]
}
set row_edges [lsort -integer -unique $row_edges]
set region [odb::dbRegion_create $block control_words]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $centre_low [lindex $row_edges 2] $centre_high [lindex $row_edges end-2]
set group [odb::dbGroup_create $region control_words]
foreach cell [$block getInsts] {
  if {[string first "u_apb_regs.ctl_" [string map {\\ {}} [$cell getName]]] == 0} { $group addInst $cell }
}
utl::report "control_words: [llength [$group getInsts]] registers"
lappend regions $region $group

# port reset synchronizer beside the reset pin
# It clears the two port reset stages, whose fall to req_ready and rsp_valid is bounded to 1 ns
# from the pin, so it sits where the wires to the west and east bands start.
set pin_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set reach [expr {round($port_reset_reach * $dbu)}]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block port_reset]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$pin_x - $reach}] [$core yMin] [expr {$pin_x + $reach}] [expr {[$core yMin] + $reach}]
set group [odb::dbGroup_create $region port_reset]
foreach cell [$block getInsts] {
  if {[string first "u_port_reset_sync." [string map {\\ {}} [$cell getName]]] == 0} { $group addInst $cell }
}
if {[llength [$group getInsts]] != 2} { error "port_reset: expected the two synchronizer flops, found [llength [$group getInsts]]" }
lappend regions $region $group

# port reset stages beside their ports
# Each stage gates one output port, and its clear comes from the synchronizer above. Placed
# by timing alone both stages sat beside that synchronizer, mid-die, and their paths to
# req_ready and rsp_valid crossed 280 um to the west and east pins. The clear's fall has a
# nanosecond for that distance, the clock-launched path a fraction of the cycle.
foreach {stage port} {u_west_reset req_ready u_east_reset rsp_valid} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] <= [$core xMin]} {
    set low_x [$core xMin]
  } else {
    set low_x [expr {[$core xMax] - $reach}]
  }
  set region [odb::dbRegion_create $block $stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $low_x [expr {$pin_y - $reach}] [expr {$low_x + $reach}] [expr {$pin_y + $reach}]
  set group [odb::dbGroup_create $region $stage]
  foreach cell [$block getInsts] {
    if {[string first "$stage." [string map {\\ {}} [$cell getName]]] == 0} { $group addInst $cell }
  }
  if {[llength [$group getInsts]] != 1} { error "$stage: expected one stage register, found [llength [$group getInsts]]" }
  lappend regions $region $group
}

# port register beside the request pins
# The router's port stage takes every request bit from the west pins. Placed by timing alone,
# an entry's slice-select bits were drawn across the die towards their loads, and the input
# paths to them missed their budget. The stage is held to the west band along the pins.
set request_pins {}
foreach port [concat [get_ports {req_valid req_addr[*] req_opcode[*] req_id[*] req_data[*]}] [get_ports req_ready]] {
  lappend request_pins [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
}
set request_low [tcl::mathfunc::min {*}[lmap box $request_pins {$box yMin}]]
set request_high [tcl::mathfunc::max {*}[lmap box $request_pins {$box yMax}]]
set region [odb::dbRegion_create $block port_register]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] $request_low \
  [expr {[$core xMin] + round($port_register_reach * $dbu)}] $request_high
set group [odb::dbGroup_create $region port_register]
foreach cell [$block getInsts] {
  if {[string first "u_router.u_port_stage." [string map {\\ {}} [$cell getName]]] == 0} { $group addInst $cell }
}
utl::report "port_register: [llength [$group getInsts]] cells"
lappend regions $region $group

global_placement -timing_driven -density $place_density

# chains by location, then placement again with them
stitch_scan_chains
global_placement -timing_driven -incremental -density $place_density
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
foreach {region group} $regions {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# supplies of the cells added since the floorplan
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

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

if {[file exists tools/hooks/sumatra_l2_place_report.tcl]} { source tools/hooks/sumatra_l2_place_report.tcl }

write_db $build/place/placed.odb
write_def $build/place/placed.def
write_verilog $build/place/placed.v
