# Top spare cells

namespace eval spare_cells {
  # Each cluster sits at the centre of the logic whose instance names start
  # with its prefixes. u_aff_fifo stands at the north edge, far from the
  # affinity buffer's SRAMs, so it is left to the ahb cluster beside it.
  variable clusters {
    spine      {prefixes {u_spine}                     kit large}
    gather     {prefixes {u_gather}                    kit large}
    affinity   {prefixes {u_aff_buffer}                kit large}
    normalizer {prefixes {u_normalizer u_weight_queue} kit large}
    ahb        {prefixes {u_ahb_regs u_status_link}    kit small}
    tap        {prefixes {u_tap}                       kit small}
    mbist      {prefixes {u_mbist}                     kit small}
  }
  variable kits {
    large {inv 6 nand2 6 nor2 6 mux2 4 buf 4 dff 6}
    small {inv 4 nand2 4 nor2 4 mux2 2 buf 2 dff 4}
  }

  # ASAP7 has no two-input multiplexer. AO22x1 is the nearest cell: with a
  # spare inverter on the select it makes one. The flops are the scan-less
  # twin of the design's LVT flops, so no scan step takes them.
  variable masters {
    inv   INVx1_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2  NOR2x1_ASAP7_75t_L
    mux2  AO22x1_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    dff   DFFHQNx1_ASAP7_75t_L
    tie   TIELOx1_ASAP7_75t_L
  }
  variable tie_fanout 8

  # array of each cluster, and the keep-out around blocks
  variable row_width_um 4.0
  variable gap_sites 2
  variable halo_um 2.0
  variable search_um 120.0
}

proc spare_cells_say {text} {
  puts "spare_cells: $text"
}

# Names and masters of every spare of a cluster, ties apart, in kit order.
proc spare_cells_members {cluster} {
  set kit [dict get $spare_cells::kits [dict get $spare_cells::clusters $cluster kit]]
  set members {}
  dict for {kind count} $kit {
    for {set index 0} {$index < $count} {incr index} {
      lappend members [list spare_${cluster}_${kind}_$index $kind [dict get $spare_cells::masters $kind]]
    }
  }
  return $members
}

proc spare_cells_input_mterms {master} {
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs $mterm
    }
  }
  return $inputs
}

proc spare_cells_tie_count {cluster} {
  set db [ord::get_db]
  set inputs 0
  foreach member [spare_cells_members $cluster] {
    incr inputs [llength [spare_cells_input_mterms [$db findMaster [lindex $member 2]]]]
  }
  return [expr {($inputs + $spare_cells::tie_fanout - 1) / $spare_cells::tie_fanout}]
}

# Centroid of the placed instances of a cluster's logic, in DBU.
proc spare_cells_centroid {cluster} {
  set prefixes [dict get $spare_cells::clusters $cluster prefixes]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set member 0
    foreach prefix $prefixes {
      if {[string match "$prefix.*" $name] || [string match "$prefix/*" $name]} {
        set member 1
        break
      }
    }
    if {!$member || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "spare_cells: no placed instance starts with $prefixes"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count]
}

# Find the free spot nearest to a point for a box of the given size: inside
# the core and clear of every block and its keep-out. Candidates lie on a
# grid of 1 um, nearest first.
proc spare_cells_free_spot {x y width height} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set halo [expr {round($spare_cells::halo_um * $micron)}]
  set core [$block getCoreArea]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set step $micron
  set reach [expr {int($spare_cells::search_um)}]
  set candidates {}
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    for {set dy -$reach} {$dy <= $reach} {incr dy} {
      lappend candidates [list [expr {$dx * $dx + $dy * $dy}] $dx $dy]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance dx dy
    set x_min [expr {$x + $dx * $step - $width / 2}]
    set y_min [expr {$y + $dy * $step - $height / 2}]
    set x_max [expr {$x_min + $width}]
    set y_max [expr {$y_min + $height}]
    if {$x_min < [$core xMin] + $halo || $y_min < [$core yMin] + $halo ||
        $x_max > [$core xMax] - $halo || $y_max > [$core yMax] - $halo} continue
    set clear 1
    foreach obstacle $obstacles {
      lassign $obstacle o_x_min o_y_min o_x_max o_y_max
      if {$x_min < $o_x_max && $o_x_min < $x_max && $y_min < $o_y_max && $o_y_min < $y_max} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [list $x_min $y_min]
    }
  }
  error "spare_cells: no free spot within $spare_cells::search_um um of ([expr {$x / $micron}], [expr {$y / $micron}])"
}

