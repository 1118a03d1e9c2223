# clock gate copies for widely spread register entries
# Placement draws some router entries' registers several hundred um apart, and the tree then
# clocks their single gate early and balances every other register to the far bits. A gate
# whose registers span more than $gate_copy_span um (half perimeter) gets a copy, with the
# same clock and enables, beside each part of them, split at the median of the longer side
# down to $gate_copy_part um. Other gates stay single and high in the tree, where they stop
# the most buffers while idle. Each gate takes $clock_gate_master, since a gate at the foot
# of the tree adds its own delay to the latest branch.

proc sink_span {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# points: {iterm x y}; returns parts, each a list of points
proc split_sinks {points limit} {
  lassign [sink_span $points] width height
  if {$width + $height <= $limit || [llength $points] < 2} { return [list $points] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]
}

proc copy_wide_gates {span_um part_um master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($span_um * $dbu)}]
  set part_limit [expr {round($part_um * $dbu)}]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lappend gates $inst
  }
  set copied 0
  set copies 0
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} { error "gate copies: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
      lappend points [list $iterm $x $y]
    }
    if {[llength $points] < 2} continue
    lassign [sink_span $points] width height
    if {$width + $height <= $span} continue
    set parts [split_sinks $points $part_limit]
    incr copied
    set index 0
    foreach part $parts {
      set sum_x 0
      set sum_y 0
      foreach point $part {
        incr sum_x [lindex $point 1]
        incr sum_y [lindex $point 2]
      }
      set x [expr {$sum_x / [llength $part]}]
      set y [expr {$sum_y / [llength $part]}]
      if {$index == 0} {
        # the gate itself serves the first part
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
      } else {
        set name "[$gate getName]_copy$index"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach iterm [$gate getITerms] {
          if {[$iterm isOutputSignal]} continue
          set input_net [$iterm getNet]
          if {$input_net eq "NULL"} continue
          [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
        }
        set copy_net [odb::dbNet_create $block "${name}_gclk"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach point $part {
          set iterm [lindex $point 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
      }
      incr index
    }
    utl::report "gate copies: [$gate getName] [llength $points] registers over\
      [format %.0f [expr {($width + $height) / double($dbu)}]] um in [llength $parts] parts"
  }
  utl::report "gate copies: $copied of [llength $gates] gates copied, $copies copies"

  # gate size
  set master [[ord::get_db] findMaster $master_name]
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match ICGx1_* [[$inst getMaster] getName]]} continue
    $inst swapMaster $master
    incr resized
  }
  utl::report "gate copies: $resized gates take $master_name"
}

copy_wide_gates $gate_copy_span $gate_copy_part $clock_gate_master
global_connect
