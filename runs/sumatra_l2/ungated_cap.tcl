# clock capacitance that toggles while every gate is off, on a tree database at SS
source flow/sumatra_l2/config.tcl
set timing_corners {slow SS}
source flow/sumatra_l2/corners.tcl
read_db $::env(PROBE_DB)
read_sdc constraints/sumatra_l2.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set corner [sta::cmd_scene]

# from the clk port through buffers and inverters, stopping at gates and sinks
set queue [list [$block findNet clk]]
set seen [dict create]
set total 0.0
set nets 0
set gate_pins 0
set buffers 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set total [expr {$total + [sta::Net_capacitance [sta::find_net [$net getName]] $corner max]}]
  incr nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      incr buffers
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    } elseif {[string match ICG* [$master getName]]} {
      incr gate_pins
    }
  }
}

puts "UNGATED nets $nets buffers $buffers gate_clock_pins $gate_pins cap [format %.1f [expr {$total * 1e15}]] fF"