# Create the spare cells and their ties, tie every input low and put each
# cluster at its centre. Detailed placement legalizes them, and
# spare_cells_fix then fixes them where they land.
proc spare_cells_insert {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set micron [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set tie_master [$db findMaster [dict get $spare_cells::masters tie]]
  set total 0

  foreach cluster [dict keys $spare_cells::clusters] {
    # make the cells and their ties
    set order {}
    set tie NULL
    set tie_net NULL
    set tie_loads $spare_cells::tie_fanout
    set tie_index 0
    foreach member [spare_cells_members $cluster] {
      lassign $member name kind master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare_cells: no master $master_name"
      }
      if {[$block findInst $name] ne "NULL"} {
        error "spare_cells: $name is already in the design"
      }
      set inst [odb::dbInst_create $block $master $name]
      foreach mterm [spare_cells_input_mterms $master] {
        if {$tie_loads == $spare_cells::tie_fanout} {
          set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$tie_index]
          set tie_net [odb::dbNet_create $block spare_${cluster}_tie_net_$tie_index]
          [$tie findITerm L] connect $tie_net
          lappend order $tie
          set tie_loads 0
          incr tie_index
        }
        [$inst findITerm [$mterm getName]] connect $tie_net
        incr tie_loads
      }
      lappend order $inst
    }

    # lay the cluster out in rows around the free spot nearest its centroid
    set row_width [expr {round($spare_cells::row_width_um * $micron)}]
    set gap [expr {$spare_cells::gap_sites * $site_width}]
    set rows {}
    set row {}
    set used 0
    foreach inst $order {
      set width [expr {[[$inst getMaster] getWidth] + $gap}]
      if {$used > 0 && $used + $width > $row_width} {
        lappend rows $row
        set row {}
        set used 0
      }
      lappend row $inst
      incr used $width
    }
    lappend rows $row
    set height [expr {[llength $rows] * $row_height}]
    lassign [spare_cells_centroid $cluster] centre_x centre_y logic_count
    lassign [spare_cells_free_spot $centre_x $centre_y $row_width $height] x_min y_min
    set y $y_min
    foreach row $rows {
      set x $x_min
      foreach inst $row {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [expr {[[$inst getMaster] getWidth] + $gap}]
      }
      incr y $row_height
    }

    # keep every repair away from the cells and the tie nets
    foreach inst $order {
      $inst setDoNotTouch 1
    }
    foreach net [$block getNets] {
      if {[string match spare_${cluster}_tie_net_* [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
    incr total [llength $order]
    spare_cells_say [format "%-10s %3d cells with %d ties at (%.2f, %.2f) um, centroid of %d cells at (%.2f, %.2f) um" \
      $cluster [llength $order] $tie_index [expr {double($x_min) / $micron}] [expr {double($y_min) / $micron}] \
      $logic_count [expr {double($centre_x) / $micron}] [expr {double($centre_y) / $micron}]]
  }

  global_connect
  spare_cells_say "$total spare and tie cells inserted"
}

# Spare cells and ties of the design, by name.
proc spare_cells_found {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([a-z]+)_(inv|nand2|nor2|mux2|buf|dff|tie)_[0-9]+$} [$inst getName] -> cluster kind]} {
      lappend found [list $inst $cluster $kind]
    }
  }
  return $found
}

# Fix the spare cells where legalization put them, and write their table.
proc spare_cells_fix {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set found [spare_cells_found]
  if {[llength $found] == 0} {
    error "spare_cells: no spare cell in the design to fix"
  }
  foreach entry $found {
    set inst [lindex $entry 0]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie_net_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }

  # write the table for the integration notes
  if {[info exists ::env(CAU_SPARE_LIST)] && $::env(CAU_SPARE_LIST) ne ""} {
    set path $::env(CAU_SPARE_LIST)
  } else {
    set path $::env(REPORTS_DIR)/spare_cells.tsv
  }
  set handle [open $path w]
  puts $handle "name\tmaster\tx_um\ty_um\tcluster"
  foreach entry [lsort -index 0 -command spare_cells_by_name $found] {
    lassign $entry inst cluster kind
    lassign [$inst getLocation] x y
    puts $handle [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $micron}] [expr {double($y) / $micron}] $cluster]
  }
  close $handle
  spare_cells_say "[llength $found] spare and tie cells fixed, listed in $path"
  spare_cells_census $found
}

