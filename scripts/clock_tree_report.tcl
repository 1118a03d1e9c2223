proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc require_file {name file} {
  if {$file eq ""} { fail "no $name given" }
  if {![file readable $file]} { fail "missing $name $file" }
}

# inputs
set corner [env_or CLOCK_CORNER ""]
if {$corner ni {SS TT FF}} { fail "corner '$corner' is none of SS, TT and FF" }
set def_file [env_or CLOCK_DEF ""]
set spef_file [env_or CLOCK_SPEF ""]
set sdc_files [env_or CLOCK_SDC ""]
set block_lefs [env_or CLOCK_LEF ""]
set block_libs [env_or CLOCK_LIB ""]
require_file layout $def_file
require_file parasitics $spef_file
if {![llength $sdc_files]} { fail "no constraints given" }
foreach file $sdc_files { require_file constraints $file }
foreach file $block_lefs { require_file "block abstract" $file }
foreach file $block_libs { require_file "block timing view" $file }

# limits in ps, empty for none
set limited_clock [env_or CLOCK_LIMITED clk]
set mean_limit [env_or CLOCK_MEAN_LIMIT ""]
set longest_limit [env_or CLOCK_LONGEST_LIMIT ""]
foreach limit [list $mean_limit $longest_limit] {
  if {$limit ne "" && ![string is double -strict $limit]} { fail "limit '$limit' is not a number" }
}
set default_slew_limit 60.0
set deepest_count [env_or CLOCK_DEEPEST 10]
if {![string is integer -strict $deepest_count]} { fail "CLOCK_DEEPEST '$deepest_count' is not a count" }

# technology, cells and macros
set platform /opt/orfs/flow/platforms/asap7
set nldm $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
foreach lef $block_lefs { read_lef $lef }

# Only one corner is loaded, because with several the timer mixes them in clock arrivals.
# The memories have a typical view only, which serves every corner.
# The kit's clock gates pass no rising edge in the timer where ENA or SE is held at 1, as in
# shift mode. CLOCK_SEQ_DIR can name copies of the sequential Liberty without that condition.
set sequential_dir [env_or CLOCK_SEQ_DIR $nldm]
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries $sequential_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
    $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
}
lappend libraries $nldm/fakeram_256x128.lib $nldm/fakeram7_64x256.lib {*}$block_libs
foreach library $libraries {
  require_file Liberty $library
  read_liberty $library
}

read_def $def_file
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]
read_spef $spef_file
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} { fail "the timer's time unit is not 1 ps" }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clocks [all_clocks]
if {![llength $clocks]} { fail "no clock in $sdc_files" }
if {($mean_limit ne "" || $longest_limit ne "") && $limited_clock ni [lmap clock $clocks { get_name $clock }]} {
  fail "a limit is set for clock $limited_clock, which the constraints do not create"
}
sta::find_timing_cmd 1

proc pin_name {pin} { get_full_name $pin }

proc master_of {pin} { [[$pin instance] liberty_cell] name }

# late arrival of one edge at a pin, from the clock's rising edge at its source
proc arrival {pin sense} {
  set value [get_property $pin arrival_max_$sense]
  if {![string is double -strict $value] || abs($value) > 1e9} { return "" }
  expr {$value - $::edge_time}
}

# midway between the early and the late arrival, as sign-off's port budgets take a register
proc middle_arrival {pin sense} {
  set late [get_property $pin arrival_max_$sense]
  set early [get_property $pin arrival_min_$sense]
  foreach value [list $late $early] {
    if {![string is double -strict $value] || abs($value) > 1e9} { return "" }
  }
  expr {($late + $early) / 2 - $::edge_time}
}

proc worst_slew {pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} { return "" }
  expr {max($rise, $fall)}
}

# routed length of a net by layer, in um, from the layout's wires; "unrouted" where it has none
proc routed_length {net} {
  global dbu
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire eq "NULL"} { return unrouted }
  set lengths {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isSegment]} continue
      dict incr lengths [[$shape cget -layer] getName] [$box getLength]
    }
  }
  foreach object [list $paths $path $shape] { $object -delete }
  dict map {layer length} $lengths { expr {double($length) / $dbu} }
}

