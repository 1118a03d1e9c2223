set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(PICTURE_DEF)

# slices, cells and pins, without the grid and the slices' inner shapes
set options {}
set hidden {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_HIDDEN)]} { set hidden $::env(PICTURE_HIDDEN) }
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
set resolution 0.15
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
save_image -resolution $resolution {*}$options \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
