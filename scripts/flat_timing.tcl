# Flat timing of the routed top

proc say {text} {
  puts "flat_timing: $text"
  flush stdout
}

proc fail {text} {
  say "FAIL: $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "required"} {
    fail "$name is not set"
  }
  return $default
}

# Take a time as known when it is a finite number.
proc known {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

set platform_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set top_results [setting FLAT_TIMING_TOP_RESULTS required]
set part_results [setting FLAT_TIMING_PART_RESULTS required]
set top_spef [setting FLAT_TIMING_TOP_SPEF required]
set part_spef [setting FLAT_TIMING_PART_SPEF required]
set corner [string tolower [setting FLAT_TIMING_CORNER required]]
set mode [setting FLAT_TIMING_MODE required]
set parts {u_part0 u_part1 u_part2 u_part3}
if {$corner ni {ss ff}} {
  fail "corner $corner, wanted ss or ff"
}
if {$mode ni {func mbist shift capture}} {
  fail "mode $mode, wanted func, mbist, shift or capture"
}
set sdc_file [readable [setting FLAT_TIMING_SDC [file join constraints cau_top $mode.sdc]]]

# limits, in ps
set slack_limit 0.0
set setup_limit 20.0
set hold_limit 4.8
set output_hold_limit 10.0
set skew_limit 100.0
set insertion_limit 250.0
set separation_limit 1500.0

# scan_en at each partition's pin in capture, counted as the partition's
# capture constraints count it
set scan_en_pin_early 1000.0
set scan_en_pin_late 12000.0

# name the inputs, so that the log says which layout it timed
foreach {level path} [list top [file join $top_results 6_final.v] top $top_spef \
  partition [file join $part_results 6_final.v] partition $part_spef] {
  readable $path
  say "$level $path, [file size $path] bytes, written [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
}

# read the libraries of the corner
set tag [string toupper $corner]
set library_files {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
set libraries 0
foreach vt {LVT RVT SLVT} {
  foreach {group release} $library_files {
    read_liberty [readable [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release]]
    incr libraries
  }
}

# The SRAMs have one typical view, which stands in at both corners.
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty [readable [file join $platform_dir lib NLDM $macro.lib]]
  incr libraries
}
say "corner $corner, mode $mode: $libraries libraries read"

# link both netlists flat
read_verilog [file join $top_results 6_final.v]
read_verilog [file join $part_results 6_final.v]
if {[catch {link_design cau_top} message]} {
  fail "cannot link cau_top: $message"
}
set part_cells [get_cells -quiet $parts]
if {[llength $part_cells] != [llength $parts]} {
  fail "cau_top holds [llength $part_cells] of the partition instances $parts"
}
say "linked cau_top with [llength [get_cells -hierarchical *]] instances"

# parasitics, the partition's once for each instance
set problems {}
set start [clock seconds]
if {[catch {read_spef $top_spef} message]} {
  fail "cannot read the top's SPEF: $message"
}
foreach part $parts {
  if {[catch {read_spef -path $part $part_spef} message]} {
    fail "cannot read the partition's SPEF for $part: $message"
  }
}
say "parasitics of the top and four partitions read in [expr {[clock seconds] - $start}] s"

# Tell whether a driver named in the annotation report reaches nothing, as
# an input port that no cell uses or a top cell's output that no cell reads.
# A net inside a partition lists no pins outside it, so a driver there counts
# as loaded.
proc unloaded {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    set net [get_nets -quiet -of_objects $port]
    set own_pins 0
    set own_ports 1
  } else {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "the parasitic annotation names $name, which is no pin or port"
    }
    if {[string first / [get_full_name [get_cells -of_objects $pin]]] >= 0} {
      return 0
    }
    set net [get_nets -quiet -of_objects $pin]
    set own_pins 1
    set own_ports 0
  }
  return [expr {$net eq "" || ([llength [get_pins -quiet -of_objects $net]] == $own_pins
    && [llength [get_ports -quiet -of_objects $net]] == $own_ports)}]
}

