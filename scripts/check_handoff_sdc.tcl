# One mode's constraints on the final netlist at one corner

proc say {text} {
  puts "check_handoff_sdc: $text"
  flush stdout
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "required"} {
    say "ERROR: $name is not set"
    exit 2
  }
  return $default
}

proc readable {path} {
  if {![file readable $path]} {
    say "ERROR: cannot read $path"
    exit 2
  }
  return $path
}

set_thread_count [setting CHECK_SDC_THREADS 4]
set corner [setting CHECK_SDC_CORNER required]
set sdc [readable [setting CHECK_SDC_FILE required]]

# link the netlist from Liberty alone
define_corners $corner
foreach library [setting CHECK_SDC_LIBS required] {
  read_liberty -corner $corner [readable $library]
}
read_verilog [readable [setting CHECK_SDC_NETLIST required]]
if {![link_design [setting CHECK_SDC_TOP cau_top]]} {
  say "ERROR: the netlist does not link"
  exit 2
}
read_spef [readable [setting CHECK_SDC_SPEF required]]

# The source constraints measure their port budgets against the built tree
# and leave propagation to the session, as sign-off does. The written ones
# must do without both.
set source_constraints [expr {[setting CHECK_SDC_SOURCE 0] == 1}]
if {$source_constraints} {
  set ::clock_tree_built 1
}
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set text [utl::teeStringEnd]
if {$failed} {
  say "sdc_error: $message"
}
foreach line [split $text "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    if {[regexp -- [setting CHECK_SDC_UNMATCHED {not found}] $line]} {
      say "sdc_unmatched: $line"
    } else {
      say "sdc_warning: $line"
    }
  }
}
if {$source_constraints} {
  set_propagated_clock [all_clocks]
}
set clocks {}
set ideal {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
  if {![$clock is_propagated]} {
    lappend ideal [get_name $clock]
  }
}
say "clocks [lsort $clocks], ideal [llength $ideal]"

# worst slack each way
foreach side {max min} name {setup hold} {
  set value [sta::worst_slack_cmd $side]
  if {$value > 1e29 || $value < -1e29} {
    say "slack $name none"
  } else {
    say [format "slack %s %.4f" $name [sta::time_sta_ui $value]]
  }
}
