# Partition rst_n ECO on the routed database

set eco_dir $::env(ECO_DIR)
set port_name $::env(ECO_PORT)
set_thread_count $::env(ECO_THREADS)

source $::env(ECO_SCRIPTS_DIR)/util.tcl

proc eco_say {text} {
  puts "eco_rst_n: $text"
}

proc eco_fail {text} {
  puts "eco_rst_n: FAIL: $text"
  exit 1
}

# Give a net's wire length on each layer in um. A segment's shape runs half
# its width past each end, so its length is the difference of its sides.
proc wire_lengths {net dbu} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set length [expr {double(abs([$shape getDX] - [$shape getDY])) / $dbu}]
    if {[dict exists $lengths $layer]} {
      set length [expr {$length + [dict get $lengths $layer]}]
    }
    dict set lengths $layer $length
  }
  return $lengths
}

proc say_lengths {label lengths} {
  set total 0.0
  set parts {}
  foreach layer [lsort [dict keys $lengths]] {
    set length [dict get $lengths $layer]
    set total [expr {$total + $length}]
    lappend parts [format "%s %.1f" $layer $length]
  }
  eco_say [format "%s: %.1f um (%s)" $label $total [join $parts ", "]]
}

# load the routed partition
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
eco_say "read [llength [$block getInsts]] instances from $::env(ECO_DB_IN)"
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_design_area

# find the port's only load, a buffer, and the net behind it
set port [$block findBTerm $port_name]
if {$port eq "NULL"} {
  eco_fail "no port $port_name"
}
set port_net [$port getNet]
set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] != 1 || [llength [$port_net getITerms]] != 1} {
  eco_fail "$port_name has [llength [$port_net getITerms]] pins on its net, wanted the input buffer alone"
}
set buffer [[lindex $loads 0] getInst]
set master [$buffer getMaster]
if {![string match BUF* [$master getName]]} {
  eco_fail "$port_name drives [$buffer getName] ([$master getName]), which is no buffer"
}
set buffer_net [[$buffer findITerm Y] getNet]
set buffer_loads [lmap iterm [$buffer_net getITerms] {
  if {[$iterm getInst] eq $buffer} continue
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]
lassign [$buffer getLocation] old_x old_y
eco_say [format "%s drives %s (%s) at %.3f %.3f um, which drives %s to %s" $port_name [$buffer getName] \
  [$master getName] [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] [$buffer_net getName] $buffer_loads]
say_lengths "$port_name before" [wire_lengths $port_net $dbu]
say_lengths "[$buffer_net getName] before" [wire_lengths $buffer_net $dbu]

# Hold the buffer's net to twice the spacing, on the layers that keep its
# resistance low. Both are set before the incremental router starts, so that
# it reads them with the net.
create_ndr -name SI_2S -spacing {M1:M7 *2} -width {M1:M7 *1}
assign_ndr -ndr SI_2S -net [$buffer_net getName]
source $::env(ECO_NET_LAYERS_HOOK)
eco_net_layers [list $buffer_net] $::env(ECO_RULE_LAYERS)
eco_say "[$buffer_net getName] under SI_2S on $::env(ECO_RULE_LAYERS)"

# open incremental routing before the placement changes
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental

# Aim the buffer at the pin, in the core's lowest row. The pin stands on the
# bottom edge, so that row is the nearest.
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row_y [[$block getCoreArea] yMin]
set target_x [expr {$pin_x - [$master getWidth] / 2}]

# clear the fill around the target, so that legalization finds room at the pin
set window [expr {$dbu * $::env(ECO_FILL_WINDOW_UM)}]
set cleared 0
foreach other [$block getInsts] {
  if {![[$other getMaster] isFiller] && ![string match DECAP* [[$other getMaster] getName]]} continue
  lassign [$other getLocation] other_x other_y
  if {abs($other_x - $target_x) <= $window && abs($other_y - $row_y) <= $window} {
    odb::dbInst_destroy $other
    incr cleared
  }
}
eco_say "cleared $cleared fill and decap cells around the pin"

# move the buffer and legalize it alone
$buffer setLocation $target_x $row_y
$buffer setPlacementStatus PLACED
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $buffer && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
lassign [$buffer getLocation] x y
eco_say [format "moved %s to %.3f %.3f um, %.3f um from the pin" [$buffer getName] \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
  [expr {hypot($x + [$master getWidth] / 2 - $pin_x, $y - [$pin_box yMin]) / $dbu}]]
puts "FIGURE eco_cells_added 0"
puts "FIGURE eco_cells_removed 0"
puts "FIGURE eco_cells_moved 1"

# Route again every net whose M1 or M2 wiring lies over the buffer's new
# place, since it may shut in the buffer's pins.
set bbox [$buffer getBBox]
set margin [expr {round(0.05 * $dbu)}]
set x0 [expr {[$bbox xMin] - $margin}]
set y0 [expr {[$bbox yMin] - $margin}]
set x1 [expr {[$bbox xMax] + $margin}]
set y1 [expr {[$bbox yMax] + $margin}]
set touched [list $port_net $buffer_net]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $touched $net] >= 0 || [$net getWire] eq "NULL"} {
    continue
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {M1 M2}} {
      continue
    }
    if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
      lappend touched $net
      break
    }
  }
}
foreach net $touched {
  if {[$net getSigType] eq "CLOCK"} {
    eco_fail "clock net [$net getName] lies over the buffer's new place"
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
eco_say "removed the wiring of [llength $touched] nets: [lmap net $touched {$net getName}]"

# route them again
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $eco_dir/eco_route_drc.rpt -verbose 1
if {![design_is_routed]} {
  eco_fail "the design has unrouted nets after the ECO"
}
set antenna_count [check_antennas -report_file $eco_dir/eco_antennas.log]
eco_say "antenna violations after routing: $antenna_count"

# the rule must still be on the buffer's net
set rule [$buffer_net getNonDefaultRule]
if {$rule eq "NULL" || $rule eq ""} {
  eco_fail "[$buffer_net getName] lost its rule"
}
eco_say "[$buffer_net getName] keeps rule [$rule getName]"
say_lengths "$port_name after" [wire_lengths $port_net $dbu]
say_lengths "[$buffer_net getName] after" [wire_lengths $buffer_net $dbu]

# fill and connect supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
report_design_area

# write the database and the exchange views
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v -remove_cells [find_physical_only_masters]

# extract as the final stage does, and time the reset input
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $eco_dir/6_final.spef
file delete [$block getName].totCap
read_spef $eco_dir/6_final.spef
report_net -digits 3 [get_nets [$port_net getName]]
report_net -digits 3 [get_nets [$buffer_net getName]]
report_checks -from [get_ports $port_name] -path_delay min_max -format full_clock_expanded
report_worst_slack -min
report_worst_slack -max
eco_say "done"
