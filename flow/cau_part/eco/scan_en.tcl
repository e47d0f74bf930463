# Partition scan_en buffer ECO on the routed database

set eco_dir $::env(ECO_DIR)
set_thread_count $::env(ECO_THREADS)

source $::env(ECO_SCRIPTS_DIR)/util.tcl

proc eco_say {text} {
  puts "eco_scan_en: $text"
}

# load the routed partition
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$db getDbuPerMicron]
eco_say "read [llength [$block getInsts]] instances from $::env(ECO_DB_IN)"
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# open incremental routing before the netlist changes
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental

# list the port's loads
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  error "no port scan_en"
}
set port_net [$port getNet]
set load_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend load_pins [sta::db_to_sta_pin $iterm]
  }
}
eco_say "scan_en drives [llength $load_pins] pins: [lsort [lmap pin $load_pins {get_full_name $pin}]]"
if {[llength $load_pins] != [llength [$port_net getITerms]]} {
  error "scan_en has a driver inside the partition"
}

# Put the buffer at the pin, in the first row above it. The pin stands on the
# bottom edge, so the row nearest to it is the core's lowest.
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
set row_y [$core yMin]
set buffer [insert_buffer -buffer_cell $::env(ECO_BUFFER_CELL) -load_pins $load_pins \
  -location [list [expr {double($pin_x) / $dbu}] [expr {double($row_y) / $dbu}]] \
  -buffer_name $::env(ECO_BUFFER_NAME) -net_name scan_en_buffered]
set buffer [sta::sta_to_db_inst $buffer]
set buffered_net [[$buffer findITerm Y] getNet]

# drop the serial numbers that the insertion appends to both names
$buffer rename $::env(ECO_BUFFER_NAME)
$buffered_net rename scan_en_buffered
eco_say "inserted [$buffer getName] ([[$buffer getMaster] getName]) driving [$buffered_net getName]"
puts "FIGURE eco_cells_added 1"
puts "FIGURE eco_cells_removed 0"

# clear the fill around it, so that legalization finds room at the pin
set window [expr {$dbu * $::env(ECO_FILL_WINDOW_UM)}]
lassign [$buffer getLocation] x y
set cleared 0
foreach other [$block getInsts] {
  if {![[$other getMaster] isFiller] && ![string match DECAP* [[$other getMaster] getName]]} continue
  lassign [$other getLocation] other_x other_y
  if {abs($other_x - $x) <= $window && abs($other_y - $y) <= $window} {
    odb::dbInst_destroy $other
    incr cleared
  }
}
eco_say "cleared $cleared fill and decap cells around the pin"

# legalize the buffer only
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
eco_say [format "legal %s at %.3f %.3f um, %.3f um from the pin" [$buffer getName] \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
  [expr {hypot($x - $pin_x, $y - [$pin_box yMin]) / $dbu}]]

# rip up both nets and route them again
set touched [list $port_net $buffered_net]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
eco_say "removed the wiring of [lmap net $touched {$net getName}]"
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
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
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v -remove_cells [find_physical_only_masters]

# extract as the final stage does, and time the buffered pins
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $eco_dir/6_final.spef
file delete [$block getName].totCap
read_spef $eco_dir/6_final.spef
report_net -digits 3 [get_nets [$buffered_net getName]]
report_checks -through [get_pins [$buffer getName]/Y] -path_delay min_max -unconstrained
report_worst_slack -min
report_worst_slack -max
eco_say "done"
