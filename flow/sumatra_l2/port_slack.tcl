set build $::env(BUILD_DIR)
set stage $::env(PORT_STAGE)
set timing_corners {slow SS}
source flow/sumatra_l2/config.tcl
source flow/sumatra_l2/corners.tcl

read_db $build/$stage/[dict get {place placed cts cts} $stage].odb
# after the tree the SDC takes the port budgets from the tree's mean arrival
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_sdc constraints/sumatra_l2.func.sdc
read_sdc constraints/sumatra_l2.layout.sdc
if {$stage ne "place"} { set_propagated_clock [all_clocks] }
source $platform/setRC.tcl
estimate_parasitics -placement

# cache port paths against the worst path of the top
# A path fails below the slack that release 1.2 stated for it at the same stage, since a
# repair must not leave a port path worse than it was.
set floors [dict get {
  place {inputs 47.3 rsp_ready 140.3 req_ready 199.8 outputs 155.3}
  cts {inputs 72.2 rsp_ready 9.0 req_ready 160.7 outputs 151.2}
} $stage]
set file $build/reports/${stage}_ports.rpt
file delete -force $file
set misses 0
foreach {name from to} [list \
  inputs {req_valid req_addr* req_opcode* req_id* req_data*} {} \
  rsp_ready rsp_ready {} \
  req_ready {} req_ready \
  outputs {} {rsp_valid rsp_data* rsp_id* rsp_status*}] {
  if {[llength $from]} {
    set points [list -from [get_ports $from]]
  } else {
    set points [list -to [get_ports $to]]
  }
  report_checks {*}$points -path_delay max -group_path_count 1 -format summary -digits 1 >> $file
  # The fall of req_ready and rsp_valid after rst_n is judged in the reset_fall mode, so the
  # paths from rst_n are left out here.
  set slacks {}
  foreach path [find_timing_paths {*}$points -path_delay max -group_path_count 1] {
    if {[get_full_name [get_property $path startpoint]] ne "rst_n"} {
      lappend slacks [get_property $path slack]
    }
  }
  if {![llength $slacks]} { error "$name: no timed path" }
  set slack [format %.1f [tcl::mathfunc::min {*}$slacks]]
  set floor [dict get $floors $name]
  if {$slack < $floor} {
    set verdict FAIL
    incr misses
  } else {
    set verdict PASS
  }
  set line "$verdict: $stage $name slack $slack ps, release 1.2 $floor ps"
  puts $line
  exec echo $line >> $file
}
report_checks -path_delay max -group_path_count 1 -format summary -digits 1 >> $file
puts [exec cat $file]
if {$misses} { exit 1 }
