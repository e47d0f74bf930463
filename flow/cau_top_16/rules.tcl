# Routing rules and driver floors of the planned classes

proc rules_say {text} {
  puts "rules: $text"
}

# rules of the plan, in multiples of each layer's spacing
proc create_rules {} {
  set tech [[ord::get_db] getTech]
  foreach {name factor} {CLK_S4 4 CLK_S3 3 CLK_S2 2 QUIET_S3 3 SIG_S2 2} {
    if {[[ord::get_db_block] findNonDefaultRule $name] ne "NULL" || [$tech findNonDefaultRule $name] ne "NULL"} {
      continue
    }
    create_ndr -name $name -spacing [list M2:M7 *$factor]
    rules_say "rule $name: $factor times the spacing on M2 to M7"
  }
}

# class table: class rule layers min_length_um max_share driver_floor selectors
proc read_rule_classes {} {
  set handle [open $::env(CAU_RULE_CLASSES)]
  set rows {}
  set header 1
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    set fields [split $line "\t"]
    if {$header} {
      set header 0
      continue
    }
    if {[llength $fields] != 7} {
      error "rules: row with [llength $fields] fields in $::env(CAU_RULE_CLASSES): $line"
    }
    lappend rows $fields
  }
  close $handle
  return $rows
}

proc is_chain_cell {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}
}

proc chain_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc chain_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets from the named pins back through buffers and inverters
proc select_to {pattern} {
  set block [ord::get_db_block]
  set start {}
  if {[string first / $pattern] < 0} {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend start [$bterm getNet]
      }
    }
  } else {
    foreach pin [get_pins -quiet $pattern] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend start [$iterm getNet]
      }
    }
  }
  set nets {}
  foreach net $start {
    for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
      dict set nets [$net getName] $net
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![is_chain_cell [$driver getInst]]} break
      set net [chain_input [$driver getInst]]
    }
  }
  return $nets
}

# Nets from the named output pins or input ports forward through buffers and
# inverters
proc select_from {pattern} {
  set block [ord::get_db_block]
  set todo {}
  if {[string first / $pattern] < 0} {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend todo [$bterm getNet]
      }
    }
  } else {
    foreach pin [get_pins -quiet $pattern] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend todo [$iterm getNet]
      }
    }
  }
  set nets {}
  while {[llength $todo] > 0} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_chain_cell [$iterm getInst]]} {
        set next [chain_output [$iterm getInst]]
        if {$next ne "NULL"} {
          lappend todo $next
        }
      }
    }
  }
  return $nets
}

# A clock net is a leaf where it reaches a register, SRAM, partition or
# clock gate clock pin.
proc clock_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      return 1
    }
    if {$pin in {CLK clk}} {
      return 1
    }
  }
  return 0
}

proc select_clock {leaf} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[clock_leaf_net $net] == $leaf} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Nets that carry a reset: from the reset ports through registers' D inputs
# and through gates whose other inputs carry it too or stand at a constant
# (ties, and the test_mode and scan_en trees, which the mission modes hold).
# The gates that merge the reset with data end the tree.
proc select_reset {ports} {
  set block [ord::get_db_block]
  set constant {}
  foreach name {test_mode scan_en} {
    dict for {net_name net} [select_from $name] {
      dict set constant $net_name 1
    }
  }
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      set net [chain_output $inst]
      if {$net ne "NULL"} {
        dict set constant [$net getName] 1
      }
    }
  }
  set reset {}
  set todo {}
  foreach name [split $ports ,] {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend todo [$bterm getNet]
    }
  }
  while {[llength $todo] > 0} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $reset [$net getName]]} continue
    dict set reset [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] ne "D"} continue
      } else {
        set held 1
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          set input_net [[$input getNet] getName]
          if {![dict exists $reset $input_net] && ![dict exists $constant $input_net] && [$input getNet] ne $net} {
            set held 0
            break
          }
        }
        if {!$held} continue
      }
      set output [chain_output $inst]
      if {$output ne "NULL"} {
        lappend todo $output
      }
    }
  }
  return $reset
}

proc select_nets {selectors} {
  set nets {}
  foreach selector $selectors {
    switch -glob -- $selector {
      clock_tree {set found [select_clock 0]}
      clock_leaf {set found [select_clock 1]}
      reset:* {set found [select_reset [string range $selector 6 end]]}
      to:* {set found [select_to [string range $selector 3 end]]}
      from:* {set found [select_from [string range $selector 5 end]]}
      net:* {
        set found {}
        foreach net [[ord::get_db_block] getNets] {
          if {[string match [string range $selector 4 end] [$net getName]]} {
            dict set found [$net getName] $net
          }
        }
      }
      default {error "rules: unknown selector $selector"}
    }
    set nets [dict merge $nets $found]
  }
  return $nets
}

