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
if {[info exists ::env(PICTURE_TOP_LAYER)] && $::env(PICTURE_TOP_LAYER) eq "M1"} {
  set hidden {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
} elseif {[info exists ::env(PICTURE_TOP_LAYER)]} {
  set hidden [lrange $hidden [lsearch $hidden $::env(PICTURE_TOP_LAYER)]+1 end]
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}

# mark the cells of a list, such as those that an ECO connects
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  set marked 0
  foreach name [split [string trim [read [open $::env(PICTURE_MARK)]]] "\n"] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "layout_picture: no instance $name to mark"
    }
    gui::select Inst [$inst getName] "" false 0
    incr marked
  }
  puts "layout_picture: marked $marked instances"
}

# mark the nets of a list, such as those that an ECO routes again
if {[info exists ::env(PICTURE_MARK_NETS)] && $::env(PICTURE_MARK_NETS) ne ""} {
  set marked 0
  foreach name [split [string trim [read [open $::env(PICTURE_MARK_NETS)]]] "\n"] {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
      error "layout_picture: no net $name to mark"
    }
    gui::select Net $name "" false 0
    incr marked
  }
  puts "layout_picture: marked $marked nets"
}

# show only an area when one is given, in microns
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  lappend options -area $::env(PICTURE_AREA)
}

# the viewer only warns when it cannot write the picture
file delete -force $::env(PICTURE_OUT)
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_OUT)
if {![file exists $::env(PICTURE_OUT)]} {
  puts "layout_picture: FAIL: no picture written to $::env(PICTURE_OUT)"
  exit 1
}
puts "layout_picture: wrote $::env(PICTURE_OUT)"
exit