proc net_total {lengths} {
  set total 0.0
  foreach length [dict values $lengths] { set total [expr {$total + $length}] }
  return $total
}

proc load_pins {net} {
  set loads {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load]} { lappend loads $pin }
  }
  $pins finish
  return $loads
}

proc clock_outputs {instance} {
  set outputs {}
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $pin] && [$pin net] ne "NULL"} { lappend outputs $pin }
  }
  return $outputs
}

proc ps {value} { format %.1f $value }

proc stats {entries} {
  set sorted [lsort -real -index 1 $entries]
  set sum 0.0
  foreach entry $sorted { set sum [expr {$sum + [lindex $entry 1]}] }
  list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]
}

proc table_row {widths values} {
  set line ""
  foreach width $widths value $values {
    append line [format "%${width}s" $value]
    if {$width < 0 && [string length $value] >= -$width} { append line " " }
  }
  string trimright $line
}

# The slew limit is read back from the timer's own copy of the constraints.
set sdc_copy [file tempfile sdc_copy_name]
close $sdc_copy
write_sdc $sdc_copy_name
set written [open $sdc_copy_name]
set constraint_lines [split [read $written] \n]
close $written
file delete $sdc_copy_name
set slew_limits {}
foreach line $constraint_lines {
  if {![string match "set_max_transition *" $line] || [string first -clock_path $line] < 0} continue
  if {![regexp {\s([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> value names]} {
    fail "unparsed transition limit: $line"
  }
  foreach name $names {
    if {![dict exists $slew_limits $name] || $value < [dict get $slew_limits $name]} {
      dict set slew_limits $name $value
    }
  }
}

puts ""
puts "clock report of [$block getName] at $corner"
puts "layout $def_file"
puts "parasitics $spef_file"
puts "constraints $sdc_files"
puts "[llength $libraries] Liberty files of corner $corner (memories typical)[expr {[llength $block_libs] ? ", blocks $block_libs" : ""}]"
puts "Arrivals are the timer's late (max) arrival of the clock's rising edge at its source port,"
puts "propagated through the extracted tree with the constraints' derates, in ps."

set failures {}
set summaries {}
set owner {}
set clock_ports {}
foreach clock $clocks {
  foreach source [$clock sources] { lappend clock_ports [get_full_name $source] }
}

foreach clock $clocks {
  set name [get_name $clock]
  set ::edge_time [expr {[lindex [$clock waveform] 0] / 1e-12}]
  set register_pins {}
  foreach pin [all_registers -clock $name -clock_pins] { dict set register_pins [pin_name $pin] 1 }
  if {![dict size $register_pins]} { fail "clock $name reaches no register" }

  # walk the tree from the clock's source
  set sources [$clock sources]
  if {[llength $sources] != 1 || ![[lindex $sources 0] is_top_level_port]} {
    fail "clock $name has no single port as its source"
  }
  set source [lindex $sources 0]
  set source_net [[$source term] net]
  if {$source_net eq "NULL"} { fail "clock port $name drives no net" }

  set pins [dict create [pin_name $source] [dict create object $source kind port level 0 sense rise parent ""]]
  set cells {}
  set nets {}
  set other_loads {}
  set queue [list [list $source_net $source 0 rise]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net driver level sense
    set net_name [get_full_name $net]
    if {[dict exists $nets $net_name]} continue
    set loads [load_pins $net]
    dict set nets $net_name [dict create object $net driver [pin_name $driver] fanout [llength $loads]]
    foreach pin $loads {
      set pin_name [pin_name $pin]
      if {[dict exists $owner $pin_name] && [dict get $owner $pin_name] ne $name} {
        fail "pin $pin_name is in the trees of both [dict get $owner $pin_name] and $name"
      }
      dict set owner $pin_name $name
      set instance [$pin instance]
      set cell [$instance liberty_cell]
      set entry [dict create object $pin level $level sense $sense parent [pin_name $driver] net $net_name]
      if {[dict exists $register_pins $pin_name]} {
        dict set entry kind [expr {[[[sta::sta_to_db_inst $instance] getMaster] isBlock] ? "macro" : "register"}]
      } elseif {$cell eq "NULL"} {
        dict set entry kind other
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set entry kind [expr {[get_property $cell is_buffer] ? "buffer" : "inverter"}]
      } elseif {[llength [clock_outputs $instance]]} {
        if {![get_property $instance is_clock_gate]} {
          fail "clock $name passes [get_full_name $instance] ([$cell name]), a cell whose edge sense the report does not follow"
        }
        dict set entry kind gate
      } else {
        dict set entry kind other
      }
      set kind [dict get $entry kind]
      dict set pins $pin_name $entry
      if {$kind in {buffer inverter gate}} {
        set next_sense [expr {$kind eq "inverter" ? ($sense eq "rise" ? "fall" : "rise") : $sense}]
        dict set cells [get_full_name $instance] [dict create kind $kind master [$cell name] level $level input $pin_name]
        foreach output [clock_outputs $instance] {
          set output_name [pin_name $output]
          dict set pins $output_name [dict create object $output kind output level [expr {$level + 1}] \
            sense $next_sense parent $pin_name]
          lappend queue [list [$output net] $output [expr {$level + 1}] $next_sense]
        }
      } elseif {$kind eq "other"} {
        lappend other_loads $pin_name
      }
    }
  }

  # arrivals at the sinks
  set sinks {register {} gate {} macro {}}
  set middles {}
  set missing {}
  set depth 0
  dict for {pin_name entry} $pins {
    set kind [dict get $entry kind]
    if {$kind ni {register gate macro}} continue
    set time [arrival [dict get $entry object] [dict get $entry sense]]
    if {$time eq ""} {
      lappend missing $pin_name
      continue
    }
    dict set pins $pin_name arrival $time
    dict lappend sinks $kind [list $pin_name $time]
    if {$kind eq "register"} {
      set middle [middle_arrival [dict get $entry object] [dict get $entry sense]]
      if {$middle eq ""} {
        lappend missing $pin_name
        continue
      }
      lappend middles $middle
    }
    if {$kind ne "gate"} { set depth [expr {max($depth, [dict get $entry level])}] }
  }
  if {[llength $missing]} {
    fail "clock $name: [llength $missing] sinks have no arrival of the rising edge, first [lindex $missing 0]"
  }
  set unreached [expr {[dict size $register_pins] - [llength [dict get $sinks register]] - [llength [dict get $sinks macro]]}]
  if {$unreached} { fail "clock $name: $unreached of its [dict size $register_pins] register clock pins lie off the walked tree" }

  puts ""
  puts "== clock $name, port [pin_name $source], [dict size $nets] nets, [dict size $cells] clock cells"
  puts ""
  puts "insertion delay from the port"
  puts [table_row {-13 7 10 10 10} {kind pins shortest mean longest}]
  set all_sinks {}
  set names {}
  foreach {kind label} {register registers gate "clock gates" macro macros} {
    set entries [dict get $sinks $kind]
    lappend all_sinks {*}$entries
    if {![llength $entries]} {
      puts [table_row {-13 7 10 10 10} [list $label 0 - - -]]
      continue
    }
    lassign [stats $entries] low mean high
    puts [table_row {-13 7 10 10 10} [list $label [llength $entries] [ps [lindex $low 1]] [ps $mean] [ps [lindex $high 1]]]]
    lappend names "$label shortest [lindex $low 0]" "$label longest [lindex $high 0]"
  }
  lassign [stats $all_sinks] low mean high
  puts [table_row {-13 7 10 10 10} [list "every sink" [llength $all_sinks] [ps [lindex $low 1]] [ps $mean] [ps [lindex $high 1]]]]
  foreach line $names { puts "  $line" }

  # targets
  if {![llength [dict get $sinks register]]} { fail "clock $name reaches macros alone" }
  lassign [stats [dict get $sinks register]] register_low register_mean register_high
  set longest [lindex $high 1]
  puts ""
  puts "mean late arrival at the registers [ps $register_mean] ps"
  set middle_mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set line "mean arrival at the registers, midway between early and late as sign-off takes it, [ps $middle_mean] ps"
  if {$name eq $limited_clock && $mean_limit ne ""} {
    append line ", limit $mean_limit ps"
    if {$middle_mean > $mean_limit} {
      lappend failures "$name: mean arrival at the registers [ps $middle_mean] ps over the limit of $mean_limit ps"
    }
  }
  puts $line
  set line "longest path to any sink [ps $longest] ps ([lindex $high 0])"
  if {$name eq $limited_clock && $longest_limit ne ""} {
    append line ", limit $longest_limit ps"
    if {$longest > $longest_limit} {
      lappend failures "$name: longest clock path [ps $longest] ps over the limit of $longest_limit ps ([lindex $high 0])"
    }
  }
  puts $line

  # tree by level
  set levels {}
  dict for {cell entry} $cells {
    dict update levels [dict get $entry level] counts { dict incr counts [dict get $entry kind] }
  }
  dict for {pin_name entry} $pins {
    if {[dict get $entry kind] in {register macro}} {
      dict update levels [dict get $entry level] counts { dict incr counts [dict get $entry kind] }
    }
  }
  puts ""
  puts "tree depth $depth (clock cells between the port and the deepest register or macro pin)"
  puts [table_row {5 9 10 7 11 8} {level buffers inverters gates registers macros}]
  foreach level [lsort -integer [dict keys $levels]] {
    set counts [dict get $levels $level]
    set row [list $level]
    foreach kind {buffer inverter gate register macro} {
      lappend row [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    }
    puts [table_row {5 9 10 7 11 8} $row]
  }
  if {[llength $other_loads]} {
    puts "[llength $other_loads] pins on the tree are neither clock cells nor sinks, first [lindex $other_loads 0]"
  }

  # cells by master
  set masters {}
  dict for {cell entry} $cells { dict incr masters [dict get $entry master] }
  puts ""
  puts "clock cells by master"
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $masters]] {
    puts [table_row {-24 7} [list $master $count]]
  }

  # routed wire by layer
  set layers {}
  set unrouted {}
  set unloaded {}
  dict for {net_name entry} $nets {
    set lengths [routed_length [dict get $entry object]]
    if {$lengths eq "unrouted"} {
      # a tree cell left with no load needs no wire
      if {[dict get $entry fanout] == 0} {
        lappend unloaded $net_name
      } else {
        lappend unrouted $net_name
      }
      continue
    }
    dict set nets $net_name length [net_total $lengths]
    dict for {layer length} $lengths {
      if {![dict exists $layers $layer]} { dict set layers $layer 0.0 }
      dict set layers $layer [expr {[dict get $layers $layer] + $length}]
    }
  }
  if {[llength $unrouted]} { fail "clock $name: [llength $unrouted] nets have no routing in $def_file, first [lindex $unrouted 0]" }
  if {[llength $unloaded]} { puts "clock $name: [llength $unloaded] tree nets drive no load (listed, not judged): [join $unloaded { }]" }
  puts ""
  puts "routed clock wire by layer, um"
  set total 0.0
  foreach layer [lsort -dictionary [dict keys $layers]] {
    puts [table_row {-6 11} [list $layer [format %.1f [dict get $layers $layer]]]]
    set total [expr {$total + [dict get $layers $layer]}]
  }
  if {$total <= 0} { fail "clock $name: no routed wire on its [dict size $nets] nets" }
  puts [table_row {-6 11} [list total [format %.1f $total]]]

  # slew at every pin of the tree
  # With a clock-path limit in the constraints every pin of the tree is judged against it.
  # Without one, the sinks (register and memory clock pins) are judged against sign-off's
  # limit and the tree's own pins over it are listed as a figure.
  if {[dict exists $slew_limits $name]} {
    set slew_limit [dict get $slew_limits $name]
    set limit_source "the constraints' clock-path limit, at every pin"
    set judged_kinds {"cell input" "cell output" register macro other}
  } else {
    set slew_limit $default_slew_limit
    set limit_source "the constraints set no clock-path limit for $name, so sign-off's limit at the sinks"
    set judged_kinds {register macro other}
  }
  set over {}
  set tree_over {}
  set worst {"" -1}
  set worst_by_kind {}
  dict for {pin_name entry} $pins {
    set slew [worst_slew [dict get $entry object]]
    if {$slew eq ""} { fail "clock $name: no slew at $pin_name" }
    set kind [dict get $entry kind]
    if {$kind in {buffer inverter gate}} { set kind "cell input" }
    if {$kind eq "output"} { set kind "cell output" }
    if {![dict exists $worst_by_kind $kind] || $slew > [lindex [dict get $worst_by_kind $kind] 1]} {
      dict set worst_by_kind $kind [list $pin_name $slew]
    }
    if {$kind eq "port"} continue
    if {$kind ni $judged_kinds} {
      if {$slew > $slew_limit} { lappend tree_over [list $pin_name $slew] }
      continue
    }
    if {$slew > [lindex $worst 1]} { set worst [list $pin_name $slew] }
    if {$slew > $slew_limit} { lappend over [list $pin_name $slew] }
  }
  puts ""
  puts "slew at [expr {[dict size $pins] - 1}] pins of the tree, limit [format %.1f $slew_limit] ps ($limit_source)"
  puts "The port's own slew comes from the constraints' driving cell and is shown, not judged."
  foreach kind {port "cell input" "cell output" register macro other} {
    if {![dict exists $worst_by_kind $kind]} continue
    lassign [dict get $worst_by_kind $kind] pin_name slew
    puts [table_row {-13 8 2 -1} [list $kind [ps $slew] "" $pin_name]]
  }
  puts "[llength $over] judged pins over the limit"
  foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
    puts "  [ps [lindex $entry 1]] [lindex $entry 0]"
  }
  if {[llength $tree_over]} {
    puts "[llength $tree_over] pins of the tree's own cells over [format %.1f $slew_limit] ps, a figure only"
    foreach entry [lrange [lsort -real -decreasing -index 1 $tree_over] 0 19] {
      puts "  [ps [lindex $entry 1]] [lindex $entry 0]"
    }
  }
  if {[llength $over]} {
    lappend failures "$name: [llength $over] pins over the clock slew limit of [format %.1f $slew_limit] ps, worst [ps [lindex $worst 1]] ps at [lindex $worst 0]"
  }

  # registers that a port reaches through logic alone
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni $clock_ports} { lappend data_inputs $port }
  }
  set port_registers {}
  if {[llength $data_inputs]} {
    foreach pin [get_fanout -from $data_inputs -endpoints_only -trace_arcs enabled] {
      if {[$pin is_top_level_port]} continue
      foreach clock_pin [get_pins -of_objects [$pin instance]] {
        if {[dict exists $register_pins [pin_name $clock_pin]]} { dict set port_registers [pin_name $clock_pin] in }
      }
    }
  }
  if {[llength [all_outputs]]} {
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -trace_arcs enabled] {
      if {[$pin is_top_level_port]} continue
      set pin_name [pin_name $pin]
      if {![dict exists $register_pins $pin_name]} continue
      if {[dict exists $port_registers $pin_name]} {
        dict set port_registers $pin_name "in and out"
      } else {
        dict set port_registers $pin_name out
      }
    }
  }
  set port_entries {}
  set sides {}
  dict for {pin_name side} $port_registers {
    if {![dict exists $pins $pin_name] || [dict get $pins $pin_name kind] ne "register"} continue
    lappend port_entries [list $pin_name [dict get $pins $pin_name arrival]]
    dict incr sides $side
  }
  puts ""
  if {![llength $port_entries]} {
    fail "clock $name: no register is reached from a port or reaches one"
  }
  lassign [stats $port_entries] port_low port_mean port_high
  set early_gap [expr {$register_mean - [lindex $port_low 1]}]
  set late_gap [expr {[lindex $port_high 1] - $register_mean}]
  puts "port registers: [llength $port_entries] ([join [lmap {side count} $sides { string cat "$count " $side }] {, }]),\
    against the mean arrival at every register ([ps $register_mean] ps)"
  puts [table_row {-10 9 2 -1} [list earliest "-[ps $early_gap]" "" [lindex $port_low 0]]]
  puts [table_row {-10 9 2 -1} [list latest "+[ps $late_gap]" "" [lindex $port_high 0]]]
  set port_skew [expr {max($early_gap, $late_gap)}]
  puts "port-register skew [ps $port_skew] ps from the mean, a figure only (sign-off judges it)"

  lappend summaries "summary $name: registers mean [ps $middle_mean] ps (late [ps $register_mean]), longest path [ps $longest] ps, depth $depth,\
    [dict size $cells] clock cells, [format %.1f $total] um of wire, worst judged slew [ps [lindex $worst 1]] ps\
    ([llength $over] pins over [format %.1f $slew_limit], [llength $tree_over] more of the tree's cells),\
    port-register skew [ps $port_skew] ps"

  # deepest sinks
  puts ""
  puts "deepest $deepest_count sinks, with the clock path cell by cell (the first wire holds the port's driving cell)"
  set printed {}
  foreach sink [lrange [lsort -real -decreasing -index 1 $all_sinks] 0 $deepest_count-1] {
    lassign $sink sink_name sink_arrival
    set chain {}
    set pin_name [dict get $pins $sink_name parent]
    while {$pin_name ne ""} {
      set chain [linsert $chain 0 $pin_name]
      set pin_name [dict get $pins $pin_name parent]
    }
    set sink_entry [dict get $pins $sink_name]
    set last_time [arrival [dict get $pins [lindex $chain end] object] [dict get $pins [lindex $chain end] sense]]
    puts ""
    puts "$sink_name ([dict get $sink_entry kind] [master_of [dict get $sink_entry object]]), [ps $sink_arrival] ps, level [dict get $sink_entry level]"
    if {[dict exists $printed $chain]} {
      puts "  same path as [dict get $printed $chain], last wire [ps [expr {$sink_arrival - $last_time}]] ps"
      continue
    }
    dict set printed $chain $sink_name
    puts [table_row {-44 -22 8 8 9 7 9} {"  cell" master "wire" "cell" arrival fanout "net um"}]
    set previous_time 0.0
    set cell_sum 0.0
    set wire_sum 0.0
    set length_sum [dict get $nets [get_full_name $source_net] length]
    set gates 0
    set single 0
    foreach {input output} [lrange $chain 1 end] {
      set input_entry [dict get $pins $input]
      set output_entry [dict get $pins $output]
      set input_time [arrival [dict get $input_entry object] [dict get $input_entry sense]]
      set output_time [arrival [dict get $output_entry object] [dict get $output_entry sense]]
      set instance [[dict get $input_entry object] instance]
      set net_entry [dict get $nets [get_full_name [[dict get $output_entry object] net]]]
      set wire_delay [expr {$input_time - $previous_time}]
      set cell_delay [expr {$output_time - $input_time}]
      set cell_sum [expr {$cell_sum + $cell_delay}]
      set wire_sum [expr {$wire_sum + $wire_delay}]
      set length_sum [expr {$length_sum + [dict get $net_entry length]}]
      if {[dict get $input_entry kind] eq "gate"} { incr gates }
      if {[dict get $net_entry fanout] == 1} { incr single }
      puts [table_row {-44 -22 8 8 9 7 9} [list "  [get_full_name $instance]" [[$instance liberty_cell] name] \
        [ps $wire_delay] [ps $cell_delay] [ps $output_time] [dict get $net_entry fanout] \
        [format %.1f [dict get $net_entry length]]]]
      set previous_time $output_time
    }
    set wire_delay [expr {$sink_arrival - $previous_time}]
    set wire_sum [expr {$wire_sum + $wire_delay}]
    puts [table_row {-44 -22 8 8 9} [list "  sink" "" [ps $wire_delay] "" [ps $sink_arrival]]]
    puts "  [dict get $sink_entry level] cells, $gates gates, $single driving a single load;\
      cells [ps $cell_sum] ps, wires [ps $wire_sum] ps over [format %.1f $length_sum] um"
  }
}
puts ""
foreach line $summaries { puts $line }
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  exit 1
}
puts "PASS: clock report at $corner"
