# Top power recovery on the routed database

set eco_dir $::env(ECO_DIR)
set_thread_count $::env(ECO_THREADS)
set started [clock seconds]

source $::env(ECO_SCRIPTS_DIR)/util.tcl

proc recovery_say {text} {
  puts "power_recovery: $text"
}

# load every corner and the routed top
foreach corner {SLOW FAST TYPICAL} {
  foreach library $::env(ECO_${corner}_LIBS) {
    read_liberty $library
  }
}
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
recovery_say "read [llength [$block getInsts]] instances from $::env(ECO_DB_IN)"
read_spef -name routed $::env(ECO_SPEF)
recovery_say "read parasitics from $::env(ECO_SPEF)"

# Time every mode at SS and FF, each mode with its own constraints. The
# scenes come before the constraints, whose port delays count from the clock
# arrivals that the scenes give. Power is read at TT in a mode of its own, so
# that its scene takes no part in the choice of func's reference registers.
set ::clock_tree_built 1
set modes $::env(ECO_MODES)
suppress_message STA 1556
set slow_scenes {}
set fast_scenes {}
foreach mode [concat $modes power] {
  set_mode $mode
  if {$mode eq "power"} {
    define_scene power_TT -mode power -liberty $::env(ECO_TYPICAL_LIBS) -spef routed
    set sdc func
  } else {
    define_scene ${mode}_SS -mode $mode -liberty $::env(ECO_SLOW_LIBS) -spef routed
    define_scene ${mode}_FF -mode $mode -liberty $::env(ECO_FAST_LIBS) -spef routed
    lappend slow_scenes ${mode}_SS
    lappend fast_scenes ${mode}_FF
    set sdc $mode
  }
  read_sdc $::env(ECO_SDC_DIR)/$sdc.sdc
  set_propagated_clock [all_clocks]
  recovery_say "mode $mode timed with $sdc.sdc"
}
set timing_scenes [concat $slow_scenes $fast_scenes]

# Setup at SS and hold at both corners may not fall below these floors. An
# end that is already below one may not get worse by more than the tolerance.
set guard $::env(ECO_GUARD)
set setup_floor [expr {$::env(ECO_SETUP_MARGIN) + $guard}]
set hold_floor [expr {$::env(ECO_HOLD_MARGIN) + $guard}]
set tolerance 0.01
recovery_say "floors: setup $setup_floor ps at SS, hold $hold_floor ps at SS and FF, guard $guard ps"

proc timing_figures {tag} {
  foreach mode $::modes {
    foreach corner {SS FF} {
      set scene ${mode}_$corner
      set setup [worst_slack -max -scene $scene]
      set hold [worst_slack -min -scene $scene]
      recovery_say [format "%-6s %-8s %s  setup %8.2f ps  hold %7.2f ps" $tag $mode $corner $setup $hold]
      puts [format "FIGURE %s_setup_%s_%s %.2f" $tag $mode $corner $setup]
      puts [format "FIGURE %s_hold_%s_%s %.2f" $tag $mode $corner $hold]
    }
  }
}

# Power at TT with the default activity, in mW, and leakage in uW.
proc power_figures {tag} {
  set_mode power
  set groups [sta::design_power power_TT]
  set_mode [lindex $::modes 0]
  lassign [lrange $groups 0 3] internal switching leakage total
  lassign [lrange $groups 16 19] macro_internal macro_switching macro_leakage macro_total
  set figures [dict create \
    total_mw [expr {$total * 1e3}] \
    leakage_uw [expr {$leakage * 1e6}] \
    cells_total_mw [expr {($total - $macro_total) * 1e3}] \
    cells_leakage_uw [expr {($leakage - $macro_leakage) * 1e6}]]
  recovery_say [format "%-6s TT power %.4f mW, leakage %.2f uW; without the SRAMs %.4f mW, leakage %.2f uW" $tag \
    [dict get $figures total_mw] [dict get $figures leakage_uw] \
    [dict get $figures cells_total_mw] [dict get $figures cells_leakage_uw]]
  dict for {name value} $figures {
    puts [format "FIGURE %s_power_%s %.4f" $tag $name $value]
  }
  return $figures
}

