# usage: gatesyn tools/synth.tcl TOP OUTDIR SDC [FILE.lib ...] FILE.sv ...
# A Liberty file among the words is a hardened block: its module stays a black box.
# A module named in SYNTH_BLACKBOX without Liberty stays a black box with guessed times.

lassign $argv top out_dir sdc
set sources {}
set block_libs {}
foreach word [lrange $argv 3 end] {
  if {[string match *.lib $word]} { lappend block_libs $word } else { lappend sources $word }
}
file mkdir $out_dir
set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]

# slow corner libraries, every threshold
# The RVT sequential library goes first, since the first file sets ps and fF.
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set vts {RVT LVT SLVT}
foreach vt $vts {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO_ OA_ SIMPLE_} {
    read_liberty $lib_dir/asap7sc7p5t_${group}${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}

# hardened blocks, then the memories last
foreach lib $block_libs { read_liberty $lib }
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_lef /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef

# barred cells
# DFFHQx4 and the falling-edge flops have no scan twin, scan flops come only from the
# scan step, and the small xp sizes crowd the lower layers.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# registers stay as written, so that the register-level checks pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set blackboxes [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : {}}]
foreach lib $block_libs {
  set module [file rootname [file tail $lib]]
  regsub {_(slow|ss|SS|typ|fast).*$} $module {} module
  set sources [lsearch -all -inline -not -glob $sources */$module.sv]
}
if {[llength $blackboxes]} {
  foreach module $blackboxes { read_rtl -blackbox $module }
  read_rtl -top $top -unit_per_file {*}$sources
} else {
  read_slang -top $top {*}$sources
}
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium
report_results
write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/timing.rpt

# cell count by kind, from the written netlist
set counts [dict create]
set flavors [dict create]
set total 0
set netlist [open $out_dir/synth.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?[A-Za-z_][^\s(]*\s*\(} $line -> cell]} continue
  if {$cell eq "module"} continue
  if {[regexp {^(fakeram|l2_slice$)} $cell]} {
    set kind macro
  } elseif {[regexp {^ICG} $cell]} {
    set kind clock_gate
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $cell]} {
    set kind flop
  } elseif {[regexp {_ASAP7_75t_} $cell]} {
    set kind logic
  } else {
    continue
  }
  dict incr counts $kind
  if {$kind ne "macro"} {
    incr total
    regexp {_ASAP7_75t_([A-Z]+)$} $cell -> flavor
    dict incr flavors $flavor
  }
}
close $netlist
set summary [open $out_dir/cell_count.rpt w]
puts $summary "design $top"
foreach kind {flop clock_gate logic macro} {
  puts $summary [format "%-12s %7d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
puts $summary [format "%-12s %7d" cells $total]
dict for {flavor count} $flavors {
  puts $summary [format "%-12s %7d  %5.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
}
close $summary
puts [read [open $out_dir/cell_count.rpt]]
