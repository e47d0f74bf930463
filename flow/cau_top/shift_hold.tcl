# Top in shift: tree balance and hold

set shift_sdc [file join [file dirname $::env(CAU_SDC)] shift.sdc]
set branch_cell BUFx2_ASAP7_75t_L

proc shift_say {text} {
  puts "shift_hold: $text"
}

# Time the shift mode beside func, at both corners. The scenes come before
# the constraints, which take their port delays from the clock arrivals.
if {![info exists ::shift_mode_ready]} {
  set ::clock_tree_built 1
  set_mode func
  read_sdc -mode func $::env(CAU_SDC)
  set_mode shift
  foreach {scene corner} {shift_slow SLOW shift_fast FAST} {
    set libraries {}
    foreach file $::env(${corner}_LIB_FILES) {
      lappend libraries $file
    }
    define_scene $scene -mode shift -liberty $libraries
  }
  read_sdc -mode shift $shift_sdc
  set_mode func
  set ::shift_mode_ready 1
}
estimate_parasitics $::shift_parasitics

# The scan inputs of a multiplexer, on the scan_clk_top branch.
proc scan_input_pins {mux} {
  set pins {}
  foreach iterm [input_iterms [[ord::get_db_block] findInst $mux]] {
    lassign [net_origin [$iterm getNet]] kind name
    if {$kind eq "port" && $name eq "scan_clk_top"} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  return $pins
}

# Earliest and latest arrival of scan_clk_top at the registers in shift at
# the slow corner, with the tree that each hangs on.
proc shift_extremes {} {
  set_mode shift
  utl::teeStringBegin
  report_clock_latency -clocks scan_clk_top -scenes shift_slow
  set text [utl::teeStringEnd]
  set_mode func
  if {![regexp {\n\s*(-?[0-9.]+)\s+network latency (\S+)\s*\n\s*(-?[0-9.]+) network latency (\S+)} \
        $text -> early early_pin late late_pin]} {
    error "shift_hold: no latency of scan_clk_top in\n$text"
  }
  set early_tree [clock_domain [[sta::sta_to_db_pin [get_pins $early_pin]] getNet]]
  set late_tree [clock_domain [[sta::sta_to_db_pin [get_pins $late_pin]] getNet]]
  return [list $early $early_tree $late $late_tree]
}

# Put a buffer's loads back on its input net and remove it.
proc take_out_buffer {inst} {
  set input [[lindex [input_iterms $inst] 0] getNet]
  set output [output_net $inst]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Both trees take scan_clk_top in shift, through their multiplexers. Delay
# the branch into the multiplexer of the earlier tree while the spread
# between the trees' registers shrinks.
set muxes [find_clock_muxes]
lassign [shift_extremes] early early_tree late late_tree
set spread [expr {$late - $early}]
shift_say [format "scan_clk_top at %.1f to %.1f ps, earliest on the %s tree, latest on the %s tree" \
  $early $late $early_tree $late_tree]
set pads 0
while {$early_tree ne $late_tree && $pads < 40} {
  set buffer [insert_buffer -buffer_cell $branch_cell \
    -load_pins [scan_input_pins [dict get $muxes $early_tree]] -buffer_name scan_clock_branch]
  estimate_parasitics $::shift_parasitics
  lassign [shift_extremes] next_early next_early_tree next_late next_late_tree
  if {$next_late - $next_early >= $spread} {
    take_out_buffer [sta::sta_to_db_inst $buffer]
    estimate_parasitics $::shift_parasitics
    break
  }
  lassign [list $next_early $next_early_tree $next_late $next_late_tree] early early_tree late late_tree
  set spread [expr {$late - $early}]
  incr pads
}
shift_say [format "scan_clk_top branches padded by %d buffers, spread %.1f ps" $pads $spread]

# Repair hold in both modes. Paths between the core and fabric trees are
# crossings in func and ordinary paths in shift and capture.
if {$::shift_repair_hold} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(CAU_HOLD_REPAIR_ARGS) -verbose
  shift_say "hold repaired in func and shift"
} else {
  shift_say "hold in shift left to the global routes"
}
