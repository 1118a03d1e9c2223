set build $::env(BUILD_DIR)
source flow/l2_slice/config.tcl
source flow/l2_slice/setup.tcl
source flow/l2_slice/scan.tcl

read_verilog $build/synth/synth.v
link_design l2_slice
read_sdc constraints/l2_slice.func.sdc

if {[file exists tools/hooks/l2_slice_floorplan.tcl]} { source tools/hooks/l2_slice_floorplan.tcl }

# core size from the netlist, each flop counted as its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [$db findMaster $twin] }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was frozen with the RTL at the utilization target, so the core keeps its rows
# and the netlist's growth since then shows as utilization. Port buffers and repair add about
# 5% to the cell area by the end of placement. The core is 2:1 in whole rows of 0.27 um and
# sites of 0.054 um, so N rows take 10 N sites. The margins, 1.08 um west and east and
# 0.54 um north and south, keep the die 2:1 as well.
set core_width [expr {10 * $core_rows * 0.054}]
set core_height [expr {$core_rows * 0.27}]
set die_width [expr {$core_width + 2 * $margin_west_east}]
set die_height [expr {$core_height + 2 * $margin_north_south}]
utl::report [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%, %.2f%% with placement growth" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100 * ($cell_area * (1 + $placement_growth) + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_west_east $margin_north_south \
    [expr {$die_width - $margin_west_east}] [expr {$die_height - $margin_north_south}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# keep-outs, in database units from where the memories landed
proc block_halo {name} {
  set block [ord::get_db_block]
  set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  set box [[$block findInst $name] getBBox]
  set core [$block getCoreArea]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}

proc block_channel_mouth {west east} {
  set block [ord::get_db_block]
  set depth [expr {round($::mouth_depth * [$block getDbUnitsPerMicron])}]
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  set bottom [$west_box yMin]
  set mouth [odb::dbBlockage_create $block [$west_box xMax] [expr {$bottom - $depth}] [$east_box xMin] $bottom]
  $mouth setSoft
}

# macros and pins, placed by the floorplan script from this outline
file mkdir $build/floorplan
write_def $build/floorplan/outline.def
exec $::env(OPENROAD) -python -exit flow/l2_slice/place_macros.py \
  $build/floorplan/outline.def $build/floorplan/placement.tcl >@ stdout 2>@ stderr
source $build/floorplan/placement.tcl

swap_scan_flops

# taps and endcaps, with the rows beside the macros cut back by the halo
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/l2_slice/pdn.tcl

write_db $build/floorplan/floorplan.odb
write_def $build/floorplan/floorplan.def
