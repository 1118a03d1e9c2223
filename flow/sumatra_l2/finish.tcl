set build $::env(BUILD_DIR)
source flow/sumatra_l2/config.tcl
source flow/sumatra_l2/corners.tcl

read_db $build/eco/eco.odb
set ::clock_tree_built 1
read_sdc constraints/sumatra_l2.func.sdc
read_sdc constraints/sumatra_l2.layout.sdc
set_propagated_clock [all_clocks]
set_upper_layer_rc

# Database, DEF and netlist are written ahead of extraction, which drops the
# router's patches from the database.
write_db $build/final/final.odb
write_def $build/final/final.def
write_verilog $build/final/final.v

# parasitics, read for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final/final.spef
}

# final timing at each corner
set summary [open $build/reports/final_summary.rpt w]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew cap fanout input_pins} -digits 1 > $build/reports/final_${check}_${corner}.rpt
    with_output_to_variable worst {
      report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format end -digits 1
    }
    puts $summary "$corner $check:\n[string trim $worst]\n"
  }
}
close $summary
report_tns -max -digits 1 >> $build/reports/final_summary.rpt
report_tns -min -digits 1 >> $build/reports/final_summary.rpt
report_clock_skew -scenes slow -digits 1 >> $build/reports/final_summary.rpt
report_clock_skew -scenes fast -digits 1 >> $build/reports/final_summary.rpt
report_design_area >> $build/reports/final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
puts [exec cat $build/reports/final_summary.rpt]

# GDS from the final DEF, the libraries' layouts and the slice's own GDS
exec klayout -zz -r flow/sumatra_l2/stream.py \
  -rd def_path=$build/final/final.def -rd gds_path=$build/final/final.gds \
  -rd slice_lef=$::env(SLICE_LEF) -rd slice_gds=$::env(SLICE_GDS) >@ stdout 2>@ stderr
