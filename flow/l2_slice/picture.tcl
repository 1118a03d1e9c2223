set build $::env(BUILD_DIR)
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
set stage placed
if {[info exists ::env(PICTURE_STAGE)]} { set stage $::env(PICTURE_STAGE) }

if {$stage eq "final"} {
  # signal and clock wires on M4 to M6 over the memories, without rails, straps or fill
  read_def $build/final/final.def
  set hidden {Layers/M1 Layers/M2 Layers/M3 Nets/Power Nets/Ground Instances/Physical/*}
  set width 640
} else {
  # cells and macros under the M5 and M6 straps, without rails, taps or signal wires
  read_def $build/place/placed.def
  set hidden {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Nets/Signal Nets/Clock Instances/Physical/*}
  set width 1600
}

set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $width {*}$options $build/reports/$stage.png
