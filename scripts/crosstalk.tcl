# Crosstalk estimate of the routed top

proc say {text} {
  puts "crosstalk: $text"
  flush stdout
}

proc fail {text} {
  say "FAIL: $text"
  exit 1
}

proc setting {name {default required}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "required"} {
    fail "$name is not set"
  }
  return $default
}

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

proc known {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set level [setting CROSSTALK_LEVEL]
set mode [setting CROSSTALK_MODE]
set corner [string tolower [setting CROSSTALK_CORNER]]
set late_factor [setting CROSSTALK_LATE_FACTOR]
set early_factor [setting CROSSTALK_EARLY_FACTOR]
set run [setting CROSSTALK_RUN]
set path_limit [setting CROSSTALK_PATH_LIMIT 200]
set parts {u_part0 u_part1 u_part2 u_part3}
if {$level ni {top flat}} {
  fail "level $level, wanted top or flat"
}
if {$corner ni {ss ff}} {
  fail "corner $corner, wanted ss or ff"
}
if {$mode ni {func mbist shift capture}} {
  fail "mode $mode, wanted func, mbist, shift or capture"
}
foreach factor [list $late_factor $early_factor] {
  if {![string is double -strict $factor] || $factor < 0} {
    fail "coupling factor $factor, wanted a number of 0 or more"
  }
}

# name the inputs, so that the log says which layout it timed
set top_netlist [setting CROSSTALK_TOP_NETLIST]
set top_spef [setting CROSSTALK_TOP_SPEF]
set sdc_file [setting CROSSTALK_SDC]
set environment_file [setting CROSSTALK_ENVIRONMENT]
set inputs [list top $top_netlist top $top_spef constraints $sdc_file constraints $environment_file]
if {$level eq "flat"} {
  set part_netlist [setting CROSSTALK_PART_NETLIST]
  set part_spef [setting CROSSTALK_PART_SPEF]
  lappend inputs partition $part_netlist partition $part_spef
} else {
  set part_lib [setting CROSSTALK_PART_LIB]
  lappend inputs partition $part_lib
}
foreach {role path} $inputs {
  readable $path
  say "$role $path, [file size $path] bytes, written [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
}
say "run $run: $level at $corner in $mode, coupling x$late_factor late and x$early_factor early"

# read the libraries of the corner
set platform_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set tag [string toupper $corner]
set libraries 0
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty [readable [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release]]
    incr libraries
  }
}

# The SRAMs have one typical view, which stands in at both corners.
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty [readable [file join $platform_dir lib NLDM $macro.lib]]
  incr libraries
}

# At the top alone the partitions are their own timing models.
if {$level eq "top"} {
  read_liberty $part_lib
  incr libraries
}
say "$libraries libraries read"

read_verilog $top_netlist
if {$level eq "flat"} {
  read_verilog $part_netlist
}
if {[catch {link_design cau_top} message]} {
  fail "cannot link cau_top: $message"
}
if {[llength [get_cells -quiet $parts]] != [llength $parts]} {
  fail "cau_top holds [llength [get_cells -quiet $parts]] of the partition instances $parts"
}
say "linked cau_top with [llength [get_cells -hierarchical *]] instances"

# Read each SPEF for the late side with its couplings scaled by the late
# factor, and for the early side by the early factor. Equal factors read once
# for both sides.
proc read_parasitics {file args} {
  if {$::late_factor == $::early_factor} {
    set readings [list [list -coupling_reduction_factor $::late_factor]]
  } else {
    set readings [list [list -max -coupling_reduction_factor $::late_factor] \
      [list -min -coupling_reduction_factor $::early_factor]]
  }
  foreach options $readings {
    if {[catch {read_spef {*}$options {*}$args $file} message]} {
      fail "cannot read $file $args: $message"
    }
  }
}

set start [clock seconds]
read_parasitics $top_spef
if {$level eq "flat"} {
  foreach part $parts {
    read_parasitics $part_spef -path $part
  }
}
say "parasitics read in [expr {[clock seconds] - $start}] s"