# A net that the extraction spelled otherwise would be timed as an ideal
# wire, so every driver that reaches a load must carry parasitics. Unused
# port bits and open cell outputs have none in the extraction.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set kind ""
set listed 0
set counted 0
set bare {}
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    incr counted $count
    continue
  }
  if {$kind eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
    fail "unparsed line of the parasitic annotation: $line"
  }
  incr listed
  if {$kind ne "unannotated" || ![unloaded $name]} {
    lappend bare $name
  }
}
if {$kind ne "partially unannotated" || $listed != $counted} {
  fail "the parasitic annotation lists $listed of $counted drivers"
}
say "$listed drivers without parasitics, [llength $bare] of them with loads"
if {[llength $bare] > 0 && [setting FLAT_TIMING_REQUIRE_PARASITICS 1]} {
  lappend problems "[llength $bare] loaded drivers have no parasitics, first [lindex $bare 0]"
}

# Constraints measure their port budgets against the built tree, so they are
# read after the parasitics and with the tree marked as built.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "cannot read $sdc_file: $message"
}

# add the drivers and loads that written constraints leave to the integrator
set environment_file [setting FLAT_TIMING_ENVIRONMENT]
if {$environment_file ne ""} {
  if {[catch {read_sdc [readable $environment_file]} message]} {
    fail "cannot read $environment_file: $message"
  }
  say "environment $environment_file"
}
set_propagated_clock [all_clocks]
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
say "constraints $sdc_file, clocks [lsort $clock_names]"

# The unit has no path from an input port straight to an output port, so any
# such path fails. Its own path group keeps the worst register path into an
# output port in its clock's group.
foreach port [all_inputs] {
  set input_port([get_full_name $port]) 1
}
foreach port [all_outputs] {
  set output_port([get_full_name $port]) 1
}
group_path -name port_to_port -from [all_inputs] -to [all_outputs]

proc port_to_port {path_end} {
  return [expr {[info exists ::input_port([get_full_name [get_property $path_end startpoint]])]
    && [info exists ::output_port([get_full_name [get_property $path_end endpoint]])]}]
}

# Give the worst of a set of path ends as slack, start and end, of every
# path or of the port-to-port ones alone.
proc worst_path {path_ends {kind all}} {
  set worst {}
  foreach path_end $path_ends {
    if {$kind eq "ports" && ![port_to_port $path_end]} {
      continue
    }
    set slack [get_property $path_end slack]
    if {![known $slack]} {
      continue
    }
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

# Count the endpoints with negative slack.
proc failing_endpoints {path_delay} {
  set failing {}
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $path_end slack] < 0} {
      dict set failing [get_full_name [get_property $path_end endpoint]] 1
    }
  }
  return [dict size $failing]
}

set start [clock seconds]
foreach side {setup hold} path_delay {max min} {
  set path_ends [find_timing_paths -path_delay $path_delay -group_path_count 1]
  set worst($side) [worst_path $path_ends]
  set ports($side) [worst_path $path_ends ports]
  set failing($side) [failing_endpoints $path_delay]
}
say "timing updated in [expr {[clock seconds] - $start}] s"
# The bars are judged on the unrounded slack, so the figures carry two
# decimals: 4.76 ps misses a 4.8 ps bar although it rounds to it.
set bar(setup) $setup_limit
set bar(hold) $hold_limit
foreach side {setup hold} {
  if {$worst($side) eq {}} {
    lappend problems "no constrained $side path"
    continue
  }
  lassign $worst($side) slack from to
  set result [expr {$slack >= $bar($side) ? "pass" : "FAIL"}]
  puts [format "%-8s %-6s %-6s %10.2f ps  %5d failing endpoints  at least %.1f ps  %s" $mode $corner $side $slack \
    $failing($side) $bar($side) $result]
  puts [format "%-8s %-6s %-6s from %s to %s" $mode $corner $side $from $to]
  puts [format "FIGURE %s_%s_%s_worst_slack_ps %.2f" $mode $corner $side $slack]
  puts [format "ENDS %s_%s_%s %s %s" $mode $corner $side $from $to]
  if {$result eq "FAIL"} {
    lappend problems [format "%s slack %.2f ps from %s to %s, under the %.1f ps bar" $side $slack $from $to $bar($side)]
  }
}