proc flavour_of {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

proc is_logic_master {master} {
  expr {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

# Cell area and count of each flavour among the top's own logic cells.
proc flavour_figures {tag} {
  set area {SL 0.0 L 0.0 R 0.0}
  set count {SL 0 L 0 R 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_logic_master $master]} continue
    set flavour [flavour_of [$master getName]]
    if {$flavour eq ""} continue
    dict set area $flavour [expr {[dict get $area $flavour] + \
      double([$master getWidth]) * [$master getHeight] / $::micron / $::micron}]
    dict incr count $flavour
  }
  set total_area [tcl::mathop::+ {*}[dict values $area]]
  set total_count [tcl::mathop::+ {*}[dict values $count]]
  set share [expr {100.0 * [dict get $area SL] / $total_area}]
  recovery_say [format "%-6s cells %d, area %.2f um2: SLVT %.2f%% of area (%d cells, %.2f%%), LVT %.2f%%, RVT %.2f%%" \
    $tag $total_count $total_area $share [dict get $count SL] [expr {100.0 * [dict get $count SL] / $total_count}] \
    [expr {100.0 * [dict get $area L] / $total_area}] [expr {100.0 * [dict get $area R] / $total_area}]]
  puts [format "FIGURE %s_slvt_area_percent %.2f" $tag $share]
  puts [format "FIGURE %s_cell_area_um2 %.2f" $tag $total_area]
}

proc electrical_counts {} {
  set counts {}
  foreach mode $::modes {
    set_mode $mode
    lappend counts [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
  }
  set_mode [lindex $::modes 0]
  return $counts
}

# Ends of a scene below a floor, each with its worst slack.
proc ends_below {scene side floor} {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max $floor \
    -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
  return $ends
}

proc scene_kept {scene side floor} {
  set worst [worst_slack -$side -scene $scene]
  if {$worst >= $floor} {
    return 1
  }
  set before [dict get $::baseline $scene $side]
  dict for {name slack} [ends_below $scene $side $floor] {
    if {![dict exists $before $name] || $slack < [dict get $before $name] - $::tolerance} {
      return 0
    }
  }
  return 1
}

# Tell whether every margin holds, and count what failed first.
proc margins_kept {} {
  foreach scene $::slow_scenes {
    if {![scene_kept $scene max $::setup_floor]} {
      dict incr ::refusals "setup in $scene"
      return 0
    }
  }
  foreach scene $::timing_scenes {
    if {![scene_kept $scene min $::hold_floor]} {
      dict incr ::refusals "hold in $scene"
      return 0
    }
  }
  foreach count [electrical_counts] limit $::electrical_baseline {
    if {$count > $limit} {
      dict incr ::refusals "slew or capacitance"
      return 0
    }
  }
  return 1
}

proc say_refusals {tag} {
  set text [join [lmap {reason count} $::refusals {format "%d %s" $count $reason}] ", "]
  recovery_say "$tag: checks failed on [expr {$text eq "" ? "nothing" : $text}]"
  set ::refusals {}
}

proc apply_moves {moves} {
  foreach move $moves {
    lassign $move inst from to
    replace_cell $inst $to
  }
}

proc undo_moves {moves} {
  foreach move [lreverse $moves] {
    lassign $move inst from to
    replace_cell $inst $from
  }
}

# Make a batch of moves and keep it if every margin holds; otherwise take it
# back and try each half. Returns the moves kept.
proc try_moves {moves} {
  if {[llength $moves] == 0} {
    return {}
  }
  apply_moves $moves
  incr ::checks
  if {[margins_kept]} {
    return $moves
  }
  undo_moves $moves
  if {[llength $moves] == 1} {
    return {}
  }
  set half [expr {[llength $moves] / 2}]
  set kept [try_moves [lrange $moves 0 $half-1]]
  lappend kept {*}[try_moves [lrange $moves $half end]]
  return $kept
}

# Try the moves a batch at a time, and stop once a limit is kept, if given.
proc try_in_batches {tag moves size {limit 0}} {
  set kept {}
  set count [llength $moves]
  for {set first 0} {$first < $count} {incr first $size} {
    if {$limit > 0 && [llength $kept] >= $limit} {
      recovery_say "$tag: stopped at $limit kept"
      break
    }
    lappend kept {*}[try_moves [lrange $moves $first [expr {$first + $size - 1}]]]
    set done [expr {min($first + $size, $count)}]
    if {$done % ($size * 10) == 0 || $done == $count} {
      recovery_say "$tag: $done of $count tried, [llength $kept] kept, $::checks timing checks"
    }
  }
  if {$limit > 0 && [llength $kept] > $limit} {
    undo_moves [lrange $kept $limit end]
    set kept [lrange $kept 0 [expr {$limit - 1}]]
  }
  return $kept
}

# the figures before
timing_figures before
set power_before [power_figures before]
flavour_figures before
report_power -scene power_TT

# Leave alone every cell on a clock network in any mode, clock gates and
# multiplexers included, the buffers and inverters of the scan_en and
# test_mode trees, the spare cells and anything marked dont_touch.
set protected {}
foreach mode $modes {
  set_mode $mode
  foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin clocks] ne ""} {
        dict set protected [get_full_name $inst] clock
        break
      }
    }
  }
}
set_mode [lindex $modes 0]