# A net that the extraction spelled otherwise would be timed as an ideal
# wire with no coupling at all, so every driver with a load must carry
# parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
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
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    fail "unparsed line of the parasitic annotation: $line"
  }
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
if {$listed != $counted} {
  fail "the parasitic annotation lists $listed of $counted drivers"
}
say "$listed drivers without parasitics, [llength $bare] of them with loads"
if {[llength $bare] > 0} {
  fail "[llength $bare] loaded drivers have no parasitics, first [lindex $bare 0]"
}

# Constraints measure their port budgets against the built tree, so they are
# read after the parasitics.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "cannot read $sdc_file: $message"
}
if {[catch {read_sdc $environment_file} message]} {
  fail "cannot read $environment_file: $message"
}
set_propagated_clock [all_clocks]
say "constraints $sdc_file and $environment_file"

# Collect the clock pin that each port budget counts from.
set handle [open $sdc_file]
set references {}
foreach line [split [read $handle] \n] {
  if {![regexp {^set_(?:input|output)_delay .*-reference_pin \[get_pins (?:\{([^\}]+)\}|(\S+))\] \[get_ports (?:\{([^\}]+)\}|(\S+))\]$} \
    $line -> braced_pin pin braced_port port]} {
    continue
  }
  set sides [regexp -all -inline -- {-(?:min|max)\M} $line]
  if {[llength $sides] == 0} {
    set sides {-min -max}
  }
  foreach side $sides {
    dict set references "$braced_port$port" [string range $side 1 end] "$braced_pin$pin"
  }
}
close $handle
say "[dict size $references] ports count their budgets from a clock pin"

# The router's timer gives a budget that counts from a clock pin no
# reconvergence credit, and the split reading widens the late-early spread on
# every clock net. Give such a path the credit that a register pair would
# get: the late minus the early arrival at the last clock pin that both of
# its clock pins share.
set ancestors {}
proc clock_ancestors {pin} {
  if {[dict exists $::ancestors $pin]} {
    return [dict get $::ancestors $pin]
  }
  set order [list $pin]
  set seen [dict create $pin 1]
  for {set at 0} {$at < [llength $order]} {incr at} {
    set current [lindex $order $at]
    foreach vertex [$current vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set before [[$edges next] from_pin]
        if {[dict exists $seen $before] || ![sta::is_clock $before]} {
          continue
        }
        dict set seen $before 1
        lappend order $before
      }
      $edges finish
    }
  }
  dict set ::ancestors $pin $order
  return $order
}

proc spread {pin} {
  set credit ""
  foreach edge {rise fall} {
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {[known $late] && [known $early] && ($credit eq "" || $late - $early < $credit)} {
      set credit [expr {$late - $early}]
    }
  }
  return [expr {$credit eq "" ? 0.0 : max(0.0, $credit)}]
}

proc port_credit {path_end side} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set first ""
  set second ""
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[dict exists $::references $start_name $side]} {
    set first [get_pins [dict get $::references $start_name $side]]
  } else {
    set first $start
  }
  if {[dict exists $::references $end_name $side]} {
    set second [get_pins [dict get $::references $end_name $side]]
  } else {
    set second [get_property $path_end endpoint_clock_pin]
  }
  if {$first eq "" || $second eq "" || !([dict exists $::references $start_name] || [dict exists $::references $end_name])} {
    return [list 0.0 ""]
  }
  set shared {}
  foreach pin [clock_ancestors $first] {
    dict set shared $pin 1
  }
  foreach pin [clock_ancestors $second] {
    if {[dict exists $shared $pin]} {
      return [list [expr {max(0.0, [spread $pin] - [$path_end check_crpr])}] [get_full_name $pin]]
    }
  }
  return [list 0.0 ""]
}

# Give every endpoint under the window its worst path with the credit.
# Credit only raises a slack, so an endpoint above the window stays above it.
# Where no endpoint is under it, the worst ones of each path group are taken.
# A later search can free the path ends of an earlier one, so each side is
# searched, listed and reported before the next.
set window [setting CROSSTALK_WINDOW 150]
proc side_ends {path_delay} {
  set ends {}
  set path_ends [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::window]
  if {[llength $path_ends] == 0} {
    set path_ends [find_timing_paths -path_delay $path_delay -group_path_count 200 -endpoint_path_count 1]
  }
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {![known $slack]} {
      continue
    }
    lassign [port_credit $path_end $path_delay] credit common
    set capture [get_property $path_end endpoint_clock_pin]
    lappend ends [list [expr {$slack + $credit}] $slack $credit $common \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
      [expr {$capture eq "" ? "" : [get_full_name $capture]}]]
  }
  return [lsort -real -index 0 $ends]
}

