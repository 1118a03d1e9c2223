# clock trunk
# The trunk is built before the tree: a riser from the clock pin up the centre channel to the
# middle of the four slice rows, a balanced binary tree down to one node in the channel below
# each row, and from each node the two slice gates of that row, each below its slice's clock
# pin. Every slice gate thus sits behind the same five buffers and equal wire. The tree builder
# keeps the trunk and balances the top's own registers against it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc trunk_buffer {name input x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_trunk_buffer]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set box [$buffer getBBox]
  foreach slice $::trunk_slices {
    set edge [$slice getBBox]
    if {[$box xMax] > [$edge xMin] && [$box xMin] < [$edge xMax] && [$box yMax] > [$edge yMin] && [$box yMin] < [$edge yMax]} {
      error "trunk: $name falls inside [$slice getName]"
    }
  }
  return $output
}

set trunk_slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend trunk_slices $inst }
}

set clock_net [$block findNet clk]
set pin_box [[lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# slice gates below the slices' clock pins
set gate_master [[ord::get_db] findMaster $clock_slice_gate]
set rows [dict create]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set column_west 0
set column_east [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {(\d+)$} [$inst getName] -> number
  set gate [$block findInst "u_clock_ctrl.g_slice\\\[$number\\\].u_slice_gate.u_icg"]
  if {$gate eq "NULL"} { error "trunk: no clock gate for [$inst getName]" }
  set box [$inst getBBox]
  set slice_pin [[$inst findITerm clk] getBBox]
  $gate swapMaster $gate_master
  $gate setLocation [expr {([$slice_pin xMin] + [$slice_pin xMax] - [$gate_master getWidth]) / 2}] \
    [expr {[$box yMin] - 2 * [$gate_master getHeight]}]
  dict lappend rows [$box yMin] $gate
  if {[$box xMax] < $middle} {
    set column_west [expr {max($column_west, [$box xMax])}]
  } else {
    set column_east [expr {min($column_east, [$box xMin])}]
  }
}
set row_bottoms [lsort -integer [dict keys $rows]]
if {[llength $row_bottoms] != 4} { error "trunk: [llength $row_bottoms] slice rows, 4 expected" }
set column_x [expr {($column_west + $column_east) / 2}]

# row nodes midway between the two gates of a row
set row_nodes {}
foreach bottom $row_bottoms {
  set gates [dict get $rows $bottom]
  set sum_x 0
  foreach gate $gates {
    set gate_box [$gate getBBox]
    incr sum_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
    set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
  }
  lappend row_nodes [list [expr {$sum_x / [llength $gates]}] $gate_y $gates]
}
set south_y [expr {([lindex $row_nodes 0 1] + [lindex $row_nodes 1 1]) / 2}]
set north_y [expr {([lindex $row_nodes 2 1] + [lindex $row_nodes 3 1]) / 2}]
set centre_y [expr {($south_y + $north_y) / 2}]

# riser and binary tree
set root [trunk_buffer clk_trunk_root $clock_net $pin_x [expr {$pin_y + 3 * $dbu}]]
set riser [trunk_buffer clk_trunk_riser $root $column_x [expr {($pin_y + $centre_y) / 2}]]
set centre [trunk_buffer clk_trunk_centre $riser $column_x $centre_y]
set south [trunk_buffer clk_trunk_south $centre $column_x $south_y]
set north [trunk_buffer clk_trunk_north $centre $column_x $north_y]
set trunk_nets [list $root $riser $centre $south $north]
set trunk_centre $centre
foreach node $row_nodes parent [list $south $south $north $north] index {0 1 2 3} {
  lassign $node x y gates
  set row_net [trunk_buffer clk_trunk_row$index $parent $x $y]
  lappend trunk_nets $row_net
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $row_net
  }
}

# the top's own registers and gates hang on a tap beside the centre node
set top_tap [trunk_buffer clk_trunk_tap $centre $column_x [expr {$centre_y + 2 * $dbu}]]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal] || [string match clk_trunk_* [[$iterm getInst] getName]]} continue
  $iterm disconnect
  $iterm connect $top_tap
}

# Trunk wires run up to 230 um, so they get twice the width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}
utl::report "trunk: column at [expr {$column_x / double($dbu)}] um, nodes at [expr {$south_y / double($dbu)}],\
  [expr {$centre_y / double($dbu)}] and [expr {$north_y / double($dbu)}] um"
