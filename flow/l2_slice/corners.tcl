set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM

# Liberty of one kit corner, every flavour, with the memories' only (typical) view
proc read_corner_libraries {corner process} {
  global lib_dir
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}

# setup at SS, hold at FF as well, unless a stage names its own corners
if {![info exists timing_corners]} { set timing_corners {slow SS fast FF} }
define_corners {*}[dict keys $timing_corners]
dict for {corner process} $timing_corners { read_corner_libraries $corner $process }
