# Placed design checks

source $::env(SCRIPTS_DIR)/load.tcl
set design_file [expr {[info exists ::env(CAU_CHECK_DESIGN)] ? $::env(CAU_CHECK_DESIGN) : "3_3_place_gp.odb"}]
set sdc_file [expr {[info exists ::env(CAU_CHECK_SDC)] ? $::env(CAU_CHECK_SDC) : "2_floorplan.sdc"}]
load_design $design_file $sdc_file
set failures {}

proc note {text} {
  puts "check_placed: $text"
}
note "read $design_file and $sdc_file from $::env(RESULTS_DIR)"

# spoil the design first when a bad case is given
if {[info exists ::env(CAU_CHECK_CASE)] && $::env(CAU_CHECK_CASE) ne ""} {
  note "applying $::env(CAU_CHECK_CASE)"
  source $::env(CAU_CHECK_CASE)
}

# Read the spare list, name to master. With CAU_CHECK_USED_SPARES at 1 the
# design carries the ECOs of the list, so a spare that the list marks used is
# logic and is left out.
set spares {}
set used_spares {}
set take_used [expr {[info exists ::env(CAU_CHECK_USED_SPARES)] && $::env(CAU_CHECK_USED_SPARES) eq "1"}]
if {[info exists ::env(CAU_CHECK_SPARES)] && $::env(CAU_CHECK_SPARES) ne ""} {
  if {[catch {open $::env(CAU_CHECK_SPARES)} handle]} {
    note "FAIL spares: cannot read $::env(CAU_CHECK_SPARES)"
    exit 1
  }
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string match "name\t*" $line] || [string trim $line] eq ""} continue
    set fields [split $line "\t"]
    if {[llength $fields] ni {5 6} || [lindex $fields 5] ni {"" spare used}} {
      note "FAIL spares: unread line in [file tail $::env(CAU_CHECK_SPARES)]: $line"
      exit 1
    }
    if {$take_used && [lindex $fields 5] eq "used"} {
      lappend used_spares [lindex $fields 0]
      continue
    }
    dict set spares [lindex $fields 0] [lindex $fields 1]
  }
  close $handle
  note "spares: [dict size $spares] cells listed as spares and [llength $used_spares] as used in [file tail $::env(CAU_CHECK_SPARES)]"
}

# A listed spare flop keeps its clock pin on a listed tie, so the timer
# reports it unclocked. Return why a pin is no such spare, or nothing.
proc spare_clock_fault {pin spares used_spares} {
  set block [ord::get_db_block]
  if {![regexp {^(.*)/([^/]+)$} [string map {\\ ""} $pin] -> name terminal]} {
    return "$pin is no instance pin"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return "$pin is on no instance of the block"
  }
  if {$name in $used_spares} {
    return "$pin has no clock and $name is listed as used"
  }
  if {![dict exists $spares $name]} {
    return "$pin has no clock and $name is not on the spare list"
  }
  set master [[$inst getMaster] getName]
  if {[dict get $spares $name] ne $master} {
    return "$pin has no clock and $name is a $master, listed as a [dict get $spares $name]"
  }
  set iterm [$inst findITerm $terminal]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {$net eq "NULL"} {
    return "$pin of the spare $name is open"
  }
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    set tie [[$other getInst] getName]
    if {[dict exists $spares $tie] && [regexp {^TIE(LO|HI)} [dict get $spares $tie]]} {
      return ""
    }
    return "$pin of the spare $name is driven by $tie, which is no listed tie"
  }
  return "$pin of the spare $name is on [$net getName], which nothing drives"
}

# read the committed constraints again and catch lines that match nothing
utl::teeStringBegin
read_sdc $::env(CAU_SDC)
set text [utl::teeStringEnd]
set unmatched [regexp -all -inline -line "^.*(?:$::env(CAU_SDC_UNMATCHED)).*\$" $text]
foreach line $unmatched {
  lappend failures "sdc: $line"
}
note "sdc: [llength $unmatched] lines that match nothing in [file tail $::env(CAU_SDC)]"

# check for unconstrained endpoints, unclocked registers and loops
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set text [utl::teeStringEnd]
set gaps 0
set spare_clocks 0
set listed {}
set expected 0
foreach line [split $text "\n"] {
  if {[regexp {^Warning} $line]} {
    incr gaps
    if {[regexp -- $::env(CAU_UNCLOCKED_WARNING) $line] && [regexp {(\d+)} $line -> expected]} {
      set warning $line
      continue
    }
    set expected 0
    lappend failures "constraints: $line"
  } elseif {$expected > 0 && [regexp {^\s+(\S+)$} $line -> pin]} {
    lappend listed $pin
  } else {
    set expected 0
  }
}
note "constraints: $gaps warnings from check_setup"

# Judge every pin under the unclocked warning alone, and make sure that all
# of them were read.
if {[info exists warning] && [regexp {(\d+)} $warning -> count] && [llength $listed] != $count} {
  lappend failures "constraints: [llength $listed] pins read under '$warning'"
}
foreach pin $listed {
  set fault [spare_clock_fault $pin $spares $used_spares]
  if {$fault ne ""} {
    lappend failures "constraints: $fault"
  } else {
    incr spare_clocks
  }
}
note "constraints: $spare_clocks unclocked pins are tied clocks of listed spare flops"

# An input that drives nothing needs no delay, so only ports with loads count.
set block [ord::get_db_block]
utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay
set text [utl::teeStringEnd]
set missing 0
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> port]} continue
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
      ([$bterm getNet] eq "NULL" || [[$bterm getNet] getITermCount] == 0)} {
    note "constraints: $port has no delay and drives nothing"
    continue
  }
  lappend failures "constraints: port $port has no delay"
  incr missing
}
note "constraints: $missing ports without a delay"

# check macros against the core, the grid and each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}
note "macros: [llength $macros] checked for core, grid and overlap"

# Global placement leaves cells off their rows. Legalize in this session
# only, so that check_placement and the grid check see cells on their rails.
# A routed layout is checked as it stands.
set legalize [expr {![info exists ::env(CAU_CHECK_LEGALIZE)] || $::env(CAU_CHECK_LEGALIZE)}]
if {$legalize && [catch {detailed_placement} message]} {
  lappend failures "placement: legalization failed: $message"
} elseif {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}
note "placement: [expr {$legalize ? "legalized and checked" : "checked as placed"}]"

# check every supply net for unconnected shapes
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
  set supplies([$net getName]) 1
}
foreach net [lsort [array names supplies]] {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid: $net: $message"
  }
  note "grid: $net checked"
}
if {[array size supplies] == 0} {
  lappend failures "grid: no supply pins on the block"
}

# report the verdict
foreach failure $failures {
  note "FAIL $failure"
}
if {[llength $failures] > 0} {
  note "[llength $failures] failures"
  exit 1
}
note "all checks pass"
