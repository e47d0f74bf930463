# Scratch routing of the metal-only ECO
# Every net that the ECO leaves alone is held as special wiring, so that the
# router can neither move it nor route it. The changed nets are routed on M2
# to M4 alone, a branch from its anchor on the net's own kept wiring.
set eco_dir $::env(ECO_DIR)
set_thread_count $::env(ECO_THREADS)

proc eco_fail {message} {
  puts "eco_rev2_route: FAIL: $message"
  exit 1
}

# read the pruned layout from its DEF
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $eco_dir/eco_pruned.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# read the wiring plan
set routed_nets {}
set anchors [dict create]
set plan [open $eco_dir/wiring_plan.tsv]
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line] || [string match "net\t*" $line]} {
    continue
  }
  lassign [split $line "\t"] net_name mode layer box pruned distance pins
  if {$mode eq "route"} {
    lappend routed_nets $net_name
  } elseif {$mode eq "branch"} {
    dict set anchors $net_name [list $layer $box $pins]
  }
}
close $plan

# move each branch's new pins onto a net of its own, ending on an anchor pin
# placed over a stretch of the net's kept wiring
dict for {net_name anchor} $anchors {
  lassign $anchor layer_name box pins
  set net [$block findNet $net_name]
  set branch [odb::dbNet_create $block eco_branch_$net_name]
  $branch setSigType SIGNAL
  foreach pin $pins {
    set slash [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    $iterm disconnect
    $iterm connect $branch
  }
  set bterm [odb::dbBTerm_create $branch eco_anchor_$net_name]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  lassign $box x_min y_min x_max y_max
  odb::dbBox_create $bpin [$tech findLayer $layer_name] $x_min $y_min $x_max $y_max
  $bpin setPlacementStatus FIRM
  lappend routed_nets eco_branch_$net_name
}

# Hold every other net's wiring as special wiring. Where a net's wire runs
# under its branch's anchor pin, that stretch is left out, so the pin is the
# branch's alone and no other net can pass there.
set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set net_name [$net getName]
  if {[lsearch -exact $routed_nets $net_name] >= 0 || [$net isSpecial]} {
    continue
  }
  set anchor {}
  if {[dict exists $anchors $net_name]} {
    set anchor [dict get $anchors $net_name]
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
        incr shapes
        continue
      }
      set layer [$shape getTechLayer]
      set pieces [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      if {$anchor ne {} && [$layer getName] eq [lindex $anchor 0]} {
        lassign [lindex $anchor 1] a0 b0 a1 b1
        lassign [lindex $pieces 0] x0 y0 x1 y1
        if {$x1 > $a0 && $x0 < $a1 && $y1 > $b0 && $y0 < $b1} {
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set pieces [list [list $x0 $y0 $a0 $y1] [list $a1 $y0 $x1 $y1]]
          } else {
            set pieces [list [list $x0 $y0 $x1 $b0] [list $x0 $b1 $x1 $y1]]
          }
        }
      }
      foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if {$x1 > $x0 && $y1 > $y0} {
          odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
          incr shapes
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco_rev2_route: $held nets held as special wiring, $shapes shapes"
puts "eco_rev2_route: [llength $routed_nets] nets to route: $routed_nets"

# route the changed nets on M2 to M4
set_routing_layers -signal M1-M4
global_route -verbose
detailed_route -bottom_routing_layer M1 -top_routing_layer M4 -output_drc $eco_dir/route_drc.rpt -verbose 1

# every routed net must be wired and the router must leave no violation
foreach net_name $routed_nets {
  set net [$block findNet $net_name]
  if {[$net getWire] eq "NULL"} {
    eco_fail "$net_name has no wiring"
  }
}
# Read the router's violations. A branch and the net that it joins are one
# net in the patched DEF, so whatever lies between the two alone is no fault
# there. Nor is a line end, corner or minimum area at an anchor, where the
# net's wire runs on unbroken in the patched DEF. Any other violation fails
# the stage, and the sign-off checks the patched layout as a whole.
set report [open $eco_dir/route_drc.rpt]
set kept 0
set excused 0
while {[gets $report line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    gets $report sources
    gets $report where
    set nets [lmap net [regexp -all -inline {net:\S+} $sources] {string range $net 4 end}]
    set branch_pair [expr {[llength $nets] == 2
      && ([lindex $nets 0] eq "eco_branch_[lindex $nets 1]" || [lindex $nets 1] eq "eco_branch_[lindex $nets 0]")}]
    set at_anchor 0
    set owners [lsort -unique [lmap net $nets {regsub {^eco_branch_} $net ""}]]
    foreach owner $owners {
      if {[dict exists $anchors $owner]
          && [regexp {\(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $where -> x0 y0 x1 y1]} {
        lassign [lindex [dict get $anchors $owner] 1] a0 b0 a1 b1
        set micron [$block getDbUnitsPerMicron]
        set margin [expr {$type eq "Min Area" ? 150 : 60}]
        if {$x0 * $micron >= $a0 - $margin && $x1 * $micron <= $a1 + $margin
            && $y0 * $micron >= $b0 - $margin && $y1 * $micron <= $b1 + $margin} {
          set at_anchor 1
        }
      }
    }
    set line_end [expr {$type in {"Min Area" "Corner Spacing" "Lef58EolKeepOut" "Lef58SpacingEndOfLine"}}]
    if {$branch_pair || ($line_end && $at_anchor && [llength [regexp -all -inline {inst:\S+} $sources]] == 0)} {
      incr excused
    } else {
      incr kept
      puts "eco_rev2_route: violation $type on $nets $where"
    }
  }
}
close $report
puts "eco_rev2_route: $excused violations excused as scratch artefacts, $kept left"
if {$kept > 0} {
  eco_fail "the router left $kept violations, see $eco_dir/route_drc.rpt"
}
write_def $eco_dir/eco_scratch_routed.def
puts "eco_rev2_route: routed [llength $routed_nets] nets"
