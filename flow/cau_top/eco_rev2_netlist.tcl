# Revision 2 netlist change on the routed top
source $::env(ECO_SCRIPTS_DIR)/util.tcl
set eco_dir $::env(ECO_DIR)
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]

proc eco_fail {message} {
  puts "eco_rev2: FAIL: $message"
  exit 1
}

# pin shapes on the routing layers, placed
proc pin_shapes {iterm} {
  set transform [[$iterm getInst] getTransform]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      lappend shapes "[$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
  }
  return [join $shapes ";"]
}

# note where every cell stands, which the ECO may not change
set placement [open $eco_dir/start_placement.tsv w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $placement "[$inst getName]\t$x\t$y\t[$inst getOrient]\t[$inst getPlacementStatus]"
}
close $placement

# read the pin map
set rows {}
set map [open $::env(ECO_MAP)]
while {[gets $map line] >= 0} {
  if {[string match "#*" $line] || [string match "instance\t*" $line] || $line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    eco_fail "cannot read map line '$line'"
  }
  lappend rows $fields
}
close $map
puts "eco_rev2: [llength $rows] pins in the map"

# move each pin, and note what every net lost and gained
set touched [open $eco_dir/touched.tsv w]
puts $touched "net\tchange\tinstance\tpin\tshapes"
set nets_touched {}
foreach row $rows {
  lassign $row inst_name pin_name net_name was
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    eco_fail "$inst_name has no pin $pin_name"
  }
  # The spares are placed dont_touch so that no repair takes them.
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {$old_name ne $was} {
    eco_fail "$inst_name/$pin_name is on $old_name, the map expects $was"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match "eco_rev2_*" $net_name]} {
      eco_fail "no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    puts "eco_rev2: new net $net_name"
  }
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    puts $touched "$old_name\tlost\t$inst_name\t$pin_name\t[pin_shapes $iterm]"
    lappend nets_touched $old_name
  }
  $iterm connect $net
  puts $touched "$net_name\tgained\t$inst_name\t$pin_name\t[pin_shapes $iterm]"
  lappend nets_touched $net_name
}

# list the pins that stay on every touched net, which its wiring must still reach
foreach net_name [lsort -unique $nets_touched] {
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    puts $touched "$net_name\tpin\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]\t[pin_shapes $iterm]"
  }
  foreach bterm [$net getBTerms] {
    puts $touched "$net_name\tport\t[$bterm getName]\t-\t-"
  }
}
close $touched

# every used spare input must have left its tie net, and no new net may float
foreach net_name [lsort -unique $nets_touched] {
  set net [$block findNet $net_name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    incr drivers
  }
  if {$drivers != 1 && ![string match "spare_*_tie_net_*" $net_name]} {
    eco_fail "net $net_name has $drivers drivers"
  }
  if {[llength [$net getITerms]] < 2 && ![string match "spare_*_tie_net_*" $net_name]} {
    eco_fail "net $net_name has no load"
  }
}
puts "eco_rev2: [llength [lsort -unique $nets_touched]] nets touched"

# The tie nets lost the used spares' pins, but still hold the other spares.
foreach net [$block getNets] {
  if {[string match "spare_*_tie_net_*" [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# note what stays dont_touch, which the DEF does not carry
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

write_def $eco_dir/eco_netlist.def
write_verilog $eco_dir/eco_netlist.v -remove_cells [find_physical_only_masters]
