# Inputs come from the environment: CLOCK_DEF (or CLOCK_NETLIST and CLOCK_TOP), CLOCK_SDC,
# CLOCK_SPEF, and CLOCK_LEF, CLOCK_LIB_SLOW and CLOCK_LIB_FAST for the blocks below.

set platform /opt/orfs/flow/platforms/asap7
set nldm $platform/lib/NLDM

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set def_file [env_or CLOCK_DEF ""]
set netlist_file [env_or CLOCK_NETLIST ""]
set sdc_file [env_or CLOCK_SDC ""]
set spef_file [env_or CLOCK_SPEF ""]
set layout [expr {$def_file ne "" ? $def_file : $netlist_file}]
foreach file [list $layout $sdc_file] {
  if {$file eq "" || ![file exists $file]} { fail "missing input '$file'" }
}
if {$spef_file ne "" && ![file exists $spef_file]} { fail "missing parasitics $spef_file" }

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
foreach lef [env_or CLOCK_LEF ""] { read_lef $lef }

# slow corner for setup, fast corner for hold
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
  }
  read_liberty -corner $corner $nldm/fakeram_256x128.lib
  read_liberty -corner $corner $nldm/fakeram7_64x256.lib
}
foreach lib [env_or CLOCK_LIB_SLOW ""] { read_liberty -corner slow $lib }
foreach lib [env_or CLOCK_LIB_FAST ""] { read_liberty -corner fast $lib }

if {$def_file ne ""} {
  read_def $def_file
} else {
  read_verilog $netlist_file
  link_design [env_or CLOCK_TOP ""]
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Without SPEF the wires are estimated from placement, so the figures then only rank the tree.
if {$spef_file ne ""} {
  read_spef $spef_file
  set wires "extracted parasitics $spef_file"
} elseif {$def_file eq ""} {
  set wires "no wires (netlist without placement)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "wires estimated from placement (no parasitics)"
}
puts "design [[ord::get_db_block] getName], $wires"

set clocks [all_clocks]
if {[llength $clocks] == 0} { fail "no clock in $sdc_file" }
foreach clock $clocks {
  if {[llength [all_registers -clock [get_name $clock] -clock_pins]] == 0} {
    fail "clock [get_name $clock] reaches no register"
  }
}

# The reports are read back to build the summary. report_clock_skew takes every clock at
# once, because its -clocks option fails in this release of the timing tool.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} { fail "$command: $message" }
  puts -nonewline $text
  return $text
}

set summary {}
foreach corner {slow fast} {
  foreach mode {setup hold} {
    set text [captured "report_clock_skew -$mode -scenes $corner -digits 1"]
    foreach {all clock} [regexp -all -inline {Clock (\S+)} $text] {
      if {![regexp "Clock $clock\n(?:.*?\n)*?\\s*(-?\[0-9.\]+) $mode skew" $text all skew]} {
        fail "no $mode skew of $clock at $corner"
      }
      dict set summary $clock $corner $mode $skew
    }
  }
  foreach clock $clocks {
    set name [get_name $clock]
    set text [captured "report_clock_latency -clocks $name -scenes $corner -digits 1"]
    if {![regexp {\n\s*([0-9.]+)\s+([0-9.]+) latency} $text all low high]} {
      fail "no insertion delay of $name at $corner"
    }
    dict set summary $name $corner latency "$low $high"
  }
}

puts ""
puts [format "%-8s %-6s %8s %14s %12s %11s" clock corner sinks "insertion ps" "setup skew" "hold skew"]
foreach clock $clocks {
  set name [get_name $clock]
  set sinks [llength [all_registers -clock $name -clock_pins]]
  foreach corner {slow fast} {
    if {![dict exists $summary $name $corner setup] || ![dict exists $summary $name $corner hold]} {
      fail "no skew reported for $name at $corner"
    }
    lassign [dict get $summary $name $corner latency] low high
    puts [format "%-8s %-6s %8d %14s %12s %11s" $name $corner $sinks "$low-$high" \
      [dict get $summary $name $corner setup] [dict get $summary $name $corner hold]]
  }
}
puts "no limit on insertion delay or skew is set by $sdc_file: figures for the record"
puts "PASS: clock tree reported"
