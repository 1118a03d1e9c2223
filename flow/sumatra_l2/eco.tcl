set build $::env(BUILD_DIR)
source flow/sumatra_l2/config.tcl
source flow/sumatra_l2/corners.tcl

read_db $build/route/route.odb
set ::clock_tree_built 1
read_sdc constraints/sumatra_l2.func.sdc
read_sdc constraints/sumatra_l2.layout.sdc
read_sdc constraints/sumatra_l2.port_margin.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_upper_layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

if {[file exists tools/hooks/sumatra_l2_eco.tcl]} { source tools/hooks/sumatra_l2_eco.tcl }

# The functional constraints hold scan_mode at 0, and a constant net has no slew, so the
# stages before this one never saw slew or load on scan_mode's fanout. Sign-off judges slew and
# load with the test controls free (a held net still switches when the mode changes): on the
# layout of c4c00d8 it read 349 ps at SS on the inverted scan_mode (net _16618_, INVx1 driving
# about 80 um), which the flow, with scan_mode held, read as no slew at all. Slew and load are
# therefore counted and repaired here with scan_mode free too; setup and hold keep it held.
proc with_scan_mode_free {script} {
  unset_case_analysis [get_ports scan_mode]
  set code [catch {uplevel 1 $script} result]
  set_case_analysis 0 [get_ports scan_mode]
  return -code $code $result
}

proc extracted_violations {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
  with_scan_mode_free {
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
  }
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  utl::report [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d load violations" $setup $hold $slews $caps]
  # the stage repairs whatever lies inside its margins, not only what misses
  expr {$setup < $::setup_margin || $hold < $::hold_margin || $slews > 0 || $caps > 0}
}

proc report_eco {name} {
  global build
  set file $build/reports/${name}_summary.rpt
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  with_scan_mode_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  }
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $build/reports/${name}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $build/reports/${name}_hold.rpt
}

set port_buffer_cell BUFx4_ASAP7_75t_L
set eco_slew_margin 30
# Sign-off reads the release top's 200 worst setup endpoints up to 10.5 ps below this stage
# (Parasitic correlation of the ECO stage with sign-off, Margins), so setup is repaired to
# 15 ps here, not the top's 10.
set setup_margin 15

# Input ports whose net reaches a cell other than a buffer. The placement stage buffers every
# port, but its timing repair can take a port buffer out again and hang the loads on the port
# (rst_n on the RTL with port reset stages: the APB reset synchronizer's two flops). Clock
# inputs are left out, as the placement stage's port buffering leaves them out. An output
# port driven by other than a buffer stops the stage, since no repair here mends it.
proc bare_input_ports {} {
  set block [ord::get_db_block]
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
  }
  set bare {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    set name [$bterm getName]
    set cells {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} { continue }
      if {![string match BUFx* [$master getName]]} { lappend cells [[$iterm getInst] getName] }
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $cells] && [lsearch -exact $clocks $name] < 0} { lappend bare $name }
    } elseif {[$bterm getIoType] eq "OUTPUT" && [llength $cells]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
          error "eco: output port $name is driven by [[$iterm getInst] getName], not by a buffer"
        }
      }
    }
  }
  return $bare
}

# a buffer right after each bare input port, beside its pin; its net is then kept as it is
proc buffer_bare_ports {ports} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name $ports {
    set box [[$block findBTerm $name] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    set buffer [insert_buffer -buffer_cell $::port_buffer_cell -net $name -location [list $x $y] \
      -buffer_name ${name}_port_buffer -net_name ${name}_buffered]
    set_dont_touch [get_nets $name]
    utl::report "eco: input port $name buffered by [get_full_name $buffer]"
  }
}

# repair of the extracted top, routing again only the nets that it touched
proc repair_routed {bare} {
  global build setup_margin hold_margin filler_cells

  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

  remove_fillers
  global_route -start_incremental
  buffer_bare_ports $bare
  # Sign-off's extraction lumps the coupling of a long straight run at one end of it, and on
  # the release top reads load pin slew up to 1.42 times and wire load up to 1.32 times the
  # flow's (Parasitic correlation of the ECO stage with sign-off, Margins), so the repair
  # keeps 30% of each limit in hand.
  with_scan_mode_free {
    repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_slew_margin
  }
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  # Cells that stand are locked, so that detailed placement moves only new and resized ones.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # only nets whose pins changed or moved get new routes
  global_route -end_incremental

  # A pin left without an access point (DRT-1231) can stop the route on nets that the
  # repair never touched. The route then starts again from the guides, with every signal
  # wire removed.
  if {[catch {detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    utl::report "eco: $message, routing every signal net again from its guides"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
  }
  reroute_violations
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
}

# Nets that the router leaves in a violation, most of them at crowded slice pins, are routed
# again from their guides after their wires are removed, twice at most.
proc reroute_violations {} {
  global build
  set block [ord::get_db_block]
  for {set round 1} {$round <= 2} {incr round} {
    set report [open $build/reports/eco_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]]
    close $report
    set nets {}
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { lappend nets $net }
    }
    if {![llength $nets]} { return }
    utl::report "eco: round $round, routing [llength $nets] nets of the router's violations again"
    foreach net $nets { odb::dbWire_destroy [$net getWire] }
    detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
  }
}

file mkdir $build/eco
set dirty [extracted_violations]
report_eco eco_before
set bare [bare_input_ports]
# ECO_REPAIR=0 passes the routed top on with its figures, for a first sign-off run
if {($dirty && $::env(ECO_REPAIR)) || [llength $bare]} {
  repair_routed $bare
  extracted_violations
  report_eco eco_after
  if {[llength [bare_input_ports]]} { error "eco: input ports still bare: [bare_input_ports]" }
} else {
  utl::report "eco: no repair, database passed on unchanged"
}
write_db $build/eco/eco.odb
