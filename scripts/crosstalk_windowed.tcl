# Windowed crosstalk estimate

proc say {text} {
  puts "crosstalk_windowed: $text"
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

set level [setting CROSSTALK_WINDOWED_LEVEL]
set mode [setting CROSSTALK_WINDOWED_MODE]
set corner [string tolower [setting CROSSTALK_WINDOWED_CORNER]]
set run [setting CROSSTALK_WINDOWED_RUN]
set window [setting CROSSTALK_WINDOWED_WINDOW 150]
set path_limit [setting CROSSTALK_WINDOWED_PATH_LIMIT 200]
set parts {u_part0 u_part1 u_part2 u_part3}
if {$level ni {top part flat}} {
  fail "level $level, wanted top, part or flat"
}
if {$corner ni {ss ff}} {
  fail "corner $corner, wanted ss or ff"
}
if {$mode ni {func mbist shift capture}} {
  fail "mode $mode, wanted func, mbist, shift or capture"
}

# name the inputs, so that the log says what it timed
set terms_hook [setting CROSSTALK_TERMS]
set sdc_files [setting CROSSTALK_WINDOWED_SDC]
set extra_sdc [setting CROSSTALK_WINDOWED_EXTRA_SDC ""]
set inputs [list hook $terms_hook]
foreach file $sdc_files {
  lappend inputs constraints $file
}
if {$extra_sdc ne ""} {
  lappend inputs constraints $extra_sdc
}
if {$level ne "part"} {
  set top_netlist [setting CROSSTALK_WINDOWED_TOP_NETLIST]
  set top_spef [setting CROSSTALK_WINDOWED_TOP_SPEF]
  set top_ground [setting CROSSTALK_WINDOWED_TOP_GROUND_SPEF ""]
  lappend inputs top $top_netlist top $top_spef
  if {$top_ground ne ""} {
    lappend inputs top $top_ground
  }
}
if {$level ne "top"} {
  set part_netlist [setting CROSSTALK_WINDOWED_PART_NETLIST]
  set part_spef [setting CROSSTALK_WINDOWED_PART_SPEF]
  set part_ground [setting CROSSTALK_WINDOWED_PART_GROUND_SPEF ""]
  lappend inputs partition $part_netlist partition $part_spef
  if {$part_ground ne ""} {
    lappend inputs partition $part_ground
  }
} else {
  set part_lib [setting CROSSTALK_WINDOWED_PART_LIB]
  lappend inputs partition $part_lib
}
foreach {role path} $inputs {
  readable $path
  say "$role $path, [file size $path] bytes, written [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
}
say "run $run: $level at $corner in $mode"
source $terms_hook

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

# link the level
if {$level ne "part"} {
  read_verilog $top_netlist
}
if {$level ne "top"} {
  read_verilog $part_netlist
}
set design [expr {$level eq "part" ? "cau_part" : "cau_top"}]
if {[catch {link_design $design} message]} {
  fail "cannot link $design: $message"
}
if {$level ne "part" && [llength [get_cells -quiet $parts]] != [llength $parts]} {
  fail "cau_top holds [llength [get_cells -quiet $parts]] of the partition instances $parts"
}
say "linked $design with [llength [get_cells -hierarchical *]] instances"

# Read the parasitics of the level, the partition's once for each instance
# when flat. The coupling pairs are kept, so that the log can list them.
proc read_parasitics {top part} {
  set start [clock seconds]
  set files {}
  if {$::level ne "part"} {
    lappend files $top {}
  }
  if {$::level eq "part"} {
    lappend files $part {}
  } elseif {$::level eq "flat"} {
    foreach instance $::parts {
      lappend files $part [list -path $instance]
    }
  }
  foreach {file options} $files {
    if {[catch {read_spef -keep_capacitive_coupling {*}$options $file} message]} {
      fail "cannot read $file $options: $message"
    }
  }
  say "parasitics read from [lsort -unique [dict keys $files]] in [expr {[clock seconds] - $start}] s"
}

read_parasitics [expr {$level eq "part" ? "" : $top_spef}] [expr {$level eq "top" ? "" : $part_spef}]

# A net that the extraction spelled otherwise would be timed as an ideal wire,
# so every driver with a load must carry parasitics.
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
if {[llength $bare] > 0} {
  fail "[llength $bare] loaded drivers have no parasitics, first [lindex $bare 0]"
}
say "$listed drivers without parasitics, none of them with loads"

# Constraints measure their port budgets against the built tree, so they are
# read after the parasitics.
set ::clock_tree_built 1
foreach file [concat $sdc_files [list $extra_sdc]] {
  if {$file ne "" && [catch {read_sdc $file} message]} {
    fail "cannot read $file: $message"
  }
}
set_propagated_clock [all_clocks]
say "constraints [concat $sdc_files $extra_sdc]"

# Collect the clock pin that each port budget counts from, as the timer holds
# it, since the partition's constraints find theirs when they are read.
set written [file join [setting CROSSTALK_WINDOWED_DIR [pwd]] $run.sdc]
write_sdc $written
set handle [open $written]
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
file delete $written
say "[dict size $references] ports count their budgets from a clock pin"

# The router's timer gives a budget that counts from a clock pin no
# reconvergence credit. Give such a path the credit that a register pair would
# get: the late minus the early arrival at the last clock pin that both of its
# clock pins share, less what the timer already gave.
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
  set start_name [get_full_name [get_property $path_end startpoint]]
  set end_name [get_full_name [get_property $path_end endpoint]]
  if {!([dict exists $::references $start_name] || [dict exists $::references $end_name])} {
    return [list 0.0 ""]
  }
  if {[dict exists $::references $start_name $side]} {
    set first [get_pins [dict get $::references $start_name $side]]
  } else {
    set first [get_property $path_end startpoint]
  }
  if {[dict exists $::references $end_name $side]} {
    set second [get_pins [dict get $::references $end_name $side]]
  } else {
    set second [get_property $path_end endpoint_clock_pin]
  }
  if {$first eq "" || $second eq ""} {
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

# Give every endpoint under the window its worst path with the credit, as
# {slack credit from to}. Credit only raises a slack, so an endpoint above the
# window stays above it. Where none is under it, the worst of each group are
# taken.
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
    dict set ends [get_full_name [get_property $path_end endpoint]] \
      [list [expr {$slack + $credit}] $credit [get_full_name [get_property $path_end startpoint]]]
  }
  return $ends
}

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

