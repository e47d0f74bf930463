# Top hold ECO on the routed database

set eco_dir $::env(ECO_DIR)
set_thread_count $::env(ECO_THREADS)

source $::env(ECO_SCRIPTS_DIR)/util.tcl

proc eco_say {text} {
  puts "eco_hold: $text"
}

# load the fast corner and the routed top
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
eco_say "read [llength [$block getInsts]] instances from $::env(ECO_DB_IN)"

# time shift mode at the fast corner
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(ECO_SPEF)] && [file exists $::env(ECO_SPEF)]} {
  read_spef $::env(ECO_SPEF)
  eco_say "read parasitics from $::env(ECO_SPEF)"
} else {
  estimate_parasitics -global_routing
  eco_say "no parasitics given, timing on estimated wires"
}

# read the failing inputs
# The list comes from the sign-off's timing of the routed top before the ECO,
# with each input's worst hold slack over every mode and corner and the
# slack that it must reach, so only the inputs that fail there are repaired.
set endpoints {}
set handle [open $::env(ECO_HOLD_LIST)]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} continue
  lassign [split $line "\t"] pin_name slack scene line_target kind
  # An output port is repaired at the input of the buffer that drives it.
  if {[string match port:* $pin_name]} {
    set port [$block findBTerm [string range $pin_name 5 end]]
    if {$port eq "NULL"} {
      error "no port $pin_name in the routed top"
    }
    set iterm NULL
    foreach driver [[$port getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set iterm $input
        }
      }
    }
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "no buffer drives $pin_name"
    }
    lappend endpoints [list $iterm $slack $scene $line_target $kind]
    continue
  }
  set slash [string last / $pin_name]
  set inst_name [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name in the routed top"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name in the routed top"
  }
  lappend endpoints [list $iterm $slack $scene $line_target $kind]
}
close $handle
set repairs [lsearch -all -inline -index 4 $endpoints repair]
eco_say "[llength $repairs] inputs and ports fail hold below their targets in the sign-off's timing, [expr {[llength $endpoints] - [llength $repairs]}] more are watched"

proc min_arrival {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  set times {}
  foreach property {arrival_min_rise arrival_min_fall} {
    set time [get_property $pin $property]
    if {$time ne "" && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "no hold arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::min {*}$times]
}

# With nothing to repair the routed database is written again unchanged.
if {[llength $repairs] == 0} {
  eco_say "no input to repair, the routed top stands as it is"
  puts "FIGURE eco_cells_added 0"
  puts "FIGURE eco_inputs_repaired 0"
} else {
  # clear the rows and open incremental routing
  remove_fillers
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental

  # lock every placed cell
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  eco_say "locked [llength $locked] placed cells"

  # insert the delay chains
  # Each end gets delay cells, one at a time, until its earliest arrival
  # has moved by what the sign-off found missing plus the target. A chain
  # takes load off its net and so speeds up the other loads, so every end
  # that the list holds is estimated again after each round from the
  # sign-off's slack and its own change of arrival, and the ends that fall
  # under their target take the next round. insert_buffer needs both names,
  # or it crashes.
  set delay_cell $::env(ECO_DELAY_CELL)
  set max_stages $::env(ECO_MAX_STAGES)
  set touched_nets {}
  set added {}
  set index 0
  # Watched pins that the timer gives no hold arrival, such as some SRAM
  # inputs, are left out.
  set first_arrival {}
  set watched {}
  foreach entry $endpoints {
    if {[catch {min_arrival [lindex $entry 0]} arrival]} {
      if {[lindex $entry 4] eq "repair"} {
        error $arrival
      }
      continue
    }
    dict set first_arrival [lindex $entry 0] $arrival
    lappend watched $entry
  }
  eco_say "[llength $watched] ends watched with their arrivals"
  set round_list {}
  foreach entry $repairs {
    lassign $entry iterm slack scene line_target
    lappend round_list [list $iterm $slack $scene [expr {$line_target - $slack}]]
  }
  set repaired 0
  set max_rounds 4
  if {[info exists ::env(ECO_MAX_ROUNDS)]} {
    set max_rounds $::env(ECO_MAX_ROUNDS)
  }
  for {set round 1} {[llength $round_list] > 0} {incr round} {
    if {$round > $max_rounds} {
      error "[llength $round_list] ends still under their target after $max_rounds rounds"
    }
    foreach entry $round_list {
      lassign $entry iterm slack scene needed
      set before [min_arrival $iterm]
      lappend touched_nets [$iterm getNet]
      set load_pin [sta::db_to_sta_pin $iterm]
      set gained 0.0
      set stages 0
      while {$gained < $needed && $stages < $max_stages} {
        set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [list $load_pin] \
          -buffer_name eco_hold_buf_$index -net_name eco_hold_net_$index]
        set buffer_inst [sta::sta_to_db_inst $buffer]
        lappend added $buffer_inst
        set load_pin [sta::db_to_sta_pin [$buffer_inst findITerm A]]
        incr index
        incr stages
        set gained [expr {[min_arrival $iterm] - $before}]
      }
      incr repaired
      eco_say [format "round %d: %-60s %6.1f ps in %-14s %d stages, %5.1f ps later" $round \
        [get_full_name [sta::db_to_sta_pin $iterm]] $slack $scene $stages $gained]
      if {$gained < $needed} {
        error "[get_full_name [sta::db_to_sta_pin $iterm]] gained $gained ps of the $needed ps needed"
      }
    }

    # estimate every listed end again
    set round_list {}
    foreach entry $watched {
      lassign $entry iterm slack scene line_target
      set estimate [expr {$slack + [min_arrival $iterm] - [dict get $first_arrival $iterm]}]
      if {$estimate < $line_target - 0.05} {
        lappend round_list [list $iterm $estimate $scene [expr {$line_target - $estimate}]]
      }
    }
    eco_say "round $round: [llength $round_list] ends fell under their target"
  }
  eco_say "inserted [llength $added] $delay_cell cells in $repaired repairs"
  puts "FIGURE eco_cells_added [llength $added]"
  puts "FIGURE eco_inputs_repaired $repaired"

  # legalize the new cells only
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # rip up the changed nets
  # insert_buffer already drops the detailed wires of the nets that it splits,
  # so this normally finds nothing left to remove.
  set ripped 0
  foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  eco_say "removed the wiring of $ripped nets"

  # route again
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
}

# write the database
write_db $eco_dir/6_final.odb

# write the exchange views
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
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min
eco_say "done"