foreach port {scan_en test_mode} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      if {[dict exists $protected [$inst getName]]} continue
      dict set protected [$inst getName] $port
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $protected $name]} continue
  if {[string match scan_en_buffer_* $name]} {
    dict set protected $name scan_en
  } elseif {[string match spare_* $name]} {
    dict set protected $name spare
  } elseif {[$inst isDoNotTouch]} {
    dict set protected $name dont_touch
  }
}
set reasons {}
dict for {name reason} $protected {
  dict incr reasons $reason
}
recovery_say "left alone: [join [lmap {reason count} $reasons {format "%d %s" $count $reason}] ", "]"

# The flow's dont-use list bars some flavours and sizes.
set dont_use_patterns $::env(ECO_DONT_USE)
proc usable {master_name} {
  foreach pattern $::dont_use_patterns {
    if {[string match $pattern $master_name]} {
      return 0
    }
  }
  return [expr {[$::db findMaster $master_name] ne "NULL" && [llength [get_lib_cells -quiet */$master_name]] > 0}]
}

# Worst setup slack at each candidate's outputs over every mode.
proc output_slack {inst} {
  set worst 1e30
  foreach mode $::modes {
    set_mode $mode
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# collect the candidates
set candidates {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[dict exists $protected $name]} continue
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  if {![is_logic_master $master] || [string match TIE* [$master getName]]} continue
  if {[flavour_of [$master getName]] eq ""} continue
  lappend candidates $inst
}
set slacks {}
foreach inst $candidates {
  dict set slacks $inst [output_slack $inst]
}
set_mode [lindex $modes 0]
recovery_say "[llength $candidates] candidate cells"

# record the ends already below a floor, and the electrical violations
set baseline {}
foreach scene $slow_scenes {
  dict set baseline $scene max [ends_below $scene max $setup_floor]
}
foreach scene $timing_scenes {
  dict set baseline $scene min [ends_below $scene min $hold_floor]
}
set electrical_baseline [electrical_counts]
dict for {scene sides} $baseline {
  dict for {side ends} $sides {
    if {[dict size $ends] > 0} {
      recovery_say "$scene: [dict size $ends] ends already below the [expr {$side eq "max" ? "setup" : "hold"}] floor may not get worse"
    }
  }
}
recovery_say "slew and capacitance violations by mode: $electrical_baseline"

# Swap flavours, most slack first. SLVT goes to RVT, or to LVT where RVT
# does not fit, and LVT goes to RVT. Vt flavours of a cell share footprint
# and pins, so the routing stays as it is.
proc flavour_moves {targets} {
  set moves {}
  foreach inst $::candidates {
    set from [get_property $inst ref_name]
    set flavour [flavour_of $from]
    if {![dict exists $targets $flavour]} continue
    set to [regsub {_ASAP7_75t_(SL|L|R)$} $from _ASAP7_75t_[dict get $targets $flavour]]
    if {![usable $to]} continue
    set slack [dict get $::slacks $inst]
    if {$slack < $::setup_floor} continue
    lappend moves [list $inst $from $to $slack]
  }
  return [lsort -real -decreasing -index 3 $moves]
}

set checks 0
set refusals {}
set moves [flavour_moves {SL R L R}]
recovery_say "[llength $moves] cells may swap flavour"
set swapped [try_in_batches "flavour swaps" $moves 64]
recovery_say "first pass: [llength $swapped] cells swapped in $checks timing checks"
set second [try_in_batches "SLVT to LVT" [flavour_moves {SL L}] 64]
lappend swapped {*}$second
recovery_say "second pass: [llength $second] SLVT cells to LVT, $checks timing checks in all"
say_refusals "flavour swaps"
set swap_counts {}
foreach move $swapped {
  lassign $move inst from to
  dict incr swap_counts "[flavour_of $from] to [flavour_of $to]"
}
dict for {pair count} $swap_counts {
  recovery_say "swapped $pair: $count cells"
  puts "FIGURE swapped_[string map {" " _} $pair] $count"
}
set power_swapped [power_figures swapped]

# Downsizing: each remaining candidate takes the next smaller size of its
# own cell and flavour, with the same pins. This is measured in the timer
# first, since a smaller cell changes its footprint and so its wiring.
set sizes {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Z0-9]+?)x[0-9p]+[a-zA-Z]*_ASAP7_75t_(SL|L|R)$} $name -> base flavour]} continue
    if {![usable $name]} continue
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    dict lappend sizes "$base $flavour $pins" [list $name [expr {[$master getWidth] * [$master getHeight]}]]
  }
}
proc smaller_size {master} {
  set name [$master getName]
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+[a-zA-Z]*_ASAP7_75t_(SL|L|R)$} $name -> base flavour]} {
    return ""
  }
  set key "$base $flavour [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]"
  if {![dict exists $::sizes $key]} {
    return ""
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set best ""
  set best_area 0
  foreach entry [dict get $::sizes $key] {
    lassign $entry other other_area
    if {$other_area < $area && $other_area > $best_area} {
      set best $other
      set best_area $other_area
    }
  }
  return $best
}
proc master_area {name} {
  set master [$::db findMaster $name]
  expr {[$master getWidth] * [$master getHeight]}
}
set moves {}
foreach inst $candidates {
  set from [get_property $inst ref_name]
  set to [smaller_size [$db findMaster $from]]
  if {$to eq ""} continue
  set slack [dict get $slacks $inst]
  if {$slack < $setup_floor} continue
  lappend moves [list $inst $from $to [expr {[master_area $from] - [master_area $to]}]]
}
set moves [lsort -integer -decreasing -index 3 $moves]