# list the ends under each bar, or under the bar and a margin, for an ECO
set list_margin 0
if {[info exists ::env(FLAT_TIMING_LIST_MARGIN)] && $::env(FLAT_TIMING_LIST_MARGIN) ne ""} {
  set list_margin $::env(FLAT_TIMING_LIST_MARGIN)
}
foreach side {setup hold} path_delay {max min} {
  set listed 0
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max [expr {$bar($side) + $list_margin}] -sort_by_slack] {
    if {$listed == 2000} break
    puts [format "UNDER %s_%s_%s %.2f %s" $mode $corner $side [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]]]
    incr listed
  }
}

# port-to-port paths, each a failure
foreach side {setup hold} {
  if {$ports($side) eq {}} {
    puts [format "%-8s %-6s %-6s port to port: no path" $mode $corner $side]
    continue
  }
  lassign $ports($side) slack from to
  puts [format "%-8s %-6s %-6s %10.1f ps  port to port from %s to %s, FAIL" $mode $corner $side $slack $from $to]
  puts [format "FIGURE %s_%s_port_%s_slack_ps %.1f" $mode $corner $side $slack]
  puts [format "ENDS %s_%s_port_%s %s %s" $mode $corner $side $from $to]
  lappend problems [format "port-to-port %s path from %s to %s" $side $from $to]
}

# the worst path of each group, for the record
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1

# Collect the clock pins of a clock's flops with their late and early
# arrivals. The SRAMs and clock gates are no flops of the tree and stay out.
# A flop that the clock reaches with no arrival is a problem.
proc flop_arrivals {clock} {
  set arrivals {}
  set missing {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_property $cell liberty_cell] is_memory] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![known $late] || ![known $early]} {
      lappend missing [get_full_name $pin]
      continue
    }
    lappend arrivals [get_full_name $pin] $late $early
  }
  if {[llength $missing] > 0} {
    lappend ::problems "[llength $missing] flops of [get_name $clock] have no arrival, first [lindex $missing 0]"
  }
  return $arrivals
}

# Name the clock pins of the earliest and the latest late arrival.
proc extreme_flops {arrivals} {
  set first ""
  set last ""
  foreach {pin late early} $arrivals {
    if {$first eq "" || $late < $low} {
      set first $pin
      set low $late
    }
    if {$last eq "" || $late > $high} {
      set last $pin
      set high $late
    }
  }
  return [list $first $last]
}

