add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# bump array
# One array at a 50 um pitch, centred on the die, with VDD and VSS alternating in a checkerboard.
# M9 and M8 carry both rails, 2.5 um apart, so each 16 um bump pad lands on three straps of its own net.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

set bump_columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set bump_x [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]

# Wires of 1 um or wider need 1 um of space over a parallel run of 1.8 um (the technology LEF's
# spacing table for M8 and M9), so straps 2.5 um apart are 1.5 um wide.
set upper_width 1.5
set upper_pitch 5.0
proc strap_offset {first origin pitch} {
  set offset [expr {fmod($first - $origin, $pitch)}]
  if {$offset < 0} { set offset [expr {$offset + $pitch}] }
  return [format %.3f $offset]
}
set m9_offset [strap_offset [expr {$bump_x + $upper_pitch / 4}] $core_x $upper_pitch]
set m8_offset [strap_offset [expr {$bump_y + $upper_pitch / 4}] $core_y $upper_pitch]

# M7 straps
# The centre channel gets one strap of each rail, 2.7 um either side of its middle, and the
# 5.4 um step then keeps every strap clear of the slice edges, where pdngen would leave slivers.
set slice_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slice_edges [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]
  }
}
set slice_edges [lsort -real -unique $slice_edges]
set centre [expr {([lindex $slice_edges 1] + [lindex $slice_edges 2]) / 2.0}]
set m7_offset [strap_offset [expr {$centre - 2.7}] $core_x 10.8]

# top grid
# The top's own rows take their supply straight from the M7 straps, and the slices from their M6 pins.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -spacing [expr {5.4 - 0.544}] \
  -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $upper_width -pitch $upper_pitch \
  -spacing [expr {$upper_pitch / 2 - $upper_width}] -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $upper_width -pitch $upper_pitch \
  -spacing [expr {$upper_pitch / 2 - $upper_width}] -offset $m9_offset -starts_with POWER -extend_to_boundary

# V6 cuts need 45 nm of space, and pdngen's own arrays put them 34 nm apart.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices
# Over the slices M7 carries a strap of each rail every 2.7 um, down onto their M6 pins, so
# that a slice's current spreads before it reaches M8. The channels keep the wider step, since
# there the stacks down to the rails take tracks from the crossing buses.
set block_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend block_masters [[$inst getMaster] getName] }
}
define_pdn_grid -name slices -macro -cells [lsort -unique $block_masters] -grid_over_boundary \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -pitch 2.7 -spacing [expr {1.35 - 0.544}] \
  -offset 0.675 -starts_with POWER
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# M8 and M9 carry no resistance in the platform, which the grid analysis refuses.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS
