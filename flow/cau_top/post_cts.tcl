# Top after the clock tree

source [file join $::env(CAU_FLOW_DIR) clock_roots.tcl]
set block [ord::get_db_block]
set pad_cell BUFx2_ASAP7_75t_L
set tolerance 10.0

proc cts_say {text} {
  puts "post_cts: $text"
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tell whether a clock net hangs below the named net through buffers alone.
proc hangs_below {net root_name} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[$net getName] eq $root_name} {
      return 1
    }
    lassign [net_origin_step $net] inst
    if {$inst eq ""} {
      return 0
    }
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
  return 0
}

proc net_origin_step {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_buffer [[$inst getMaster] getName]]} {
        return [list $inst]
      }
    }
  }
  return {}
}

# hang each SRAM on the leaf net of the nearest flop of its own clock
set sram_index 0
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center [$inst getBBox]]]
  }
}
dict for {sram net_name} $::sram_clock_nets {
  set pin [[$block findInst $sram] findITerm clk]
  lassign [center [$pin getBBox]] pin_x pin_y
  set nearest [lsort -integer -index 3 [lmap entry $flops {
    lassign $entry inst x y
    list $inst $x $y [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  }]]
  set leaf NULL
  foreach entry [lrange $nearest 0 199] {
    set net [[[lindex $entry 0] findITerm CLK] getNet]
    if {[hangs_below $net $net_name]} {
      set leaf $net
      break
    }
  }
  if {$leaf eq "NULL"} {
    utl::warn FLW 10 "no flop of $net_name near $sram, its clock pin goes back on the root"
    $pin connect [$block findNet $net_name]
    continue
  }

  # Drive the SRAM from a copy of that leaf's buffer on the same parent net.
  # Its clock pin would slow the leaf's edge at the flops beyond the limit.
  set leaf_buffer [lindex [net_origin_step $leaf] 0]
  if {$leaf_buffer eq ""} {
    $pin connect $leaf
    continue
  }
  set parent [[lindex [input_iterms $leaf_buffer] 0] getNet]
  set copy [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_buffer_$sram_index"]
  set copy_net [odb::dbNet_create $block "sram_clock_$sram_index"]
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $copy_net
  incr sram_index
  $pin connect $copy_net
  $copy setLocation $pin_x $pin_y
  $copy setPlacementStatus PLACED
  cts_say "$sram on a copy of [$leaf_buffer getName], beside [$leaf getName]"
}
global_connect
detailed_placement
estimate_parasitics -placement

# Mean clock arrival at the register clock pins of each tree, and the clock
# tree delay inside the partitions, as their slow view gives it.
proc mean_arrivals {} {
  set sum {core 0.0 fabric 0.0}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} continue
    set tree [clock_domain [$db_pin getNet]]
    if {$tree ni {core fabric}} continue
    dict incr count $tree
    dict set sum $tree [expr {[dict get $sum $tree] + [get_property $pin arrival_max_rise]}]
  }
  dict for {tree total} $sum {
    dict set means $tree [expr {$total / [dict get $count $tree]}]
  }
  return $means
}

# Clock tree delay inside a partition, from the max_clock_tree_path table
# of its slow view at the given slew on its clock pin.
proc partition_tree_delay {slew} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {![string match *cau_part_slow.lib $lib]} continue
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "post_cts: no max_clock_tree_path in $lib"
    }
    set values [split $values ,]
    set slews 0
    if {$template ne "scalar"} {
      regexp "lu_table_template\\($template\\)\\s*\\x7b\\s*variable_1\\s*:\\s*\\w+;\\s*index_1\\(\"(\[^\"\]+)\"" $text -> slews
      set slews [split $slews ,]
    }
    for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
    if {[llength $slews] < 2} {
      return [lindex $values 0]
    }
    set low [lindex $slews [expr {$index - 1}]]
    set high [lindex $slews $index]
    set share [expr {double($slew - $low) / ($high - $low)}]
    set first [lindex $values [expr {$index - 1}]]
    return [expr {$first + $share * ([lindex $values $index] - $first)}]
  }
  error "post_cts: no slow view of cau_part among SLOW_LIB_FILES"
}