# Bound the saving first: every candidate with setup slack takes its smaller
# size at once, with no timing check, and is taken back.
apply_moves $moves
set power_bound [power_figures bound]
undo_moves $moves
set bound_mw [expr {[dict get $power_swapped total_mw] - [dict get $power_bound total_mw]}]
set bound_uw [expr {[dict get $power_swapped leakage_uw] - [dict get $power_bound leakage_uw]}]
recovery_say [format "downsizing all %d cells that have a smaller size would save at most %.4f mW (%.2f%% of the cells' own power), %.2f uW of leakage, at TT" \
  [llength $moves] $bound_mw [expr {100.0 * $bound_mw / [dict get $power_swapped cells_total_mw]}] $bound_uw]
puts [format "FIGURE downsizing_bound_mw %.4f" $bound_mw]

# Downsize only as many cells as asked, those that shrink most first. The
# cells that keep every margin are found in the timer, then taken back, so
# that only they mark their nets for the incremental routing when they are
# made again.
if {$::env(ECO_DOWNSIZE) > 0} {
  set checks 0
  set downsized [try_in_batches downsizing $moves 64 $::env(ECO_DOWNSIZE)]
  say_refusals downsizing
  undo_moves $downsized
} else {
  set downsized {}
}
if {[llength $downsized] > 0} {
  remove_fillers
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental
  apply_moves $downsized

  # legalize the smaller cells only
  set moved [dict create]
  foreach move $downsized {
    dict set moved [get_full_name [lindex $move 0]] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moved [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # rip up the nets of the smaller cells and route them again
  set touched {}
  foreach move $downsized {
    foreach iterm [[sta::sta_to_db_inst [lindex $move 0]] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  set ripped 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  recovery_say "[llength $downsized] cells downsized, the wiring of their $ripped nets removed"
  global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $eco_dir/eco_route_drc.rpt -verbose 1
  if {![design_is_routed]} {
    error "the design has unrouted nets after the ECO"
  }
  set antenna_count [check_antennas -report_file $eco_dir/eco_antennas.log]
  recovery_say "antenna violations after routing: $antenna_count"
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
} else {
  recovery_say "no cell downsized"
}
puts "FIGURE downsized [llength $downsized]"

# extract as the final stage does, and time the result on it
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $eco_dir/6_final.spef
file delete [$block getName].totCap
read_spef $eco_dir/6_final.spef

# the figures after
timing_figures after
set power_after [power_figures after]
flavour_figures after
report_power -scene power_TT
set saving [expr {[dict get $power_before total_mw] - [dict get $power_after total_mw]}]
set leakage_saving [expr {[dict get $power_before leakage_uw] - [dict get $power_after leakage_uw]}]
recovery_say [format "saved %.4f mW at TT (%.2f%% of the cells' own %.4f mW), leakage %.2f uW (%.2f%% of the cells' own %.2f uW)" \
  $saving [expr {100.0 * $saving / [dict get $power_before cells_total_mw]}] [dict get $power_before cells_total_mw] \
  $leakage_saving [expr {100.0 * $leakage_saving / [dict get $power_before cells_leakage_uw]}] \
  [dict get $power_before cells_leakage_uw]]

# The extracted wiring must keep the margins too, or nothing is written.
if {![margins_kept]} {
  say_refusals "after extraction"
  error "power_recovery: the extracted layout does not keep the margins"
}
recovery_say "the extracted layout keeps every margin"

# write the database and the exchange views
write_db $eco_dir/6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v -remove_cells [find_physical_only_masters]
recovery_say "done in [expr {[clock seconds] - $started}] s"
