# cut keep-outs round the edge pins
# The top's router may drop its via anywhere on a pin, and the abstract carries no cuts. Each
# pin therefore blocks the cut layers above and below its own layer over the pin and 48 nm round
# it, so that the slice's vias keep the cut spacing from a top via on the pin. The slice reaches
# the pin along the pin's own layer and drops its via further in.
set pin_via_clearance 48

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

set keepouts 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x0 > $die_x0 && $y0 > $die_y0 && $x1 < $die_x1 && $y1 < $die_y1} { continue }

      # the pin and its clearance, held inside the die
      set x0 [expr {max($die_x0, $x0 - $pin_via_clearance)}]
      set y0 [expr {max($die_y0, $y0 - $pin_via_clearance)}]
      set x1 [expr {min($die_x1, $x1 + $pin_via_clearance)}]
      set y1 [expr {min($die_y1, $y1 + $pin_via_clearance)}]
      foreach cut [list [$layer getLowerLayer] [$layer getUpperLayer]] {
        if {$cut eq "NULL" || [$cut getType] ne "CUT"} { continue }
        odb::dbObstruction_create $block $cut $x0 $y0 $x1 $y1
        incr keepouts
      }
    }
  }
}
utl::report "route: $keepouts cut keep-outs round the edge pins"
