# Hand-off views of one level at one corner

proc say {text} {
  puts "handoff_views: $text"
  flush stdout
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "required"} {
    error "handoff_views: $name is not set"
  }
  return $default
}

proc readable {path} {
  if {![file readable $path]} {
    error "handoff_views: cannot read $path"
  }
  return $path
}

set_thread_count [setting HANDOFF_THREADS 4]
set design [setting HANDOFF_DESIGN required]
set corner [setting HANDOFF_CORNER required]
set out_dir [setting HANDOFF_OUT required]
set views [setting HANDOFF_WRITE required]
file mkdir $out_dir

# load one corner
# With two corners loaded, the fast model would get the slow corner's clock
# arrivals, which hides hold misses at the level above.
define_corners $corner
foreach library [setting HANDOFF_LIBS] {
  read_liberty -corner $corner [readable $library]
}
read_db [readable [setting HANDOFF_DB required]]
set block [ord::get_db_block]
say "$design at $corner: [llength [$block getInsts]] instances"

# extract at this corner
# The platform gives the supply layers no resistance, so they take the
# extraction rules' values, as in the final stage.
if {"spef" in $views} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  define_process_corner -ext_model_index [setting HANDOFF_RC_MODEL 0] $corner
  extract_parasitics -ext_model_file [readable [setting HANDOFF_RCX_RULES required]]
  set spef [file join $out_dir ${design}_$corner.spef]
  write_spef $spef
  say "wrote $spef"
}

# write the timing model
# A model of another mode reads the extraction of the first.
if {"lib" in $views} {
  if {"spef" ni $views} {
    set spef [readable [setting HANDOFF_SPEF required]]
  }
  read_spef $spef

  # The port delays refer to the built tree, and TIMING_VIEWS leaves out the
  # port drivers, which would otherwise count into every arc.
  set ::env(TIMING_VIEWS) 1
  set ::clock_tree_built 1
  read_sdc [readable [setting HANDOFF_SDC required]]
  set_propagated_clock [all_clocks]

  # write_timing_model adds source latency to every arc
  set_clock_latency -source 0 [all_clocks]

  # Where asked, time the inputs of a gate that carry one net one at a time.
  # The router widens every arc behind such a gate when it writes a model
  # with them switching together.
  set joint [setting HANDOFF_JOINT_INPUTS]
  if {$joint ne ""} {
    source [readable [setting HANDOFF_HOOKS required]]
    timer_joint_inputs $joint
    say "inputs of a gate that carry one net: $joint"
  }

  set lib [setting HANDOFF_LIB [file join $out_dir ${design}_$corner.lib]]
  file mkdir [file dirname $lib]
  write_timing_model -scene $corner -library_name [setting HANDOFF_LIBRARY ${design}_$corner] $lib
  say "wrote $lib"
}

# write the abstract
if {"lef" in $views} {
  set lef [file join $out_dir $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef

  # The SoC grid lands on the block's supply pins, which must stand on M9
  # alone.
  set wanted [setting HANDOFF_SUPPLY_LAYER M9]
  set handle [open $lef]
  set pin ""
  array set layers {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      lappend layers($pin) $layer
    }
  }
  close $handle
  foreach supply {VDD VSS} {
    if {![info exists layers($supply)]} {
      error "handoff_views: $lef has no pin $supply"
    }
    set found [lsort -unique $layers($supply)]
    if {$found ne [list $wanted]} {
      error "handoff_views: $supply stands on $found in $lef, not on $wanted alone"
    }
    say "$supply on $found"
  }
  say "wrote $lef"
}