proc spare_cells_by_name {first second} {
  string compare [$first getName] [$second getName]
}

# Count the spares by cluster and kind, with their area.
proc spare_cells_census {found} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set counts {}
  set area 0.0
  foreach entry $found {
    lassign $entry inst cluster kind
    dict incr counts $cluster,$kind
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  set kinds {inv nand2 nor2 mux2 buf dff tie}
  spare_cells_say [format "%-10s%s %6s" cluster [join [lmap kind $kinds {format %6s $kind}] ""] total]
  set totals {}
  foreach cluster [dict keys $spare_cells::clusters] {
    set row {}
    set sum 0
    foreach kind $kinds {
      set count [expr {[dict exists $counts $cluster,$kind] ? [dict get $counts $cluster,$kind] : 0}]
      lappend row [format %6d $count]
      dict incr totals $kind $count
      incr sum $count
    }
    spare_cells_say [format "%-10s%s %6d" $cluster [join $row ""] $sum]
  }
  spare_cells_say [format "%-10s%s %6d" total [join [lmap kind $kinds {format %6d [dict get $totals $kind]}] ""] \
    [llength $found]]
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr logic
  }
  spare_cells_say [format "%.2f um2 of spare and tie cells, %d of %d cells (%.2f%%)" $area [llength $found] \
    $logic [expr {100.0 * [llength $found] / $logic}]]
}

# Fail unless every planned spare is there with its master, fixed and
# dont_touch, each input on a tie of its own cluster with nothing between
# them, each tie net holding only its tie and spare inputs, and every output
# left open.
proc spare_cells_check {} {
  set block [ord::get_db_block]
  set faults {}
  set expected 0
  foreach cluster [dict keys $spare_cells::clusters] {
    set members [spare_cells_members $cluster]
    for {set index 0} {$index < [spare_cells_tie_count $cluster]} {incr index} {
      lappend members [list spare_${cluster}_tie_$index tie [dict get $spare_cells::masters tie]]
    }
    foreach member $members {
      lassign $member name kind master_name
      incr expected
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend faults "$name is missing"
        continue
      }
      if {[[$inst getMaster] getName] ne $master_name} {
        lappend faults "$name is a [[$inst getMaster] getName], not a $master_name"
      }
      if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "$name is [$inst getPlacementStatus], not FIXED"
      }
      if {![$inst isDoNotTouch]} {
        lappend faults "$name is not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin "$name/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
          if {$kind eq "tie"} {
            if {$net eq "NULL"} {
              lappend faults "$pin drives nothing"
            }
          } elseif {$net ne "NULL"} {
            lappend faults "$pin drives [$net getName]"
          }
          continue
        }
        if {$net eq "NULL"} {
          lappend faults "$pin is open"
          continue
        }
        if {![string match spare_${cluster}_tie_net_* [$net getName]]} {
          lappend faults "$pin is on [$net getName], not on a tie net of $cluster"
          continue
        }
        if {![$net isDoNotTouch]} {
          lappend faults "[$net getName] is not dont_touch"
        }
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {[$other isOutputSignal]} {
            if {![string match spare_${cluster}_tie_* $other_name]} {
              lappend faults "$pin is driven by $other_name, not by a tie of $cluster"
            }
          } elseif {![string match spare_${cluster}_* $other_name]} {
            lappend faults "[$net getName] also drives $other_name"
          }
        }
      }
    }
  }
  set faults [lsort -unique $faults]
  foreach fault $faults {
    spare_cells_say "FAIL $fault"
  }
  if {[llength $faults] > 0} {
    error "spare_cells: [llength $faults] faults in $expected spare and tie cells"
  }
  spare_cells_census [spare_cells_found]
  spare_cells_say "all $expected spare and tie cells are in place, fixed, dont_touch and tied"
}