# half-perimeter of a net's pins, in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} continue
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] < 4} {
    return 0.0
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($micron)}
}

# The planned nets of each class, each net in the first class that takes it,
# as a dict of class -> {rule layers floor nets}
proc planned_classes {} {
  set taken {}
  set classes {}
  foreach row [read_rule_classes] {
    lassign $row class rule layers min_length max_share floor selectors
    set nets {}
    dict for {name net} [select_nets [split $selectors " "]] {
      if {[dict exists $taken $name]} continue
      dict set taken $name 1
      if {[net_span $net] < $min_length} continue
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      lappend nets $net
    }
    dict set classes $class [list $rule $layers $floor $nets]
  }
  return $classes
}

# drive strength of a cell from its name, such as 4 for BUFx4f_ASAP7_75t_R
proc cell_strength {master_name} {
  if {[regexp {x(\d+)(p\d+)?f?_} $master_name -> strength]} {
    return $strength
  }
  return 0
}

# Raise a buffer or inverter below the class's floor to the floor, in its
# own threshold flavour. Inverters take the one size below a buffer floor.
proc floor_master {master_name floor} {
  if {![regexp {^(BUF|INV)x\d+\S*_ASAP7_75t_(\w+)$} $master_name -> kind vt]} {
    return ""
  }
  set floor_strength [cell_strength ${floor}_]
  set floor_kind [string range $floor 0 2]
  if {$kind eq "BUF"} {
    set target [expr {$floor_kind eq "BUF" ? $floor : "BUFx$floor_strength"}]
  } else {
    set target [expr {$floor_kind eq "INV" ? $floor : "INVx[expr {$floor_strength - 1}]"}]
  }
  if {[cell_strength $master_name] >= [cell_strength ${target}_]} {
    return ""
  }
  set name ${target}_ASAP7_75t_$vt
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    error "rules: no cell $name"
  }
  return $name
}

# Apply the driver floors of every class. Registers and other cells that
# drive a planned net get a buffer of the floor at their output.
proc apply_floors {classes} {
  set resized 0
  set inserted 0
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {class entry} $classes {
    lassign $entry rule layers floor nets
    if {$floor eq "-"} continue
    foreach net $nets {
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match HB* $master] || [$inst isFixed] || [$inst isDoNotTouch]} continue
      if {[regexp {^(BUF|INV)x} $master]} {
        set target [floor_master $master $floor]
        if {$target ne ""} {
          replace_cell [get_cells [$inst getName]] $target
          incr resized
        }
        continue
      }
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      set cell [expr {[string match INV* $floor] ? "BUFx[expr {[cell_strength ${floor}_]}]" : $floor}]_ASAP7_75t_R
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell -location [list $x $y]
      incr inserted
    }
  }
  rules_say "driver floors: $resized drivers resized, $inserted buffers inserted at register outputs"
}

# Give each planned net its class's rule and layers. A net whose rule is new
# is marked for the next incremental global route by reconnecting its driver.
proc assign_rules {classes {mark 0}} {
  set block [ord::get_db_block]
  set counts {}
  set marked 0
  dict for {class entry} $classes {
    lassign $entry rule layers floor nets
    if {$rule eq "-"} {
      dict set counts $class [llength $nets]
      rules_say [format "%-14s %-8s %-6s %5d nets, driver floor only" $class - - [llength $nets]]
      continue
    }
    set ndr [$block findNonDefaultRule $rule]
    if {$ndr eq "NULL"} {
      set ndr [[[ord::get_db] getTech] findNonDefaultRule $rule]
    }
    if {$ndr eq "NULL"} {
      error "rules: no rule $rule"
    }
    set names {}
    foreach net $nets {
      set old [$net getNonDefaultRule]
      if {$old eq "NULL" || [$old getName] ne $rule} {
        $net setNonDefaultRule $ndr
        if {$mark} {
          set driver [net_driver $net]
          if {$driver ne "NULL"} {
            $driver disconnect
            $driver connect $net
            incr marked
          }
        }
      }
      lappend names [$net getName]
    }
    if {[llength $names] > 0 && [info commands eco_net_layers] ne ""} {
      eco_net_layers $names [string map {- -} $layers]
    }
    dict set counts $class [llength $nets]
    rules_say [format "%-14s %-8s %-6s %5d nets" $class $rule $layers [llength $nets]]
  }
  if {$mark} {
    rules_say "$marked nets marked for routing again under their new rule"
  }
  return $counts
}

# list of every ruled net for the run's record
proc write_rule_list {classes path} {
  set handle [open $path w]
  puts $handle "net\tclass\trule\tspan_um"
  dict for {class entry} $classes {
    lassign $entry rule layers floor nets
    foreach net $nets {
      puts $handle [format "%s\t%s\t%s\t%.1f" [$net getName] $class $rule [net_span $net]]
    }
  }
  close $handle
}
