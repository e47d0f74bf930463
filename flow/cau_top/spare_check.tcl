# Spare cells of a saved top

read_db $::env(SPARE_CHECK_DB)
puts "spare_check: read $::env(SPARE_CHECK_DB)"
source [file join [file dirname [info script]] spare_cells.tcl]

# Read the spares that an ECO used from the spare list, when one is given.
# Each keeps its place from the list, and no longer its ties.
set used_spares {}
if {[info exists ::env(SPARE_CHECK_LIST)] && $::env(SPARE_CHECK_LIST) ne ""} {
  set handle [open $::env(SPARE_CHECK_LIST)]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string match "name\t*" $line] || [string trim $line] eq ""} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || [lindex $fields 5] ni {spare used}} {
      error "spare_check: unread line in $::env(SPARE_CHECK_LIST): $line"
    }
    if {[lindex $fields 5] eq "used"} {
      dict set used_spares [lindex $fields 0] [lrange $fields 1 3]
    }
  }
  close $handle
  puts "spare_check: [dict size $used_spares] spares listed as used in $::env(SPARE_CHECK_LIST)"
}

# Leave the used spares out of the check of the spares, but count the ties
# of the whole kit, since no tie is removed.
rename spare_cells_members spare_cells_kit
proc spare_cells_members {cluster} {
  global used_spares
  lmap member [spare_cells_kit $cluster] {
    if {[dict exists $used_spares [lindex $member 0]]} continue
    set member
  }
}
proc spare_cells_tie_count {cluster} {
  set db [ord::get_db]
  set inputs 0
  foreach member [spare_cells_kit $cluster] {
    incr inputs [llength [spare_cells_input_mterms [$db findMaster [lindex $member 2]]]]
  }
  return [expr {($inputs + $spare_cells::tie_fanout - 1) / $spare_cells::tie_fanout}]
}

# spoil the design first when a bad case is given
if {[info exists ::env(SPARE_CHECK_CASE)] && $::env(SPARE_CHECK_CASE) ne ""} {
  puts "spare_check: applying $::env(SPARE_CHECK_CASE)"
  source $::env(SPARE_CHECK_CASE)
}

# check that every used spare is fixed where the list places it, off its
# ties, and drives a load
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set faults {}
dict for {name place} $used_spares {
  lassign $place master_name x_um y_um
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name is missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    lappend faults "$name is a [[$inst getMaster] getName], listed as a $master_name"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "$name is [$inst getPlacementStatus], not FIXED"
  }
  lassign [$inst getLocation] x y
  if {abs($x - $x_um * $micron) >= 0.5 || abs($y - $y_um * $micron) >= 0.5} {
    lappend faults [format "%s moved from (%.3f, %.3f) to (%.3f, %.3f) um" $name $x_um $y_um \
      [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin "$name/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} {
      lappend faults "$pin of the used spare is open"
    } elseif {[string match spare_*_tie_net_* [$net getName]]} {
      lappend faults "$pin of the used spare is still on [$net getName]"
    } elseif {[$iterm isOutputSignal] && [$net getITermCount] + [$net getBTermCount] < 2} {
      lappend faults "$pin of the used spare drives nothing"
    }
  }
}
foreach fault $faults {
  puts "spare_cells: FAIL $fault"
}
puts "spare_check: [dict size $used_spares] used spares checked, [llength $faults] faults"

# check the spares that are left, then fail on either
set left_fault [catch {spare_cells_check} message]
if {[llength $faults] > 0} {
  error "spare_check: [llength $faults] faults in [dict size $used_spares] used spares"
}
if {$left_fault} {
  error $message
}