# Give the nets of the worst path into an endpoint, each with the time from
# its driver to the load on the path. They are read from the text report,
# because the path points that the timer hands to Tcl after a long search
# no longer name their pins.
proc endpoint_object {endpoint} {
  set object [get_pins -quiet $endpoint]
  if {$object eq ""} {
    set object [get_ports -quiet $endpoint]
  }
  if {$object eq ""} {
    fail "endpoint $endpoint is no pin or port"
  }
  return $object
}

proc path_nets {path_delay endpoint} {
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -to [endpoint_object $endpoint] -format full -fields {input_pin net} -digits 2
  set text [sta::redirect_string_end]
  set nets {}
  set net ""
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+) \(net\)$} $line -> name]} {
      set net $name
    } elseif {$net ne "" && [regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+ [\^v] \S+ \(} $line -> delay]} {
      lappend nets $net $delay
      set net ""
    }
  }
  if {![regexp {slack \((MET|VIOLATED)\)} $text] || [llength $nets] == 0} {
    fail "unparsed path report into $endpoint"
  }
  return $nets
}

foreach side {setup hold} path_delay {max min} {
  set start [clock seconds]
  set ends($side) [side_ends $path_delay]
  if {[llength $ends($side)] == 0} {
    fail "no constrained $side path"
  }
  say "$side paths found in [expr {[clock seconds] - $start}] s"
  set failing 0
  set total 0.0
  foreach entry $ends($side) {
    lassign $entry adjusted slack credit common from to capture
    if {$adjusted < 0} {
      incr failing
      set total [expr {$total + $adjusted}]
    }
  }
  lassign [lindex $ends($side) 0] adjusted slack credit common from to capture
  puts [format "%-6s %-5s %-8s %-6s %10.2f ps  %5d failing endpoints  from %s to %s" $level $corner $mode $side \
    $adjusted $failing $from $to]
  puts [format "FIGURE %s_%s_worst_ps %.2f" $run $side $adjusted]
  puts [format "FIGURE %s_%s_failing %d" $run $side $failing]
  puts [format "FIGURE %s_%s_total_ps %.2f" $run $side $total]
  puts [format "ENDS %s_%s %s %s" $run $side $from $to]

  # every endpoint in the window, so that the readings can be compared
  foreach entry $ends($side) {
    lassign $entry adjusted slack credit common from to capture
    puts [format "END %s %s %.2f %s" $run $side $adjusted $to]
  }

  # list the failing endpoints, worst first, with the nets on their paths
  set shown 0
  foreach entry $ends($side) {
    lassign $entry adjusted slack credit common from to capture
    if {$adjusted >= 0 || $shown >= $path_limit} {
      break
    }
    incr shown
    puts [format "PATH %s %s %.2f %.2f %.2f %s %s %s" $run $side $adjusted $slack $credit $from $to \
      [expr {$common eq "" ? "-" : $common}]]
    if {$capture ne ""} {
      set pin [get_pins $capture]
      puts [format "CLOCK %s %s %s %.2f %.2f" $run $side $capture \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    foreach {net delay} [path_nets $path_delay $to] {
      puts [format "NET %s %s %s %.2f" $run $side $net $delay]
    }
  }
  say "$side: $failing endpoints under 0 ps, $shown of them listed"

  # the worst path, for the record
  lassign [lindex $ends($side) 0] adjusted slack credit common from to capture
  if {$credit > 0} {
    say [format "worst %s path below gets %.2f ps of reconvergence credit at %s" $side $credit $common]
  }
  report_checks -path_delay $path_delay -to [endpoint_object $to] -format full_clock_expanded -fields {cap slew net} \
    -digits 1
}
say "DONE: $run"
exit 0
