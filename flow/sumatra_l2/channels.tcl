# Tracks of each channel that the grid leaves clear along the whole channel, against the
# buses that cross it. A track counts as blocked where a supply shape on its layer comes within
# the layer's spacing of it, so the figures hold for straight runs without jogs.

proc channel_tracks {block layer low high along_low along_high horizontal} {
  set grid [$block findTrackGrid $layer]
  set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set tracks {}
  foreach position $positions {
    if {$position >= $low && $position <= $high} { lappend tracks $position }
  }
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set blocked [dict create]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        set boxes [expr {[$wire isVia] ? [$wire getViaBoxes] : [list $wire]}]
        foreach box $boxes {
          if {[$box getTechLayer] ne $layer} continue
          if {$horizontal} {
            set box_low [$box yMin]; set box_high [$box yMax]
            set box_start [$box xMin]; set box_end [$box xMax]
          } else {
            set box_low [$box xMin]; set box_high [$box xMax]
            set box_start [$box yMin]; set box_end [$box yMax]
          }
          if {$box_end < $along_low || $box_start > $along_high} continue
          if {$box_high + $reach < $low || $box_low - $reach > $high} continue
          foreach track $tracks {
            if {$track > $box_low - $reach && $track < $box_high + $reach} { dict set blocked $track 1 }
          }
        }
      }
    }
  }
  return [list [llength $tracks] [dict size $blocked]]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
}
set xs {}
set ys {}
foreach box $boxes {
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]

# request bits for an east slice and response bits from a west slice, valid and ready included
set request_wires 180
set response_wires 139

set report [open $build/reports/channels.rpt w]
puts $report [format "%-8s %-6s %8s %6s %7s %7s" channel layer width tracks blocked clear]
set rows [expr {[llength $ys] / 2}]
for {set row 0} {$row < $rows} {incr row} {
  set low [lindex $ys [expr {2 * $row + 1}]]
  set high [expr {$row + 1 < $rows ? [lindex $ys [expr {2 * $row + 2}]] : [$die yMax]}]
  set name [expr {$row + 1 < $rows ? "row$row" : "north"}]
  set clear 0
  foreach layer_name {M2 M4 M6} {
    set layer [$tech findLayer $layer_name]
    lassign [channel_tracks $block $layer $low $high [lindex $xs 0] [lindex $xs end] 1] tracks blocked
    puts $report [format "%-8s %-6s %8.3f %6d %7d %7d" $name $layer_name \
      [expr {($high - $low) / double($dbu)}] $tracks $blocked [expr {$tracks - $blocked}]]
    if {$layer_name ne "M2"} { incr clear [expr {$tracks - $blocked}] }
  }
  puts $report [format "%-8s clear M4 and M6 tracks %d, west crossing %d (%.0f%%), east crossing %d (%.0f%%)" \
    $name $clear $request_wires [expr {100.0 * $request_wires / $clear}] \
    $response_wires [expr {100.0 * $response_wires / $clear}]]
}
set low [lindex $xs 1]
set high [lindex $xs 2]
foreach layer_name {M3 M5 M7} {
  set layer [$tech findLayer $layer_name]
  lassign [channel_tracks $block $layer $low $high [lindex $ys 0] [lindex $ys end] 0] tracks blocked
  puts $report [format "%-8s %-6s %8.3f %6d %7d %7d" centre $layer_name \
    [expr {($high - $low) / double($dbu)}] $tracks $blocked [expr {$tracks - $blocked}]]
}
close $report
puts [exec cat $build/reports/channels.rpt]
