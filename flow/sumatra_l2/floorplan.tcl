set build $::env(BUILD_DIR)
source flow/sumatra_l2/config.tcl
source flow/sumatra_l2/setup.tcl
source flow/sumatra_l2/scan.tcl

read_verilog $::env(TOP_NETLIST)
link_design sumatra_l2

if {[file exists tools/hooks/sumatra_l2_floorplan.tcl]} { source tools/hooks/sumatra_l2_floorplan.tcl }

# die, rows and slice places from the block placement
read_def -floorplan_initialize $build/floorplan/blocks.def
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend slices $inst }
}
foreach inst $slices {
  if {[$inst getPlacementStatus] ne "FIRM" || [$inst getOrient] ne "R0"} {
    error "[$inst getName] is not placed FIRM at R0"
  }
}

# scan flops in place of the plain ones, stitched after the first placement
swap_scan_flops

# taps
# The centre channel's rows are under 12 um long, so each row piece ends in a tap at both ends.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo_x \
  -halo_width_y $row_halo_y

# pins
# Each bus keeps to the two middle slice rows of its edge, where the router and the arbiter sit.
set rows_y {}
foreach inst $slices { lappend rows_y [expr {[[$inst getBBox] yMin] / double($dbu)}] }
set rows_y [lsort -real -unique $rows_y]
set slice_height [expr {[[[lindex $slices 0] getMaster] getHeight] / double($dbu)}]
set bus_low [lindex $rows_y 1]
set bus_high [expr {[lindex $rows_y 2] + $slice_height}]

set_io_pin_constraint -pin_names [get_ports {req_*}] -region left:$bus_low-$bus_high
set_io_pin_constraint -pin_names [get_ports {rsp_*}] -region right:$bus_low-$bus_high
set_io_pin_constraint -pin_names [get_ports {apb_* rst_n pclk presetn scan_*}] -region bottom:*

# The clock pin sits below the centre channel, where the clock trunk rises.
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set column_west 0
set column_east [[$block getDieArea] xMax]
foreach inst $slices {
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set column_west [expr {max($column_west, [$box xMax])}]
  } else {
    set column_east [expr {min($column_east, [$box xMin])}]
  }
}
place_pin -pin_name clk -layer $pin_layer_south -force_to_die_boundary \
  -location [list [expr {($column_west + $column_east) / 2.0 / $dbu}] 0.0]
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_south -corner_avoidance 5 \
  -min_distance 2 -min_distance_in_tracks

# power grid
source flow/sumatra_l2/pdn.tcl

# channel capacity
source flow/sumatra_l2/channels.tcl

write_db $build/floorplan/floorplan.odb
write_def $build/floorplan/floorplan.def
