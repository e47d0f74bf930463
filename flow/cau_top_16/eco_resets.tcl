# Functional ECO on the routed top: new cells and pin moves from a table
#
# The table (ECO_PLAN) adds cells and moves pins onto nets. Every other cell
# stays where it is. The new cells are legalized alone, with the fill cleared
# around their places, and the router wires again the nets whose pins
# changed, the nets whose M1 or M2 wiring lies over a new cell, and nothing
# else. New nets that fall into a class of the routing plan take its rule
# and layers, and their drivers must meet its floor.

set eco_dir $::env(ECO_DIR)
set_thread_count $::env(ECO_THREADS)

source $::env(ECO_SCRIPTS_DIR)/util.tcl
source [file join $::env(CAU_TOP16_DIR) rules.tcl]
source $::env(ECO_NET_LAYERS_HOOK)

proc eco_say {text} {
  puts "eco_resets: $text"
}

proc eco_fail {text} {
  puts "eco_resets: FAIL: $text"
  exit 1
}

# load the fast corner and the routed top
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
eco_say "read [llength [$block getInsts]] instances from $::env(ECO_DB_IN)"
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_design_area

# read the plan
set cells {}
set pins {}
set layer_rows {}
set handle [open $::env(ECO_PLAN)]
set header 1
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string match #* $line]} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    eco_fail "plan row with [llength $fields] fields: $line"
  }
  if {$header} {
    set header 0
    continue
  }
  lassign $fields kind instance what where was
  switch -- $kind {
    cell { lappend cells [list $instance $what $where] }
    pin { lappend pins [list $instance $what $where $was] }
    layers { lappend layer_rows [list $instance $what] }
    default { eco_fail "unknown row kind $kind" }
  }
}
close $handle
eco_say "plan: [llength $cells] new cells, [llength $pins] pins"

# where a new cell aims: x y in um, or the origin of a named instance
proc target_of {where} {
  global block dbu
  if {[regexp {^([0-9.]+) ([0-9.]+)$} $where -> x y]} {
    return [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  set anchor [$block findInst $where]
  if {$anchor eq "NULL"} {
    eco_fail "no instance $where to place beside"
  }
  return [$anchor getLocation]
}

# open incremental routing before any change
create_rules
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# clear the fill around each new cell's place
set window [expr {round($::env(ECO_FILL_WINDOW_UM) * $dbu)}]
set targets {}
foreach entry $cells {
  lassign $entry name master_name where
  lappend targets [target_of $where]
}
set cleared 0
foreach other [$block getInsts] {
  set master [$other getMaster]
  if {![$master isFiller] && ![string match DECAP* [$master getName]]} continue
  lassign [$other getLocation] other_x other_y
  foreach target $targets {
    lassign $target x y
    if {abs($other_x - $x) <= $window && abs($other_y - $y) <= $window} {
      odb::dbInst_destroy $other
      incr cleared
      break
    }
  }
}
eco_say "cleared $cleared fill and decap cells around the new cells' places"

# add the cells at their places
set added {}
foreach entry $cells target $targets {
  lassign $entry name master_name where
  if {[$block findInst $name] ne "NULL"} {
    eco_fail "instance $name already exists"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign $target x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
}
eco_say "added [llength $added] cells"

# move the pins
set touched {}
set new_nets {}
foreach entry $pins {
  lassign $entry name pin_name net_name was
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $name/$pin_name"
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {$old_name ne $was} {
    eco_fail "$name/$pin_name is on $old_name, the plan expects $was"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      eco_fail "no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    lappend new_nets $net
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend touched $old
  }
  $iterm connect $net
  lappend touched $net
}
set touched [lsort -unique $touched]
eco_say "moved [llength $pins] pins onto [llength $new_nets] new and [expr {[llength $touched] - [llength $new_nets]}] existing nets"

# every new cell's signal pins are connected
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      eco_fail "[$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added target $targets {
  lassign [$inst getLocation] x y
  lassign $target target_x target_y
  eco_say [format "placed %-34s %-26s at %8.3f %8.3f um, %6.2f um from its aim" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}]]
}
puts "FIGURE eco_cells_added [llength $added]"

