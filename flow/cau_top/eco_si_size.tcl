# Driver sizes of the signal-integrity ECO
# The 1.4 top is timed under the coupling estimate (couplings twice on the
# late side and not at all on the early side) at SS, and the drivers on the
# failing paths that start or end outside the partitions are sized until
# those paths meet setup. Every other cell is dont_touch. The sizes are
# written as rows of the ECO's list of fixes.
set_thread_count $::env(ECO_THREADS)

proc eco_fail {message} {
  puts "eco_si_size: FAIL: $message"
  exit 1
}

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}

# read both levels flat, so that the partitions' own wires count too
read_verilog $::env(ECO_NETLIST)
read_verilog $::env(ECO_PART_NETLIST)
link_design -hier cau_top
set block [ord::get_db_block]
foreach side {max min} factor [list $::env(ECO_LATE_FACTOR) $::env(ECO_EARLY_FACTOR)] {
  read_spef -$side -coupling_reduction_factor $factor $::env(ECO_SPEF)
  foreach part {u_part0 u_part1 u_part2 u_part3} {
    read_spef -$side -coupling_reduction_factor $factor -path $part $::env(ECO_PART_SPEF)
  }
}
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE)

# the failing paths that are not wholly inside a partition
proc failing_ends {limit} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    lappend ends $path_end
  }
  return $ends
}

set margin $::env(ECO_SETUP_MARGIN)
set ends [failing_ends $margin]
puts "eco_si_size: [llength $ends] endpoints under $margin ns before sizing, worst [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"

# free the combinational drivers on those paths, but not flops, clock cells
# or spares
set free [dict create]
foreach path_end $ends {
  foreach point [[$path_end path] pins] {
    if {[get_property $point is_port]} {
      continue
    }
    set inst [$point instance]
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[string match "spare_*" $name] || [sta::is_clock $point] || [string match "*/*" $name]
        || [regexp {^(DFF|SDF|DLL|DHL|ICG|fakeram|cau_part)} $cell]} {
      continue
    }
    dict set free $name $cell
  }
}
puts "eco_si_size: [dict size $free] drivers may be sized"
foreach inst [$block getInsts] {
  if {![dict exists $free [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 1
}

# note the hold slack behind each free driver before sizing
proc output_pin {name} {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    return $pin
  }
}
set hold_before [dict create]
dict for {name cell} $free {
  dict set hold_before $name [get_property [output_pin $name] slack_min]
}

# size only, with the margin kept in hand
repair_timing -setup -sequence size -setup_margin $margin -skip_last_gasp -skip_cell_moves -verbose
set after [failing_ends 0]
set barred 0
foreach path_end $after {
  set from [get_full_name [get_property $path_end startpoint]]
  set to [get_full_name [get_property $path_end endpoint]]
  if {![regexp {^(u_part\d)/} $from -> first] || ![regexp {^(u_part\d)/} $to -> last] || $first ne $last} {
    incr barred
    puts "eco_si_size: still failing [format %.1f [get_property $path_end slack]] ps from $from to $to"
  }
}
puts "eco_si_size: $barred of them start or end outside a partition"
puts "eco_si_size: [llength $after] endpoints under 0 ns after sizing, worst [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
puts "eco_si_size: worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# Take back a size that makes hold fail behind it at this corner, since
# hold is read with no coupling at all on the early side.
set reverted 0
dict for {name cell} $free {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq $cell} {
    continue
  }
  set before [dict get $hold_before $name]
  set after [get_property [output_pin $name] slack_min]
  if {$after < 0 && $after < $before} {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    incr reverted
    puts "eco_si_size: $name back to $cell, hold behind it [format %.1f $before] to [format %.1f $after] ps"
  }
}
puts "eco_si_size: $reverted sizes taken back for hold, worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"

# write the sizes as fixes
set out [open $::env(ECO_OUT) w]
set sized 0
dict for {name cell} $free {
  set inst [$block findInst $name]
  set now [[$inst getMaster] getName]
  if {$now ne $cell} {
    puts $out "size\t$name\t$now\t-\tdriver on a failing path, from $cell"
    incr sized
  }
}
close $out
puts "eco_si_size: $sized drivers sized"
