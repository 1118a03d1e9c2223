# mean late clock arrival at the top's registers, on a tree database at SS
source flow/sumatra_l2/config.tcl
set timing_corners {slow SS}
source flow/sumatra_l2/corners.tcl
read_db $::env(PROBE_DB)
read_sdc constraints/sumatra_l2.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers of clk
set sum 0.0
set count 0
set latest 0
set latest_pin ""
set histogram [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set cell [[[$pin instance] liberty_cell] name]
  if {![string match DFF* $cell] && ![string match SDF* $cell] && ![string match ASYNC* $cell]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} continue
  if {[lsearch [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} continue
  set sum [expr {$sum + $arrival}]
  incr count
  dict incr histogram [expr {int($arrival / 50) * 50}]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}

puts "MEAN [format %.1f [expr {$sum / $count}]] over $count registers; latest [format %.1f $latest] at $latest_pin"
foreach bin [lsort -integer [dict keys $histogram]] { puts "HIST $bin [dict get $histogram $bin]" }