# Spread of clk_core arrival over every core flop, partitions included, and
# each partition's insertion from its clock pin to its flops.
if {$mode eq "func"} {
  set core [get_clocks -quiet clk_core]
  if {$core eq ""} {
    fail "no clock clk_core in $mode"
  }
  set late_times {}
  foreach part $parts {
    set part_late($part) {}
    set part_early($part) {}
  }
  set arrivals [flop_arrivals $core]
  foreach {pin late early} $arrivals {
    lappend late_times $late
    set part [lindex [split $pin /] 0]
    if {$part in $parts} {
      lappend part_late($part) $late
      lappend part_early($part) $early
    }
  }
  if {[llength $late_times] == 0} {
    fail "no arrival at any clk_core flop"
  }
  set in_parts 0
  foreach part $parts {
    incr in_parts [llength $part_late($part)]
  }
  set low [tcl::mathfunc::min {*}$late_times]
  set high [tcl::mathfunc::max {*}$late_times]
  set skew [expr {$high - $low}]
  set result [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
  puts [format "clk_core arrival over %d flops (%d in the partitions) %.1f to %.1f ps, skew %.1f ps  %s" \
    [llength $late_times] $in_parts $low $high $skew $result]
  puts "clk_core earliest and latest flops [join [extreme_flops $arrivals] { and }]"
  puts [format "FIGURE func_%s_core_skew_ps %.1f" $corner $skew]
  if {$result eq "FAIL"} {
    lappend problems [format "clk_core skew %.1f ps" $skew]
  }

  # The earliest flop counts against the clock pin's early arrival and the
  # latest against its late one, so that the range carries the OCV of the
  # partition's own tree alone.
  puts [format "%-8s %-6s %-8s %6s %14s %14s %14s  %s" $mode $corner instance flops pin_ps min_ps max_ps result]
  set worst_insertion ""
  foreach part $parts {
    if {[llength $part_late($part)] == 0} {
      fail "no clk_core flop inside $part, so the partition is not linked"
    }
    # A module pin that a port drives has no arrival of its own, so the
    # port's stands in.
    set clock_pin [get_pins $part/clk]
    set pin_late [get_property $clock_pin arrival_max_rise]
    set pin_early [get_property $clock_pin arrival_min_rise]
    if {![known $pin_late]} {
      set clock_port [get_ports -quiet -of_objects [get_nets -of_objects $clock_pin]]
      if {[llength $clock_port] == 1} {
        set pin_late [get_property $clock_port arrival_max_rise]
        set pin_early [get_property $clock_port arrival_min_rise]
      }
    }
    if {![known $pin_late] || ![known $pin_early]} {
      fail "no clock arrival at $part/clk"
    }
    set insertion_min [expr {[tcl::mathfunc::min {*}$part_early($part)] - $pin_early}]
    set insertion_max [expr {[tcl::mathfunc::max {*}$part_late($part)] - $pin_late}]
    set result [expr {$insertion_max <= $insertion_limit ? "pass" : "FAIL"}]
    puts [format "%-8s %-6s %-8s %6d %14.1f %14.1f %14.1f  %s" $mode $corner $part \
      [llength $part_late($part)] $pin_late $insertion_min $insertion_max $result]
    puts [format "FIGURE func_%s_%s_insertion_min_ps %.1f" $corner $part $insertion_min]
    puts [format "FIGURE func_%s_%s_insertion_max_ps %.1f" $corner $part $insertion_max]
    if {$result eq "FAIL"} {
      lappend problems [format "%s insertion %.1f ps" $part $insertion_max]
    }
    if {$worst_insertion eq "" || $insertion_max > $worst_insertion} {
      set worst_insertion $insertion_max
    }
  }
  puts [format "FIGURE func_%s_insertion_max_ps %.1f" $corner $worst_insertion]
}

# Shift groups in the order of their edges. Each group's flops take their
# clock's edge time plus its latency, so the separation is the next group's
# earliest flop edge, early derate included, less this group's latest, late
# derate included. The last group runs into the top's edge of the next period.
if {$mode in {shift capture}} {
  set groups {scan_clk_top scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3}
  set scan_period ""
  foreach group $groups {
    set clock [get_clocks -quiet $group]
    if {$clock eq ""} {
      fail "no clock $group in $mode"
    }
    set period [get_property $clock period]
    if {$scan_period eq ""} {
      set scan_period $period
    } elseif {$period != $scan_period} {
      fail "$group has a period of $period ps, scan_clk_top $scan_period ps"
    }
    set late_times {}
    set early_times {}
    set arrivals [flop_arrivals $clock]
    set extremes($group) [extreme_flops $arrivals]
    foreach {pin late early} $arrivals {
      if {[info exists owner($pin)]} {
        fail "$pin is clocked by $owner($pin) and $group"
      }
      set owner($pin) $group
      lappend late_times $late
      lappend early_times $early
    }
    if {[llength $late_times] == 0} {
      fail "no arrival at any $group flop"
    }
    set flops($group) [llength $late_times]
    set latest($group) [tcl::mathfunc::max {*}$late_times]
    set earliest($group) [tcl::mathfunc::min {*}$early_times]
    set skew($group) [expr {$latest($group) - [tcl::mathfunc::min {*}$late_times]}]
  }

  puts [format "%-8s %-6s %-12s %6s %10s %10s %8s %-12s %11s  %s" $mode $corner group flops early_ps late_ps skew_ps next separation_ps result]
  foreach group $groups next [concat [lrange $groups 1 end] [lindex $groups 0]] {
    set next_edge $earliest($next)
    if {$next eq [lindex $groups 0]} {
      set next_edge [expr {$next_edge + $scan_period}]
    }
    set separation [expr {$next_edge - $latest($group)}]
    set result pass
    if {$skew($group) > $skew_limit} {
      set result FAIL
      lappend problems [format "%s skew %.1f ps" $group $skew($group)]
    }
    if {$separation < $separation_limit} {
      set result FAIL
      lappend problems [format "%s to %s separated by %.1f ps" $group $next $separation]
    }
    puts [format "%-8s %-6s %-12s %6d %10.1f %10.1f %8.1f %-12s %11.1f  %s" $mode $corner $group $flops($group) \
      $earliest($group) $latest($group) $skew($group) $next $separation $result]
    puts [format "FIGURE %s_%s_skew_%s_ps %.1f" $mode $corner $group $skew($group)]
    puts [format "FIGURE %s_%s_separation_%s_ps %.1f" $mode $corner $group $separation]
  }
  foreach group $groups {
    puts [format "%-8s %-6s %-12s earliest and latest flops %s" $mode $corner $group [join $extremes($group) { and }]]
  }

  # hold between each ordered pair of groups
  puts [format "%-8s %-6s %-12s %-12s %10s  %s" $mode $corner from to hold_ps path]
  set worst_cross {}
  foreach from $groups {
    foreach to $groups {
      if {$from eq $to} {
        continue
      }
      set pair [worst_path [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]]
      if {$pair eq {}} {
        puts [format "%-8s %-6s %-12s %-12s %10s  %s" $mode $corner $from $to - "no path"]
        continue
      }
      lassign $pair slack start end
      puts [format "%-8s %-6s %-12s %-12s %10.1f  %s to %s" $mode $corner $from $to $slack $start $end]
      if {$worst_cross eq {} || $slack < [lindex $worst_cross 0]} {
        set worst_cross [list $slack $start $end $from $to]
      }
    }
  }
  if {$worst_cross eq {}} {
    fail "no hold path between two scan groups"
  }
  lassign $worst_cross slack start end from to
  set result [expr {$slack >= $slack_limit ? "pass" : "FAIL"}]
  puts [format "%-8s %-6s cross-group hold %.1f ps from %s (%s) to %s (%s)  %s" $mode $corner $slack $start $from $end $to $result]
  puts [format "FIGURE %s_%s_cross_hold_worst_slack_ps %.1f" $mode $corner $slack]
  puts [format "ENDS %s_%s_cross_hold %s %s" $mode $corner $start $end]
  if {$result eq "FAIL"} {
    lappend problems [format "cross-group hold %.1f ps from %s to %s" $slack $from $to]
  }
  report_checks -path_delay min -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1 \
    -format full_clock_expanded -digits 1
}

# scan_en into the SE pins of the scan flops and clock gates of each group.
# scan_en is free only in capture, where its changes fall in the dead cycles
# around the capture edges. Arrivals count from the rising edge of the clock
# that launches it.
if {$mode eq "capture"} {
  set enable [get_ports -quiet scan_en]
  if {$enable eq ""} {
    fail "no port scan_en in $mode"
  }
  foreach group $groups {
    set enable_pins($group) {}
  }
  set other_pins {}
  foreach pin [get_pins -hierarchical */SE] {
    set cell [get_cells -of_objects $pin]
    set cell_type [get_property $cell ref_name]
    if {![string match SDFH* $cell_type] && ![string match ICG* $cell_type]} {
      continue
    }
    set group ""
    foreach clock [get_property [get_pins [get_full_name $cell]/CLK] clocks] {
      if {[get_name $clock] in $groups} {
        set group [get_name $clock]
      }
    }
    if {$group eq ""} {
      lappend other_pins $pin
      continue
    }
    lappend enable_pins($group) $pin
  }

  # SE pins on no scan clock (the TAP's, on tck) are bounded by the
  # constraints and shown here, not judged.
  set other_reached 0
  foreach pin $other_pins {
    if {[known [get_property $pin arrival_max_rise]] || [known [get_property $pin arrival_max_fall]]} {
      incr other_reached
    }
  }
  puts [format "%-8s %-6s %d SE pins on no scan clock, %d of them reached by scan_en, not judged here" \
    $mode $corner [llength $other_pins] $other_reached]

  puts [format "%-8s %-6s %-12s %6s %11s %11s %10s %10s  %s" $mode $corner group pins earliest_ps latest_ps setup_ps hold_ps result]
  foreach group $groups {
    set pins $enable_pins($group)
    if {[llength $pins] == 0} {
      lappend problems "no scan flop or clock gate in $group"
      continue
    }

    # Find the latest and the earliest arrival over the group's SE pins.
    set last_arrival ""
    set first_arrival ""
    set unreached {}
    foreach pin $pins {
      set late [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
      set early [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
      if {![known $late] || ![known $early]} {
        lappend unreached [get_full_name $pin]
        continue
      }
      if {$last_arrival eq "" || $late > $last_arrival} {
        set last_arrival $late
      }
      if {$first_arrival eq "" || $early < $first_arrival} {
        set first_arrival $early
      }
    }
    if {[llength $unreached] > 0} {
      lappend problems "scan_en reaches [expr {[llength $pins] - [llength $unreached]}] of [llength $pins] SE pins in $group, first missed [lindex $unreached 0]"
    }

    # Take the worst setup and hold path from the port.
    set enable_slack(max) ""
    set enable_slack(min) ""
    set launch ""
    foreach path_delay {max min} {
      foreach path_end [find_timing_paths -from $enable -to $pins -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
        set value [get_property $path_end slack]
        if {[known $value] && ($enable_slack($path_delay) eq "" || $value < $enable_slack($path_delay))} {
          set enable_slack($path_delay) $value
          set worst_end($path_delay) [get_full_name [get_property $path_end endpoint]]
          set launch [get_property $path_end startpoint_clock]
        }
      }
    }
    if {$enable_slack(max) eq "" || $enable_slack(min) eq "" || $last_arrival eq ""} {
      lappend problems "no scan_en path into $group"
      puts [format "%-8s %-6s %-12s %6d %11s %11s %10s %10s  %s" $mode $corner $group [llength $pins] - - - - FAIL]
      continue
    }
    set edge [expr {[lindex [$launch waveform] 0] * 1e12}]
    set last_arrival [expr {$last_arrival - $edge}]
    set first_arrival [expr {$first_arrival - $edge}]
    set result pass
    if {$enable_slack(max) < $slack_limit} {
      set result FAIL
      lappend problems [format "scan_en setup slack %.1f ps into %s at %s" $enable_slack(max) $group $worst_end(max)]
    }
    if {$enable_slack(min) < $slack_limit} {
      set result FAIL
      lappend problems [format "scan_en hold slack %.1f ps into %s at %s" $enable_slack(min) $group $worst_end(min)]
    }
    puts [format "%-8s %-6s %-12s %6d %11.1f %11.1f %10.1f %10.1f  %s" $mode $corner $group [llength $pins] \
      $first_arrival $last_arrival $enable_slack(max) $enable_slack(min) $result]
    puts [format "%-8s %-6s %-12s launched by %s, worst setup at %s, worst hold at %s" $mode $corner $group \
      [get_name $launch] $worst_end(max) $worst_end(min)]
    puts [format "FIGURE %s_%s_scan_en_latest_%s_ps %.1f" $mode $corner $group $last_arrival]
    puts [format "FIGURE %s_%s_scan_en_earliest_%s_ps %.1f" $mode $corner $group $first_arrival]
    puts [format "FIGURE %s_%s_scan_en_setup_%s_ps %.1f" $mode $corner $group $enable_slack(max)]
    puts [format "FIGURE %s_%s_scan_en_hold_%s_ps %.1f" $mode $corner $group $enable_slack(min)]
  }
}

# Give the clock arrival of a set of register clock pins midway between
# early and late, as the source constraints' at_mean_arrival takes it, with
# the mean and the pin nearest it. Clock gates, SRAMs and cells that drive a
# clock are no sinks of the tree and stay out.
proc mean_arrival {pins} {
  set times {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_property $cell liberty_cell] is_memory] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set clock_output 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set clock_output 1
      }
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$clock_output || ![known $late] || ![known $early]} {
      continue
    }
    lappend times [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  if {[llength $times] == 0} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set nearest ""
  dict for {pin time} $times {
    if {$nearest eq "" || abs($time - $mean) < abs([dict get $times $nearest] - $mean)} {
      set nearest $pin
    }
  }
  return [list $mean $nearest [dict get $times $nearest] [dict size $times]]
}

# scan_en at each partition's pin, in capture. The partitions were signed off
# with scan_en arriving 1.0 ns to 12.0 ns after their own scan clock edge,
# counted from the register nearest the mean clock arrival of their
# registers. The same count is taken here on the flat arrivals, from the
# partition's last edge at or before the edge that launches scan_en.
set launch_clock ""
if {$mode eq "capture"} {
  foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1] {
    set launch_clock [get_property $path_end startpoint_clock]
  }
  if {$launch_clock eq ""} {
    lappend problems "no timed path from scan_en, so its arrival at the partitions' pins is not counted"
  }
}
if {$launch_clock ne ""} {
  set launch_edge [expr {[lindex [$launch_clock waveform] 0] * 1e12}]
  puts [format "%-8s %-6s scan_en launched by %s at %.1f ps" $mode $corner [get_name $launch_clock] $launch_edge]
  puts [format "%-8s %-6s %-16s %11s %11s %10s  %-40s %s" $mode $corner pin earliest_ps latest_ps mean_ps reference result]
  foreach part $parts group {scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3} {
    set clock [get_clocks $group]
    set own [list]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[string match $part/* [get_full_name $pin]]} {
        lappend own $pin
      }
    }
    set reference [mean_arrival $own]
    if {$reference eq {}} {
      fail "no register of $group inside $part"
    }
    lassign $reference mean reference_pin reference_time count
    set period [get_property $clock period]
    set edge [expr {[lindex [$clock waveform] 0] * 1e12}]
    set own_edge $edge
    while {$own_edge > $launch_edge} {
      set own_edge [expr {$own_edge - $period}]
    }
    set origin [expr {$reference_time - $edge + $own_edge}]

    # A module pin takes its driver's arrival, without the wire to the
    # partition's loads, so the late end is taken at those loads.
    set pin [get_pins $part/scan_en]
    set early [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
    set late [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $part/scan_en] -filter "direction == input"] {
      set late [tcl::mathfunc::max $late [get_property $load arrival_max_rise] [get_property $load arrival_max_fall]]
    }
    if {![known $early] || ![known $late]} {
      lappend problems "scan_en does not reach $part/scan_en"
      continue
    }
    set pin_earliest [expr {$early - $origin}]
    set pin_latest [expr {$late - $origin}]
    set result pass
    if {$pin_earliest < $scan_en_pin_early} {
      set result FAIL
      lappend problems [format "scan_en reaches %s/scan_en %.1f ps after its edge, earlier than %.0f ps" $part $pin_earliest $scan_en_pin_early]
    }
    if {$pin_latest > $scan_en_pin_late} {
      set result FAIL
      lappend problems [format "scan_en reaches %s/scan_en %.1f ps after its edge, later than %.0f ps" $part $pin_latest $scan_en_pin_late]
    }
    puts [format "%-8s %-6s %-16s %11.1f %11.1f %10.1f  %-40s %s" $mode $corner $part/scan_en $pin_earliest $pin_latest \
      [expr {$mean - $edge}] $reference_pin $result]
    puts [format "%-8s %-6s %-16s edge at %.1f ps, reference %s at %.1f ps, mean over %d registers" $mode $corner \
      $part/scan_en $own_edge $reference_pin [expr {$reference_time - $edge}] $count]
    puts [format "FIGURE %s_%s_scan_en_pin_earliest_%s_ps %.1f" $mode $corner $part $pin_earliest]
    puts [format "FIGURE %s_%s_scan_en_pin_latest_%s_ps %.1f" $mode $corner $part $pin_latest]
    puts [format "REFERENCE %s_%s_scan_en_pin_%s %s" $mode $corner $part $reference_pin]
  }
}

# Give the worst hold path end into a set of ports.
proc worst_hold_end {ports} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -to $ports -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {[known $slack] && ($worst eq "" || $slack < [get_property $worst slack])} {
      set worst $path_end
    }
  }
  return $worst
}

# Hold of the aggregated stream's outputs under two references, in the
# mission modes: the hand-off constraints' register, read above, and the one
# nearest the mean clk_core arrival over every register of the flat unit,
# partitions included, which the source constraints' at_mean_arrival picks
# when they are read flat. Both are judged at FF and shown at SS. This runs
# last, because it replaces the ports' hold budgets.
if {$mode in {func mbist}} {
  set outputs [get_ports -quiet {agg_data[*] agg_valid}]
  if {[llength $outputs] == 0} {
    if {$corner eq "ff"} {
      lappend problems "no agg_data or agg_valid port for the output hold"
    }
    puts [format "%-8s %-6s output hold: no agg_data or agg_valid port" $mode $corner]
  } else {
    # Find the ports' hold budget in the constraints, to give it again from
    # the other reference.
    set budgets {}
    set names {}
    foreach port $outputs {
      lappend names [get_full_name $port]
    }
    set handle [open $sdc_file]
    foreach line [split [read $handle] \n] {
      if {![regexp {^\s*set_output_delay\s+(-?[0-9.]+)\s.*\[get_ports (?:\{([^\}]+)\}|([^\]\s]+))\]\s*$} $line -> value braced bare]
        || ([regexp -- {-max\M} $line] && ![regexp -- {-min\M} $line]) || "$braced$bare" ni $names} {
        continue
      }
      dict set budgets $value 1
    }
    close $handle
    set reference_pin [expr {[info commands at_mean_arrival] eq "" ? "" : [lindex [at_mean_arrival clk_core] 3]}]
    set handoff_end [worst_hold_end $outputs]
    if {[dict size $budgets] != 1} {
      fail "the constraints give the agg outputs [dict size $budgets] hold budgets, wanted one: [dict keys $budgets]"
    }
    if {$reference_pin eq "" || $handoff_end eq ""} {
      fail "no output hold path, or no at_mean_arrival from the environment's constraints"
    }
    set budget [lindex [dict keys $budgets] 0]
    set handoff_pin [get_property $handoff_end endpoint_clock_pin]

    # Give the budget again from the hand-off's register, which must leave
    # the slack as read, and then from the unit's mean.
    set handoff_slack [get_property $handoff_end slack]
    set_output_delay -clock clk_core -reference_pin $handoff_pin -min $budget $outputs
    set again [get_property [worst_hold_end $outputs] slack]
    if {abs($again - $handoff_slack) > 0.01} {
      fail [format "the output hold budget of %s ps, given again, moved the slack from %.2f to %.2f ps" $budget $handoff_slack $again]
    }
    set_output_delay -clock clk_core -reference_pin $reference_pin -min $budget $outputs
    set unit_end [worst_hold_end $outputs]

    puts [format "%-8s %-6s %-12s %10s  %-28s %-40s %s" $mode $corner reference hold_ps endpoint "reference register" result]
    foreach key {handoff unit} path_end [list $handoff_end $unit_end] label {hand-off {unit mean}} {
      set slack [get_property $path_end slack]
      set from [get_full_name [get_property $path_end startpoint]]
      set to [get_full_name [get_property $path_end endpoint]]
      set pin [get_full_name [get_property $path_end endpoint_clock_pin]]
      set result [expr {$slack >= $output_hold_limit ? "pass" : "FAIL"}]
      if {$corner ne "ff"} {
        set result reported
      }
      puts [format "%-8s %-6s %-12s %10.2f  %-28s %-40s %s" $mode $corner $label $slack $to $pin $result]
      puts [format "%-8s %-6s %-12s from %s, budget %s ps from %s" $mode $corner $label $from $budget $pin]
      puts [format "FIGURE %s_%s_output_hold_%s_ps %.2f" $mode $corner $key $slack]
      puts [format "ENDS %s_%s_output_hold_%s %s %s" $mode $corner $key $from $to]
      puts [format "REFERENCE %s_%s_output_hold_%s %s" $mode $corner $key $pin]
      if {$result eq "FAIL"} {
        lappend problems [format "agg output hold %.2f ps at %s from the %s reference %s, under %.0f ps" \
          $slack $to $label $pin $output_hold_limit]
      }
    }
  }
}

if {[llength $problems] > 0} {
  foreach problem $problems {
    say "problem: $problem"
  }
  fail "$mode at $corner: [llength $problems] problem(s)"
}
say "PASS: $mode at $corner"
exit 0
