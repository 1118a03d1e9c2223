# scan flops replace the plain ones in place, and chains are stitched by location

proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> size flavor]} {
    return SDFH${size}_ASAP7_75t_$flavor
  }
  return ""
}

# The reset synchronizers use the asynchronous-clear flop, which has no scan twin, so they stay out.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set location [$inst getLocation]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    $scan setLocation {*}$location
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  utl::report "scan: $swapped flops swapped to scan flops"
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Strip k of the core, counted from the west, holds chain k. Inside a strip the chain climbs
# and descends four columns in turn, so that it starts and ends near the south edge.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set columns 4
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set order {}
    set size [llength $strip]
    for {set column 0} {$column < $columns} {incr column} {
      set part [lrange $strip [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
      set part [lsort -integer -index 2 $part]
      if {$column % 2} { set part [lreverse $part] }
      lappend order {*}[lmap flop $part { lindex $flop 0 }]
    }

    # a chain must not end on the first stage of a synchronizer
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match *stage1* [[lindex $order $end] getName]]} { incr end -1 }
    if {$end < [llength $order] - 1} {
      set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [net_of $block [$inst findITerm QN] "[$inst getName]_QN"]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    remove_dead_drivers $tied
    lappend lengths [llength $order]
  }
  utl::report "scan: $chains chains of [join $lengths {, }] flops"
}

# the constant that held a scan output low in the source is left without loads
proc remove_dead_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads} return
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead_drivers $input }
  }
  odb::dbNet_destroy $net
}
