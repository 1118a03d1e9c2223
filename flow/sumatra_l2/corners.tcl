set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM

# Liberty of one kit corner, every flavour, with the slice's view of the same corner
proc read_corner_libraries {corner process} {
  global lib_dir
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  }
  read_liberty -corner $corner $::env(SLICE_VIEWS)/l2_slice_[string tolower $process].lib
}

# setup at SS, hold at FF as well, unless a stage names its own corners
if {![info exists timing_corners]} { set timing_corners {slow SS fast FF} }
define_corners {*}[dict keys $timing_corners]
dict for {corner process} $timing_corners { read_corner_libraries $corner $process }

# The platform leaves M8 and M9 without resistance, which the grid analysis refuses.
proc set_upper_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
