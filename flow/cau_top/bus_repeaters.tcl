# Planned repeaters on the long buses

# A point-to-point net longer than the repeater spacing gets evenly spaced
# repeaters along its route, first along the driver's row of the band or
# channel and then up or down to its load, as the repair plan lays out. The
# spacing is the slew-limited one of a BUFx4 on the band's layers at the
# slow corner, so the stock repair after placement has no slew left on
# these nets to mend.
set repeater_spacing $::env(CAU_REPEATER_SPACING)
set repeater_cell $::env(CAU_REPEATER_CELL)

proc repeater_say {text} {
  puts "bus_repeaters: $text"
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $repeater_cell]
if {$master eq "NULL"} {
  utl::error FLW 40 "no repeater cell $repeater_cell"
}

# point-to-point signal nets from a cell output to one cell input
set planned {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} continue
  set driver ""
  set load ""
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  if {$driver eq "" || $load eq ""} continue
  if {[string match clk* [[$driver getMTerm] getName]] || [[$load getMTerm] getSigType] eq "CLOCK"} continue
  lassign [pin_center $driver] x0 y0
  lassign [pin_center $load] x1 y1
  set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $micron}]
  set count [expr {int(ceil($length / $repeater_spacing)) - 1}]
  if {$count >= 1} {
    lappend planned [list $net $driver $load $x0 $y0 $x1 $y1 $count $length]
  }
}

# Chain the repeaters from the driver and hang the load on the last one.
set index 0
set total_length 0.0
foreach entry $planned {
  lassign $entry net driver load x0 y0 x1 y1 count length
  set total_length [expr {$total_length + $length}]
  set along [expr {abs($x1 - $x0)}]
  set reach [expr {$along + abs($y1 - $y0)}]
  $load disconnect
  set from_net $net
  for {set step 1} {$step <= $count} {incr step} {
    set distance [expr {double($reach) * $step / ($count + 1)}]
    if {$distance <= $along} {
      set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * int($distance)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * int($distance - $along)}]
    }
    set repeater [odb::dbInst_create $block $master "bus_repeater_$index"]
    set to_net [odb::dbNet_create $block "bus_repeater_net_$index"]
    incr index
    [$repeater findITerm A] connect $from_net
    [$repeater findITerm Y] connect $to_net
    $repeater setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    set from_net $to_net
  }
  $load connect $from_net
}
global_connect
repeater_say [format "%d repeaters on %d nets of %.0f um, spacing %.0f um, %s" \
  $index [llength $planned] $total_length $repeater_spacing $repeater_cell]