proc mux_output_arrival {mux} {
  set net [output_net [[ord::get_db_block] findInst $mux]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    }
  }
}

# Put one delay buffer right after a clock multiplexer.
proc pad_tree {mux cell} {
  set inst [[ord::get_db_block] findInst $mux]
  set net [output_net $inst]
  lassign [center [$inst getBBox]] x y
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  estimate_parasitics -placement
}

set muxes [find_clock_muxes]

# Drive each partition's clock from a strong buffer at its multiplexer. The
# tree builder may put the root of a one-sink tree beside the partition, and
# a BUFx2 pad at the multiplexer then drove the 29 fF wire to it at 146 ps of
# slew, which made u_part2 149 ps later than u_part3 once routed. The pads
# below go in ahead of this buffer.
set root_cell BUFx12_ASAP7_75t_L
foreach part {0 1 2 3} {
  pad_tree [dict get $muxes part$part] $root_cell
}
cts_say "partition trees driven by $root_cell at their multiplexers"

# link the chains leaf by leaf before hold is repaired
source [file join $::env(CAU_FLOW_DIR) scan_reorder.tcl]

# Balance the partitions' registers to the top's core registers in func:
# first delay the core tree while any partition is later, then each
# partition until it is no earlier.
proc partition_lags {} {
  set core [dict get [mean_arrivals] core]
  foreach part {0 1 2 3} {
    set pin [get_pins u_part$part/clk]
    set inner [partition_tree_delay [get_property $pin slew_max_rise]]
    dict set lags $part [expr {$core - [get_property $pin arrival_max_rise] - $inner}]
  }
  return $lags
}
for {set pads 0} {$pads < 40} {incr pads} {
  set lags [partition_lags]
  if {[tcl::mathfunc::min {*}[dict values $lags]] > -$tolerance} break
  pad_tree [dict get $muxes core] $pad_cell
}
cts_say "core tree padded by $pads buffers"
foreach part {0 1 2 3} {
  for {set pads 0} {$pads < 40} {incr pads} {
    set lag [dict get [partition_lags] $part]
    if {$lag < $tolerance} break
    pad_tree [dict get $muxes part$part] $pad_cell
  }
  cts_say [format "u_part$part padded by %d buffers, its registers %.1f ps behind the core registers" $pads [expr {-$lag}]]
}

# In shift both trees of the top take scan_clk_top, so the fabric tree is
# delayed to the core tree, counted from each multiplexer's output.
proc tree_lag {muxes} {
  set means [mean_arrivals]
  set core [expr {[dict get $means core] - [mux_output_arrival [dict get $muxes core]]}]
  set fabric [expr {[dict get $means fabric] - [mux_output_arrival [dict get $muxes fabric]]}]
  return [expr {$core - $fabric}]
}
for {set pads 0} {$pads < 40} {incr pads} {
  set lag [tree_lag $muxes]
  if {$lag < $tolerance} break
  pad_tree [dict get $muxes fabric] $pad_cell
}
cts_say [format "fabric tree padded by %d buffers, %.1f ps behind the core tree in shift" $pads $lag]

# Repair setup and hold with the constraints read again. The SRAMs already
# hang on their own clock's leaves, so the shared step moves no macro.
# Hold is left to the global routes, where the wires are known: repaired
# here on placement estimates, the cost inputs got two more buffers each
# than the global routes showed them to need.
set ::clock_tree_built 1
read_sdc $::env(CAU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# Balance the top's trees in shift, and leave shift hold to the global
# routes. Until the repair there buffers the long wire from scan_clk_top to
# the clock multiplexers, its slow edge puts 40 ps between the early and late
# arrivals at the fast corner. Port paths get no common-path credit for it,
# so a repair here padded every cost input with two buffers that sign-off
# does not need.
set ::shift_parasitics -placement
set ::shift_repair_hold 0
source [file join $::env(CAU_FLOW_DIR) shift_hold.tcl]
detailed_placement

# time the repaired tree by kind of path
estimate_parasitics -placement
set ::env(CAU_TIMING_STAGE) 4_1_cts
source $::env(CAU_FLOW_DIR)/timing_summary.tcl
