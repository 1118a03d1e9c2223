# scan flops replace the plain ones in place, and the top's chains are stitched by location

proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> size flavor]} {
    return SDFH${size}_ASAP7_75t_$flavor
  }
  return ""
}

# The reset synchronizers and the two port reset stages use the asynchronous-clear flop, which
# has no scan twin, so they stay out.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  utl::report "scan: $swapped flops swapped to scan flops"
}

# the clock port behind a register, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc net_of_port {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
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

# Order a set of flops in four columns, climbing and descending in turn, so that a chain
# starts and ends near the south edge, and keep a synchronizer's first stage off the end.
proc chain_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set size [llength $flops]
  set columns 4
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $flops [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
    set part [lsort -integer -index 2 $part]
    if {$column % 2} { set part [lreverse $part] }
    lappend order {*}[lmap flop $part { lindex $flop 0 }]
  }
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match *stage1* [[lindex $order $end] getName]]} { incr end -1 }
  if {$end < [llength $order] - 1} {
    set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]
  }
  return $order
}

# Chains 0 to 7 leave the last slice and take the clk flops, in strips from the west.
# Chain 8 takes the pclk flops from its own scan input.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set core {}
  set apb {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch [clock_port $inst] {
      clk { lappend core $flop }
      pclk { lappend apb $flop }
      default { error "scan: no clock port found behind [$inst getName]" }
    }
  }

  set core [lsort -integer -index 1 $core]
  set count [llength $core]
  set lengths {}
  for {set chain 0} {$chain <= 8} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$chain < 8} {
      set previous [$port getNet]
      set strip [lrange $core [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]]
      set tied NULL
    } else {
      set previous [net_of_port $block "scan_in\[8\]"]
      set strip $apb
      set tied [$port getNet]
    }
    set order [chain_order $strip]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [net_of $block [$inst findITerm QN] "[$inst getName]_QN"]
    }
    # The port's first net now feeds the chain head. It gives up the port's name, which a
    # flat read of the netlist would otherwise join to the port's new driver.
    if {$chain < 8} { [$port getNet] rename "scan_head_$chain" }
    $port disconnect
    $port connect $previous
    remove_dead_drivers $tied
    lappend lengths [llength $order]
  }
  utl::report "scan: 9 chains of [join $lengths {, }] flops"
}
