# Signal-integrity ECO, cell edits
set eco_dir $::env(ECO_DIR)
set_thread_count $::env(ECO_THREADS)

proc eco_fail {message} {
  puts "eco_si_edit: FAIL: $message"
  exit 1
}

read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
puts "eco_si_edit: [llength [$block getInsts]] instances and [llength [$block getNets]] nets"

# note the spares and tie nets that stay dont_touch, which DEF does not carry
set kept [open $eco_dir/dont_touch.tsv w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $kept "instance\t[$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $kept "net\t[$net getName]"
  }
}
close $kept

# note where every cell stands before the edits
set placement [open $eco_dir/start_placement.tsv w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $placement "[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y\t[$inst getOrient]"
}
close $placement

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    eco_fail "no cell $name in the libraries"
  }
  return $master
}

proc find_iterm {pin} {
  set slash [string last "/" $pin]
  set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    eco_fail "no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $pin"
  }
  return $iterm
}

proc signal_mterm {master io} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $io} {
      lappend found $mterm
    }
  }
  if {![info exists found] || [llength $found] != 1} {
    eco_fail "[$master getName] has no single $io signal pin"
  }
  return [lindex $found 0]
}

# Clear the fill and decap cells under a box, so that a new or wider cell
# can be legalized beside its place. The filler step fills the gaps again.
set cleared 0
proc clear_fill {x0 y0 x1 y1} {
  set box [odb::Rect $x0 $y0 $x1 $y1]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && ![string match "DECAP*" [$master getName]] && ![string match "FILLER*" [$master getName]]} {
      continue
    }
    set bbox [$inst getBBox]
    if {[$bbox xMax] > $x0 && [$bbox xMin] < $x1 && [$bbox yMax] > $y0 && [$bbox yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr ::cleared
    }
  }
}

# read the plan
set plan [open $::env(ECO_PLAN)]
set rows {}
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line] || [string match "action\t*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 8} {
    eco_fail "cannot read plan line '$line'"
  }
  lappend rows $fields
}
close $plan
puts "eco_si_edit: [llength $rows] rows in the plan"

# every cell that may move, and every net to route again
set free {}
set route_nets {}
set rules {}
set window [expr {3 * $micron}]
set row_height [expr {int(0.27 * $micron)}]
foreach row $rows {
  lassign $row action target cell x_um y_um name loads reason
  switch -- $action {
    size {
      set inst [$block findInst $target]
      if {$inst eq "NULL"} {
        eco_fail "no instance $target to size"
      }
      if {[$inst isDoNotTouch]} {
        eco_fail "$target is dont_touch"
      }
      set master [find_master $cell]
      set old [[$inst getMaster] getName]
      if {![$inst swapMaster $master]} {
        eco_fail "cannot size $target from $old to $cell"
      }
      set bbox [$inst getBBox]
      clear_fill [expr {[$bbox xMin] - $window}] [$bbox yMin] [expr {[$bbox xMax] + $window}] [$bbox yMax]
      lappend free $target
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          lappend route_nets [$net getName]
        }
      }
      puts "eco_si_edit: sized $target from $old to $cell"
    }
    repeater {
      set net [$block findNet $target]
      if {$net eq "NULL"} {
        eco_fail "no net $target for repeater $name"
      }
      if {[$block findInst $name] ne "NULL"} {
        eco_fail "instance $name exists already"
      }
      set master [find_master $cell]
      set inst [odb::dbInst_create $block $master $name]
      set x [expr {round($x_um * $micron)}]
      set y [expr {round($y_um * $micron)}]
      set y [expr {$y - $y % $row_height}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set out_net [odb::dbNet_create $block ${name}_out]
      $out_net setSigType SIGNAL

      # move the named loads behind the repeater
      set moved 0
      if {$loads eq "*"} {
        set terms {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend terms $iterm
          }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} {
            lappend terms $bterm
          }
        }
      } else {
        set terms {}
        foreach pin [split $loads ","] {
          if {[string match "PIN/*" $pin]} {
            set term [$block findBTerm [string range $pin 4 end]]
            if {$term eq "NULL"} {
              eco_fail "no port $pin"
            }
          } else {
            set term [find_iterm $pin]
          }
          if {[$term getNet] ne $net} {
            eco_fail "$pin is not on $target"
          }
          lappend terms $term
        }
      }
      foreach term $terms {
        $term disconnect
        $term connect $out_net
        incr moved
      }
      [$inst findITerm [[signal_mterm $master INPUT] getName]] connect $net
      [$inst findITerm [[signal_mterm $master OUTPUT] getName]] connect $out_net
      set bbox [$inst getBBox]
      clear_fill [expr {[$bbox xMin] - $window}] [$bbox yMin] [expr {[$bbox xMax] + $window}] [$bbox yMax]
      lappend free $name
      lappend route_nets $target ${name}_out
      puts "eco_si_edit: $cell $name on $target at $x_um $y_um drives $moved loads"
    }
    rule {
      if {[$block findNet $target] eq "NULL"} {
        eco_fail "no net $target for rule $cell"
      }
      lappend route_nets $target
      dict set rules $target $cell
    }
    reroute {
      if {[$block findNet $target] eq "NULL"} {
        eco_fail "no net $target to route again"
      }
      lappend route_nets $target
    }
    default {
      eco_fail "unknown action $action"
    }
  }
}
puts "eco_si_edit: $cleared fill and decap cells cleared"

# Legalize the new and sized cells with every other cell locked. Only the
# cells of the plan may move, and only into the cleared gaps beside them.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $free [$inst getName]] >= 0} {
    continue
  }
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {20 2}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set report [open $eco_dir/moved.tsv w]
puts $report "instance\tcell\tx_um\ty_um"
foreach name $free {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $report "$name\t[[$inst getMaster] getName]\t[expr {$x / double($micron)}]\t[expr {$y / double($micron)}]"
}
close $report
check_placement -verbose

# refill the gaps with the stage's fill cells, and tie every new supply pin
filler_placement $::env(ECO_FILL_CELLS)
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# write the edited layout and the nets to route
set route_nets [lsort -unique $route_nets]
set handle [open $eco_dir/route_nets.tsv w]
puts $handle "net\trule"
foreach net_name $route_nets {
  puts $handle "$net_name\t[expr {[dict exists $rules $net_name] ? [dict get $rules $net_name] : "-"}]"
}
close $handle
write_def $eco_dir/eco_edit.def
puts "eco_si_edit: [llength $free] cells free to legalize, [llength $route_nets] nets to route"
