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
set file $build/reports/${stage}_ports.rpt
file delete -force $file
foreach {name from to} [list \
  "request inputs" {req_valid req_addr* req_opcode* req_id* req_data*} {} \
  "response ready input" rsp_ready {} \
  "request ready output" {} req_ready \
  "response outputs" {} {rsp_valid rsp_data* rsp_id* rsp_status*}] {
  if {[llength $from]} {
    set points [list -from [get_ports $from]]
  } else {
    set points [list -to [get_ports $to]]
  }
  report_checks {*}$points -path_delay max -group_path_count 1 -format summary -digits 1 >> $file
}
report_checks -path_delay max -group_path_count 1 -format summary -digits 1 >> $file
puts [exec cat $file]
