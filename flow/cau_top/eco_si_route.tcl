# Signal-integrity ECO, scratch routing
# Every net outside the plan, the clock nets among them, is held as special
# wiring, so that the router can neither move it nor route it. The nets of
# the plan are routed whole, those with a rule under their wider spacing.
set eco_dir $::env(ECO_DIR)
set_thread_count $::env(ECO_THREADS)

proc eco_fail {message} {
  puts "eco_si_route: FAIL: $message"
  exit 1
}

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $eco_dir/eco_edit.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# read the nets to route and their rules
set routed_nets {}
set rules [dict create]
set handle [open $eco_dir/route_nets.tsv]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] net_name rule
  if {$net_name eq "net"} {
    continue
  }
  if {[$block findNet $net_name] eq "NULL"} {
    eco_fail "no net $net_name"
  }
  lappend routed_nets $net_name
  if {$rule ne "-"} {
    dict set rules $net_name $rule
  }
}
close $handle

# the wider spacing of the victims, twice the layer's own from M2 up
source $::env(ECO_RULES)

# drop the old wiring of the nets to route
foreach net_name $routed_nets {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[dict exists $rules $net_name]} {
    assign_ndr -ndr [dict get $rules $net_name] -net $net_name
  }
}

# Route again every net whose low wiring lies over a new or sized cell, since
# its pins may now be shut in by it.
set micron [$block getDbUnitsPerMicron]
set margin [expr {round(0.05 * $micron)}]
set boxes {}
set handle [open $eco_dir/moved.tsv]
while {[gets $handle line] >= 0} {
  set inst [$block findInst [lindex [split $line "\t"] 0]]
  if {$inst ne "NULL"} {
    set bbox [$inst getBBox]
    lappend boxes [list [expr {[$bbox xMin] - $margin}] [expr {[$bbox yMin] - $margin}] \
      [expr {[$bbox xMax] + $margin}] [expr {[$bbox yMax] + $margin}]]
  }
}
close $handle
set low_layers {M1 M2 V1}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set neighbours 0
foreach net [$block getNets] {
  set net_name [$net getName]
  if {[$net isSpecial] || [lsearch -exact $routed_nets $net_name] >= 0 || [$net getWire] eq "NULL"
      || [$net getSigType] eq "CLOCK"} {
    continue
  }
  $itr begin [$net getWire]
  set hit 0
  while {!$hit && [$itr next $shape]} {
    set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getBottomLayer] getName] : [[$shape getTechLayer] getName]}]
    if {[$shape isVia]} {
      set layer [expr {$layer eq "M1" ? "V1" : "high"}]
    }
    if {[lsearch -exact $low_layers $layer] < 0} {
      continue
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    lappend routed_nets $net_name
    odb::dbWire_destroy [$net getWire]
    incr neighbours
  }
}
puts "eco_si_route: $neighbours neighbour nets over new or sized cells routed again"
set handle [open $eco_dir/route_nets_final.tsv w]
puts $handle "net\trule"
foreach net_name $routed_nets {
  puts $handle "$net_name\t[expr {[dict exists $rules $net_name] ? [dict get $rules $net_name] : "-"}]"
}
close $handle

# hold every other net's wiring as special wiring
set held 0
set shapes 0
set route_set [dict create]
foreach net_name $routed_nets {
  dict set route_set $net_name 1
}
foreach net [$block getNets] {
  if {[dict exists $route_set [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco_si_route: $held nets held as special wiring, $shapes shapes"
puts "eco_si_route: [llength $routed_nets] nets to route, [dict size $rules] with a rule"

# Keep the victims with a rule, and clock nets, on the upper layers, where
# they ran before and where the wire's resistance stays low.
source $::env(ECO_NET_LAYERS_HOOK)
set upper {}
foreach net_name [dict keys $rules] {
  lappend upper [$block findNet $net_name]
}
if {[llength $upper] > 0} {
  eco_net_layers $upper $::env(ECO_RULE_LAYERS)
}

# route the plan's nets
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose -congestion_report_file $eco_dir/congestion.rpt
lassign [split $::env(ECO_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $eco_dir/route_drc.rpt -verbose 1

# every routed net must be wired, with no violation left
foreach net_name $routed_nets {
  if {[[$block findNet $net_name] getWire] eq "NULL"} {
    eco_fail "$net_name has no wiring"
  }
}
set violations 0
if {[file exists $eco_dir/route_drc.rpt]} {
  set report [open $eco_dir/route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      incr violations
      gets $report sources
      gets $report where
      puts "eco_si_route: violation $type, $sources $where"
    }
  }
  close $report
}
if {$violations > 0} {
  eco_fail "the router left $violations violations, see $eco_dir/route_drc.rpt"
}
write_def $eco_dir/eco_scratch_routed.def
puts "eco_si_route: routed [llength $routed_nets] nets"
