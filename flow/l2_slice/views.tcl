set build $::env(BUILD_DIR)
set process $::env(VIEW_CORNER)
set name [string tolower $process]
source flow/l2_slice/config.tcl

# one corner alone in the session
set timing_corners [list $name $process]
source flow/l2_slice/corners.tcl

read_db $build/final/final.odb
set ::clock_tree_built 1
read_sdc $build/views/l2_slice.views.sdc
set_propagated_clock [all_clocks]
read_spef $build/final/final.spef

write_timing_model -library_name l2_slice_$name $build/views/l2_slice_$name.lib
if {$process eq "SS"} {
  write_abstract_lef $build/views/l2_slice.abstract.lef
}
