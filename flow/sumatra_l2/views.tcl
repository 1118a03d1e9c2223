set build $::env(BUILD_DIR)
set process $::env(VIEW_CORNER)
set name [string tolower $process]
source flow/sumatra_l2/config.tcl

# one corner alone in the session
set timing_corners [list $name $process]
source flow/sumatra_l2/corners.tcl

read_db $build/final/final.odb
set ::clock_tree_built 1
read_sdc $build/views/sumatra_l2.views.sdc
set_propagated_clock [all_clocks]
read_spef $build/final/final.spef

write_timing_model -library_name sumatra_l2_$name $build/views/sumatra_l2_$name.lib
if {$process eq "SS"} {
  write_abstract_lef $build/views/sumatra_l2.lef
}