# Time one reading, give its figures and keep its endpoints in readings(NAME).
proc reading {name} {
  set start [clock seconds]
  foreach side {setup hold} path_delay {max min} {
    set ends [side_ends $path_delay]
    if {[dict size $ends] == 0} {
      fail "no constrained $side path in reading $name"
    }
    set ::readings($name,$side) $ends
    set worst ""
    set failing 0
    set total 0.0
    dict for {to entry} $ends {
      lassign $entry slack credit from
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $from $to]
      }
      if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
      }
    }
    lassign $worst slack from to
    puts [format "%-4s %-2s %-7s %-8s %-5s %10.2f ps  %5d failing endpoints  from %s to %s" $::level $::corner \
      $::mode $name $side $slack $failing $from $to]
    puts [format "FIGURE %s_%s_%s_worst_ps %.2f" $::run $name $side $slack]
    puts [format "FIGURE %s_%s_%s_failing %d" $::run $name $side $failing]
    puts [format "FIGURE %s_%s_%s_total_ps %.2f" $::run $name $side $total]
    puts [format "ENDS %s_%s_%s %s %s" $::run $name $side $from $to]
  }
  say "reading $name timed in [expr {[clock seconds] - $start}] s"
}

# Compare two readings endpoint by endpoint, and give the largest change.
proc compare {label first second} {
  foreach side {setup hold} {
    set largest 0.0
    set at "-"
    set shared 0
    dict for {to entry} $::readings($first,$side) {
      if {![dict exists $::readings($second,$side) $to]} {
        continue
      }
      incr shared
      set change [expr {[lindex [dict get $::readings($second,$side) $to] 0] - [lindex $entry 0]}]
      if {abs($change) > abs($largest)} {
        set largest $change
        set at $to
      }
    }
    puts [format "FIGURE %s_%s_%s_ps %.3f" $::run $label $side $largest]
    puts [format "FIGURE %s_%s_%s_endpoints %d" $::run $label $side $shared]
    say [format "%s, %s: %s against %s over %d endpoints, largest change %+.3f ps at %s" $label $side $second \
      $first $shared $largest $at]
  }
}

# Print an endpoint's slack in a reading, for the bad cases.
proc probe {name} {
  foreach endpoint [setting CROSSTALK_WINDOWED_PROBE ""] {
    foreach side {setup hold} path_delay {max min} {
      set path_end [find_timing_paths -path_delay $path_delay -to [endpoint_object $endpoint]]
      if {[llength $path_end] == 0} {
        continue
      }
      lassign [port_credit $path_end $path_delay] credit common
      puts [format "PROBE %s %s %s %s %.2f" $::run $name $side $endpoint [expr {[get_property $path_end slack] + $credit}]]
    }
  }
}

# the sign-off's reading, then the aim with the crosstalk terms off and on
reading plain
probe plain
crosstalk_terms off
reading off
probe off
compare calibration plain off
crosstalk_terms on
reading on
probe on

# list every endpoint in the window with the terms on, so that the 2x/0x
# estimate's endpoints can be compared, and the failing ones with their plain
# slack
foreach side {setup hold} {
  dict for {to entry} $readings(on,$side) {
    puts [format "END %s %s %.2f %s %s" $run $side [lindex $entry 0] [lindex $entry 2] $to]
  }

  set rows {}
  dict for {to entry} $readings(on,$side) {
    if {[lindex $entry 0] < 0} {
      lappend rows [list [lindex $entry 0] $to [lindex $entry 2]]
    }
  }
  set shown 0
  foreach row [lsort -real -index 0 $rows] {
    lassign $row slack to from
    if {$shown >= $path_limit} {
      break
    }
    incr shown
    set plain "-"
    if {[dict exists $readings(plain,$side) $to]} {
      set plain [format %.2f [lindex [dict get $readings(plain,$side) $to] 0]]
    }
    puts [format "PATH %s %s %.2f %s %s %s" $run $side $slack $plain $from $to]
  }
  say "$side: [llength $rows] endpoints under 0 ps with the terms on, $shown of them listed"
  if {[llength $rows] > 0} {
    set worst [lindex [lsort -real -index 0 $rows] 0 1]
    report_checks -path_delay [expr {$side eq "setup" ? "max" : "min"}] -to [endpoint_object $worst] \
      -format full_clock_expanded -fields {cap slew net} -digits 1
  }
}

# Time the terms on again with every coupling capacitor of the SPEF grounded
# on its own net. Each net keeps its total, so what changes is what the terms
# make of the coupling.
if {($level eq "part" && $part_ground ne "") || ($level ne "part" && $top_ground ne "" && ($level eq "top" || $part_ground ne ""))} {
  read_parasitics [expr {$level eq "part" ? "" : $top_ground}] [expr {$level eq "top" ? "" : $part_ground}]
  reading grounded
  probe grounded
  compare coupling grounded on
}
say "DONE: $run"
exit 0
