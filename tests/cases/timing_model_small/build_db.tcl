# Routed database of the small block

proc say {text} {
  puts "timing_model_small: $text"
  flush stdout
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "required"} {
    error "timing_model_small: $name is not set"
  }
  return $default
}

set_thread_count [setting SMALL_THREADS 2]
set platform_dir [setting SMALL_PLATFORM_DIR required]
set case_dir [file dirname [file normalize [info script]]]

# read the kit and the netlist
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
read_lef [file join $platform_dir lef asap7sc7p5t_28_L_1x_220121a.lef]
read_verilog [file join $case_dir timing_model_small.v]
link_design timing_model_small

# floorplan and pins
initialize_floorplan -site asap7sc7p5t -die_area {0 0 16 16} -core_area {2.16 2.16 13.84 13.84}
source [file join $platform_dir openRoad make_tracks.tcl]
place_pins -hor_layers M4 -ver_layers M5

# place
global_placement -density 0.5
detailed_placement
check_placement

# route
set_routing_layers -signal M2-M7
global_route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0

# write the database
set out [setting SMALL_DB required]
file mkdir [file dirname $out]
write_db $out
say "wrote $out, [llength [[ord::get_db_block] getInsts]] instances"
