# Hold cells trimmed to the margin

# The hold repair pads in whole cells and for the worse edge, and the global
# routes of its cells add wire after it, so the ends that it mends come out
# 10 to 25 ps past its margin. Each hold cell is taken out where the rest of
# the chain still meets the margin in func and shift at the fast corner, and
# else made as small as that allows. Setup only gains by either.
set trim_target $::env(CAU_HOLD_TRIM_TARGET)
set trim_guard 1.0
set ::hold_trim_sizes {HB4xp67 HB3xp67 HB2xp67 HB1xp67}

proc trim_say {text} {
  puts "hold_trim: $text"
}

# worst hold slack through a pin over func and shift
proc hold_slack {pin} {
  set worst 1e9
  foreach mode {func shift} {
    set_mode $mode
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  set_mode func
  return $worst
}

# the cell's own delay at the fast corner, the larger of its two edges
proc cell_delay {inst_name} {
  set input [get_pins $inst_name/A]
  set output [get_pins $inst_name/Y]
  set delay 0.0
  foreach edge {rise fall} {
    set from [get_property $input arrival_min_$edge]
    set to [get_property $output arrival_min_$edge]
    if {[string is double -strict $from] && [string is double -strict $to] && abs($to) < 1e20 && abs($from) < 1e20} {
      set delay [expr {max($delay, $to - $from)}]
    }
  }
  return $delay
}

proc smaller_cells {master_name} {
  if {![regexp {^(HB[1-4]xp67|BUFx[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
    return {}
  }
  set sizes $::hold_trim_sizes
  set index [lsearch $sizes $size]
  set smaller {}
  foreach name [lrange $sizes [expr {$index < 0 ? 0 : $index + 1}] end] {
    lappend smaller ${name}_ASAP7_75t_$flavour
  }
  return $smaller
}

set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && [llength [$inst getITerms]] > 0} {
    lappend cells [$inst getName]
  }
}
set before [llength $cells]
set area_before 0.0
foreach name $cells {
  set master [[$block findInst $name] getMaster]
  set area_before [expr {$area_before + [$master getWidth] * [$master getHeight] / 1e6}]
}
trim_say [format "%d hold cells, %.1f um2, trimmed to %.1f ps in func and shift" $before $area_before $trim_target]

# Go over the cells again while a pass still changes some, since taking
# one cell out of a chain moves the slack of the others.
set removed 0
set resized 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set changes [expr {$removed + $resized}]
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [get_pins $name/Y]
    set slack [hold_slack $output]
    if {$slack >= 1e8} continue

    # take the cell out where the rest still meets the target
    if {$slack - [cell_delay $name] - $trim_guard >= $trim_target} {
      remove_buffers $name
      incr removed
      continue
    }

    # else make it as small as the target allows
    set master_name [[$inst getMaster] getName]
    foreach smaller [smaller_cells $master_name] {
      replace_cell [get_cells $name] [get_lib_cells */$smaller]
      if {[hold_slack [get_pins $name/Y]] < $trim_target} {
        replace_cell [get_cells $name] [get_lib_cells */$master_name]
        break
      }
      set master_name $smaller
      incr resized
    }
  }
  trim_say "pass $pass: [expr {$removed + $resized - $changes}] changes"
  if {$removed + $resized == $changes} break
}

# Join two hold cells in a row into one larger cell where that one still
# meets the target: the first cell grows a size at a time while the second
# is taken out.
proc load_hold_cell {name} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match hold* [[lindex $loads 0] getName]]} {
    return [[lindex $loads 0] getName]
  }
  return ""
}

set joined 0
foreach name $cells {
  set first [$block findInst $name]
  if {$first eq "NULL"} continue
  set second [load_hold_cell $name]
  if {$second eq ""} continue
  set slack [hold_slack [get_pins $second/Y]]
  set spare [expr {$slack - [cell_delay $second] - $trim_guard - $trim_target}]
  set master_name [[$first getMaster] getName]
  if {![regexp {^HB([1-4])xp67_ASAP7_75t_(\w+)$} $master_name -> size flavour]} continue
  set gain [expr {[cell_delay $name]}]
  for {set larger [expr {$size + 1}]} {$larger <= 4} {incr larger} {
    replace_cell [get_cells $name] [get_lib_cells */HB${larger}xp67_ASAP7_75t_$flavour]
    if {$spare + [cell_delay $name] - $gain >= 0} break
  }
  if {$larger > 4} {
    replace_cell [get_cells $name] [get_lib_cells */$master_name]
    continue
  }
  remove_buffers $second
  if {[hold_slack [get_pins $name/Y]] < $trim_target} {
    trim_say "joining $name and $second left [hold_slack [get_pins $name/Y]] ps"
  }
  incr joined
}
trim_say "$joined pairs joined into one cell"

set after 0
set area_after 0.0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr after
    set area_after [expr {$area_after + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
  }
}
trim_say [format "%d removed, %d size steps down, %d hold cells left, %.1f um2" $removed $resized $after $area_after]