# the new nets that the routing plan's classes take get their rule, and
# their drivers must meet the class's floor
set classes [planned_classes]
set new_classes {}
set ruled 0
dict for {class entry} $classes {
  lassign $entry rule layers floor nets
  set mine {}
  foreach net $nets {
    if {[lsearch -exact $new_nets $net] < 0} continue
    lappend mine $net
    set driver [net_driver $net]
    set driver_master [[[$driver getInst] getMaster] getName]
    if {$floor ne "-" && [floor_master $driver_master $floor] ne ""} {
      eco_fail "[$net getName] is in class $class, whose floor $floor its driver $driver_master misses"
    }
    eco_say [format "%s: class %s, rule %s on %s, driver %s, span %.1f um" [$net getName] $class $rule $layers \
      $driver_master [net_span $net]]
  }
  if {[llength $mine] > 0} {
    dict set new_classes $class [list $rule $layers $floor $mine]
    incr ruled [llength $mine]
  }
}
if {[dict size $new_classes] > 0} {
  assign_rules $new_classes
}
eco_say "$ruled of [llength $new_nets] new nets fall into a class of the routing plan"

# A new net may be held to layers within its class's.
proc layer_index {layer} {
  if {![regexp {^M(\d+)$} $layer -> index]} {
    eco_fail "$layer is not a metal layer"
  }
  return $index
}
foreach entry $layer_rows {
  lassign $entry net_name range
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [lsearch -exact $new_nets $net] < 0} {
    eco_fail "layers: $net_name is not a new net of the plan"
  }
  set class_layers ""
  dict for {class entry} $new_classes {
    if {[lsearch -exact [lindex $entry 3] $net] >= 0} {
      set class_layers [lindex $entry 1]
    }
  }
  if {$class_layers eq "" || $class_layers eq "-"} {
    eco_fail "layers: $net_name has no class with layers"
  }
  lassign [split $range -] low high
  lassign [split $class_layers -] class_low class_high
  if {[layer_index $low] < [layer_index $class_low] || [layer_index $high] > [layer_index $class_high]
      || [layer_index $low] > [layer_index $high]} {
    eco_fail "layers: $range for $net_name is not within its class's $class_layers"
  }
  eco_net_layers [list $net_name] $range
  eco_say "$net_name held to $range, within its class's $class_layers"
}

# Route again every net whose M1 or M2 wiring lies over a new cell, since it
# may shut in the cell's pins, and every net whose pins changed.
set margin [expr {round(0.05 * $dbu)}]
set boxes {}
foreach inst $added {
  set bbox [$inst getBBox]
  lappend boxes [list [expr {[$bbox xMin] - $margin}] [expr {[$bbox yMin] - $margin}] \
    [expr {[$bbox xMax] + $margin}] [expr {[$bbox yMax] + $margin}]]
}
set covering {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $touched $net] >= 0 || [$net getWire] eq "NULL"} {
    continue
  }
  $shapes begin [$net getWire]
  set hit 0
  while {!$hit && [$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {M1 M2}} continue
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    lappend covering $net
  }
}
set ripped 0
foreach net [concat $touched $covering] {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
eco_say "nets with changed pins: [lmap net $touched {$net getName}]"
eco_say "nets over the new cells: [lmap net $covering {$net getName}]"
eco_say "removed the wiring of $ripped nets"
puts "FIGURE eco_nets_touched [expr {[llength $touched] + [llength $covering]}]"

# route them again
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $eco_dir/eco_route_drc.rpt -verbose 1
if {![design_is_routed]} {
  eco_fail "the design has unrouted nets after the ECO"
}
set antenna_count [check_antennas -report_file $eco_dir/eco_antennas.log]
eco_say "antenna violations after routing: $antenna_count"

# fill and connect supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
report_design_area

# write the database and the exchange views
write_db $eco_dir/6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v -remove_cells [find_physical_only_masters]

# extract as the final stage does, and time the new cells at the fast corner
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $eco_dir/6_final.spef
file delete [$block getName].totCap
read_spef $eco_dir/6_final.spef
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      report_checks -through [sta::db_to_sta_pin $iterm] -path_delay min -format full_clock_expanded
    }
  }
}
foreach net $new_nets {
  report_net -digits 3 [get_nets [$net getName]]
}
report_worst_slack -min
report_worst_slack -max
eco_say "done"
