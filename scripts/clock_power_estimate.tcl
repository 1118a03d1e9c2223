# Clock network power of a slice layout at TT, from the activity of a sign-off power run.
#
# Sign-off's power check annotates every pin with the activity of its gate-level run of
# test=stream_nopred, so a new clock tree, whose buffers have new names, cannot be priced by it
# before sign-off runs on the new layout. This estimate takes the activity that such a run gave
# the clock gates' pins (their names come from synthesis and stay) and gives each tree buffer
# the activity of the nearest gate above it, or the clock's where no gate is above it. It sums
# the power of the tree buffers and the clock gates, which is what sign-off counts as the clock
# network, and splits the buffers into those above every gate (free, toggling every cycle) and
# those below one. On the routed slice of 21ca207 with sign-off's TT parasitics it read
# 2.554 mW, as sign-off did (and a first form of it 2.812 mW on that of 06d698e, as sign-off).
#
#   ODB=build/l2_slice/cts/cts.odb SIGNOFF_POWER=build/signoff/l2_slice \
#     laypnr -exit scripts/clock_power_estimate.tcl        (placement parasitics)
#   ... SPEF=FILE ...                                       (parasitics from FILE)
#
# SIGNOFF_POWER is the folder of a slice sign-off run that ran its power check; the run is
# read before the next one empties it. Only the clock gates' activity is taken from it.

set run $::env(SIGNOFF_POWER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [list asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
                  asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib \
                  asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $lib_dir/$file
  }
}
foreach lib [glob $run/power/macro*.lib] { read_liberty $lib }
read_db $::env(ODB)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# {density per second, duty} of the clock and of every clock gate pin
set activity [dict create]
set file [open $run/activity/activity.tcl]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((clk|[^)]*u_icg\.[A-Z]+)\)" \{(\S+) (\S+)\}} $line -> key density duty]} {
    dict set activity [string map {\\ {}} $key] [list $density $duty]
  }
}
close $file
if {![dict exists $activity clk]} { error "no activity for clk in $run/activity/activity.tcl" }
set clock_activity [dict get $activity clk]

proc set_activity {pin value} {
  set_power_activity -pins $pin -density [expr {[lindex $value 0] * 1e-9}] -duty [lindex $value 1]
}

set block [ord::get_db_block]
set gates 0
dict for {key value} $activity {
  if {$key eq "clk"} continue
  regexp {^(.*)\.([A-Z]+)$} $key -> inst pin
  set pins [get_pins -quiet "[string map {[ \\[ ] \\]} $inst]/$pin"]
  if {[llength $pins]} { set_activity $pins $value; incr gates }
}
if {!$gates} { error "no clock gate pin of the run is in this layout" }

# activity of a clock net: that of the gate above it, or the clock's
proc net_activity {net} {
  global activity clock_activity
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {![dict exists $activity $name.GCLK]} { error "no activity for the clock gate $name" }
      return [dict get $activity $name.GCLK]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return $clock_activity }
    return [net_activity [$input getNet]]
  }
  return $clock_activity
}

set sums [dict create free 0.0 gated 0.0 gates 0.0]
set counts [dict create free 0 gated 0 gates 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^clk(buf|load)} $name]} {
    set value [net_activity [[$inst findITerm A] getNet]]
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[get_property $pin direction] ne "internal"} { set_activity $pin $value }
    }
    set kind [expr {[lindex $value 0] >= 0.999 * [lindex $clock_activity 0] ? "free" : "gated"}]
  } elseif {[string match ICG* $master]} {
    set kind gates
  } else {
    continue
  }
  dict set sums $kind [expr {[dict get $sums $kind] + [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]}]
  dict incr counts $kind
}
set total 0.0
foreach {kind label} {free "buffers above every gate" gated "buffers below a gate" gates "clock gates"} {
  puts [format "%-26s %5d %8.3f mW" $label [dict get $counts $kind] [expr {[dict get $sums $kind] * 1e3}]]
  set total [expr {$total + [dict get $sums $kind]}]
}
puts [format "clock network              %8.3f mW" [expr {$total * 1e3}]]
