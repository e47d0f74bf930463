# Top functional ECO on the routed database

set eco_dir $::env(ECO_DIR)
set_thread_count $::env(ECO_THREADS)

source $::env(ECO_SCRIPTS_DIR)/util.tcl

proc eco_say {text} {
  puts "eco_ready: $text"
}

# load the fast corner and the routed top
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
eco_say "read [llength [$block getInsts]] instances from $::env(ECO_DB_IN)"
# The port budgets count from the clock tree's arrival, as after the tree.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# open incremental routing before the netlist changes
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

set ::touched {}
set ::added {}
set ::removed {}
set ::dropped_nets {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the routed top"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on [$inst getName]"
  }
  return $iterm
}

proc note_net {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

# Resolve a source of the patch to a net of the layout. A port's input
# buffer stands for the port, so the port keeps its single load.
proc resolve {source} {
  set block [ord::get_db_block]
  lassign $source kind name pin
  switch $kind {
    out {
      set net [[find_iterm [find_inst $name] $pin] getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "no port $name"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match input* [$buffer getName]] && [string match BUF* [[$buffer getMaster] getName]]} {
          set net [[find_iterm $buffer Y] getNet]
        }
      }
    }
    new {
      set iterm [find_iterm [find_inst $name] $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_[string tolower $pin]]
        $iterm connect $net
      }
    }
    default {
      error "unknown source $source"
    }
  }
  if {$net eq "NULL"} {
    error "source $source has no net"
  }
  return $net
}

proc eco_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lappend ::added $inst
}

proc eco_connect {name pin source} {
  set net [resolve $source]
  [find_iterm [find_inst $name] $pin] connect $net
  note_net $net
}

proc drive {iterm source} {
  set old [$iterm getNet]
  set net [resolve $source]
  $iterm disconnect
  $iterm connect $net
  note_net $old
  note_net $net
  return $old
}

proc eco_drive_pin {name pin source} {
  lappend ::sweep [drive [find_iterm [find_inst $name] $pin] $source]
  lappend ::endpoints "$name/$pin"
  eco_say "$name/$pin now driven by $source"
}

# An output port keeps its output buffer, whose input takes the new source.
proc eco_drive_port {name source} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set driver {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "port $name is not driven by an output buffer"
  }
  lappend ::sweep [drive [find_iterm $driver A] $source]
  eco_say "$name now driven by $source through [$driver getName]"
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Remove the gates that drive nothing any more, back through their inputs.
proc sweep {net} {
  if {$net eq "NULL" || [has_loads $net]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    lappend ::dropped_nets [$net getName]
    odb::dbNet_destroy $net
    return
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend ::removed "[$driver getName] [$master getName] [$driver getLocation]"
  odb::dbInst_destroy $driver
  lappend ::dropped_nets [$net getName]
  set index [lsearch -exact $::touched $net]
  if {$index >= 0} {
    set ::touched [lreplace $::touched $index $index]
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    sweep $input
  }
}

# apply the patch
set ::sweep {}
set ::endpoints {}
source $::env(ECO_PATCH)
foreach net $::sweep {
  sweep $net
}
foreach entry $::removed {
  eco_say "removed [lindex $entry 0] ([lindex $entry 1])"
}
eco_say "added [llength $::added] cells, removed [llength $::removed]"
puts "FIGURE eco_cells_added [llength $::added]"
puts "FIGURE eco_cells_removed [llength $::removed]"

# Put each new cell at the mean of the pins that it connects, and clear the
# fill from a window around it so that legalization finds room nearby.
set window [expr {[$db getDbuPerMicron] * $::env(ECO_FILL_WINDOW_UM)}]
set cleared 0
foreach inst $::added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach other [$block getInsts] {
    if {![[$other getMaster] isFiller] && ![string match DECAP* [[$other getMaster] getName]]} continue
    lassign [$other getLocation] ox oy
    if {abs($ox - $x) <= $window && abs($oy - $y) <= $window} {
      odb::dbInst_destroy $other
      incr cleared
    }
  }
  eco_say "placed [$inst getName] ([[$inst getMaster] getName]) near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}
eco_say "cleared $cleared fill and decap cells around the new cells"

# Delay the earliest input of a new gate that drives a register pin, one
# buffer at a time, until that pin holds with the target margin. The budgets
# of the ports count from the mean clock arrival at their registers, which a
# late register on the same port can miss.
estimate_parasitics -placement
set target $::env(ECO_HOLD_TARGET)
set buffer_index 0
foreach endpoint $::endpoints {
  set pin [get_pins $endpoint]
  set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
  if {[lsearch -exact $::added $driver] < 0} continue
  set stages 0
  while {[set slack [get_property $pin slack_min]] < $target && $stages < $::env(ECO_MAX_STAGES)} {
    set earliest ""
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} continue
      set input [sta::db_to_sta_pin $iterm]
      set arrival [tcl::mathfunc::min {*}[lmap property {arrival_min_rise arrival_min_fall} {get_property $input $property}]]
      if {$earliest eq "" || $arrival < $earliest_arrival} {
        set earliest $input
        set earliest_arrival $arrival
      }
    }
    set buffer [insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [list $earliest] \
      -buffer_name eco_ready_hold_$buffer_index -net_name eco_ready_hold_net_$buffer_index]
    lappend ::added [sta::sta_to_db_inst $buffer]
    incr buffer_index
    incr stages
    eco_say [format "%s held %.1f ps, a buffer on %s" $endpoint $slack [get_full_name $earliest]]
  }
  eco_say [format "%s holds %.1f ps after %d buffers" $endpoint [get_property $pin slack_min] $stages]
  if {[get_property $pin slack_min] < $target} {
    error "$endpoint misses the hold target of $target ps"
  }
}
puts "FIGURE eco_hold_buffers $buffer_index"

# legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $::added {
  lassign [$inst getLocation] x y
  eco_say "legal [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# time the changed paths on estimated wires
estimate_parasitics -placement
foreach inst $::added {
  report_checks -through [get_pins [$inst getName]/*] -path_delay min -format full_clock_expanded
}
report_checks -to [get_ports aff_ready] -path_delay min_max

# rip up the changed nets and route again
set ripped 0
foreach net $::touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
eco_say "removed the wiring of $ripped nets: [lsort [lmap net $::touched {$net getName}]]"
puts "FIGURE eco_nets_ripped $ripped"
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $eco_dir/eco_route_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO"
}
set antenna_count [check_antennas -report_file $eco_dir/eco_antennas.log]
eco_say "antenna violations after routing: $antenna_count"

# fill and connect supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect

# write the database and the exchange views
write_db $eco_dir/6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v -remove_cells [find_physical_only_masters]

# extract and time again
# The supply layers take the same resistance as in the final stage.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $eco_dir/6_final.spef
file delete [$block getName].totCap
read_spef $eco_dir/6_final.spef
foreach inst $::added {
  report_checks -through [get_pins [$inst getName]/*] -path_delay min_max -format full_clock_expanded
}
report_worst_slack -min
report_worst_slack -max
eco_say "done"
