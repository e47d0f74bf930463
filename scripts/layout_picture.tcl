# Layout picture of a routed level

set platform $::env(FLOW_HOME)/platforms/asap7

# read the views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
if {[info exists ::env(PICTURE_PART_LEF)] && $::env(PICTURE_PART_LEF) ne ""} {
  read_lef $::env(PICTURE_PART_LEF)
}
read_def $::env(PICTURE_DEF)

# Hide the layers above PICTURE_TOP_LAYER, so the grid does not cover the floorplan.
set hidden {M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_TOP_LAYER)]} {
  set hidden [lrange $hidden [lsearch $hidden $::env(PICTURE_TOP_LAYER)]+1 end]
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}

save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_OUT)
puts "layout_picture: wrote $::env(PICTURE_OUT)"
