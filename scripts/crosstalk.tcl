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
set top_spef_early [setting CROSSTALK_TOP_SPEF_EARLY ""]
if {$top_spef_early ne ""} {
  lappend inputs top $top_spef_early
}
set part_spef_early ""
if {$level eq "flat"} {
  set part_netlist [setting CROSSTALK_PART_NETLIST]
  set part_spef [setting CROSSTALK_PART_SPEF]
  lappend inputs partition $part_netlist partition $part_spef
  set part_spef_early [setting CROSSTALK_PART_SPEF_EARLY ""]
  if {$part_spef_early ne ""} {
    lappend inputs partition $part_spef_early
  }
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
# for both sides. A split run gives a second file for the early side, whose
# couplings the split has already grounded and scaled.
proc read_parasitics {file early_file args} {
  if {$early_file ne ""} {
    set readings [list [list -max -coupling_reduction_factor $::late_factor] $file \
      [list -min -coupling_reduction_factor $::early_factor] $early_file]
  } elseif {$::late_factor == $::early_factor} {
    set readings [list [list -coupling_reduction_factor $::late_factor] $file]
  } else {
    set readings [list [list -max -coupling_reduction_factor $::late_factor] $file \
      [list -min -coupling_reduction_factor $::early_factor] $file]
  }
  foreach {options path} $readings {
    if {[catch {read_spef {*}$options {*}$args $path} message]} {
      fail "cannot read $path $args: $message"
    }
  }
}

set start [clock seconds]
read_parasitics $top_spef $top_spef_early
if {$level eq "flat"} {
  foreach part $parts {
    read_parasitics $part_spef $part_spef_early -path $part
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

# List the nets on the clock network, as the timer traces it in this mode,
# with the clock and tree level of each at the top alone, and stop there.
# Flat, a top net that meets only partition pins is not found, so the top's
# own list comes from the top alone.
set clock_nets_file [setting CROSSTALK_CLOCK_NETS ""]
if {$clock_nets_file ne ""} {
  proc scope_of {name} {
    if {[regexp {^u_part\d+/(.*)$} $name -> inner]} {
      return [list part $inner]
    }
    return [list top $name]
  }

  # classify every net by its pins
  set start [clock seconds]
  set clock_nets [dict create]
  foreach net [get_nets -hierarchical *] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical]} {
        continue
      }
      if {[sta::is_clock $pin]} {
        dict set clock_nets [get_full_name $net] [list - -]
        break
      }
    }
  }
  say "[dict size $clock_nets] clock nets found in [expr {[clock seconds] - $start}] s"

  # Walk each clock's tree from its source. A net is trunk while every net
  # above it has a single buffer load, a leaf once it drives a register,
  # macro or partition clock pin, and a branch otherwise.
  if {$level eq "top"} {
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      set queue {}
      foreach source [get_property $clock sources] {
        foreach net [get_nets -quiet -of_objects $source] {
          lappend queue $net 1
        }
      }
      set seen [dict create]
      while {[llength $queue] > 0} {
        set queue [lassign $queue net above_trunk]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set children {}
        set sinks 0
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          if {[get_property $load is_hierarchical] || ![sta::is_clock $load]} {
            continue
          }
          set outputs {}
          foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
            if {[sta::is_clock $output]} {
              lappend outputs $output
            }
          }
          if {[llength $outputs] == 0} {
            incr sinks
            continue
          }
          foreach output $outputs {
            foreach child [get_nets -quiet -of_objects $output] {
              lappend children $child
            }
          }
        }
        if {$sinks > 0} {
          set tree_level leaf
        } elseif {$above_trunk} {
          set tree_level trunk
        } else {
          set tree_level branch
        }
        set single [expr {$tree_level eq "trunk" && [llength $children] == 1}]
        foreach child $children {
          lappend queue $child $single
        }
        if {[dict exists $clock_nets $name]} {
          lassign [dict get $clock_nets $name] clocks levels
          if {$clocks eq "-"} {
            dict set clock_nets $name [list $clock_name $tree_level]
          } else {
            dict set clock_nets $name [list "$clocks,$clock_name" "$levels,$tree_level"]
          }
        }
      }
      say "clock $clock_name: [dict size $seen] nets in its tree"
    }
  }

  set handle [open $clock_nets_file w]
  puts $handle "# clock nets of $run, written by scripts/crosstalk.tcl"
  set counts [dict create top 0 part 0]
  dict for {name entry} $clock_nets {
    lassign [scope_of $name] scope inner
    lassign $entry clocks tree_level
    puts $handle "$scope\t$inner\t$clocks\t$tree_level"
    dict incr counts $scope
  }
  close $handle
  puts [format "FIGURE %s_clock_nets_top %d" $run [dict get $counts top]]
  puts [format "FIGURE %s_clock_nets_part %d" $run [dict get $counts part]]
  say "clock nets written to $clock_nets_file"
  say "DONE: $run"
  exit 0
}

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
proc side_ends {path_delay args} {
  set ends {}
  set path_ends [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::window {*}$args]
  if {[llength $path_ends] == 0 && [llength $args] == 0} {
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

# Path details are read from the text report, because the path points that
# the timer hands to Tcl after a long search no longer name their pins.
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

proc path_report {path_delay endpoint args} {
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -to [endpoint_object $endpoint] {*}$args -format full \
    -fields {input_pin net} -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    fail "unparsed path report into $endpoint"
  }
  return $text
}

# Give the nets of the worst path into an endpoint, each with the time from
# its driver to the load on the path.
proc path_nets {path_delay endpoint} {
  set nets {}
  set net ""
  foreach line [split [path_report $path_delay $endpoint] \n] {
    if {[regexp {^\s+(\S+) \(net\)$} $line -> name]} {
      set net $name
    } elseif {$net ne "" && [regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+ [\^v] \S+ \(} $line -> delay]} {
      lappend nets $net $delay
      set net ""
    }
  }
  if {[llength $nets] == 0} {
    fail "no nets on the path into $endpoint"
  }
  return $nets
}

# A flat path is partition-internal when every pin of its data path lies in
# the partition of its end and each wire on it is one net of that partition.
# A path that leaves through a partition pin and comes back is not.
proc partition_of {name} {
  if {[regexp {^(u_part\d+)/} $name -> part]} {
    return $part
  }
  return ""
}

proc path_class {path_delay from to} {
  set part [partition_of $to]
  if {$part eq "" || [partition_of $from] ne $part} {
    return barred
  }
  set pins {}
  incr ::reports
  foreach line [split [path_report $path_delay $to] \n] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+ [\^v] (\S+) \(} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] < 2} {
    fail "unparsed data path into $to"
  }
  set last ""
  foreach name $pins {
    if {[partition_of $name] ne $part} {
      return barred
    }
    if {$last ne "" && [string range $last 0 [string last / $last]] ne [string range $name 0 [string last / $name]]} {
      set driver_net [get_nets -quiet -of_objects [get_pins $last]]
      set load_net [get_nets -quiet -of_objects [get_pins $name]]
      if {$driver_net eq "" || $load_net eq "" || [get_full_name $driver_net] ne [get_full_name $load_net]} {
        return barred
      }
    }
    set last $name
  }
  return internal
}

# Split the path from a start to an end into launch clock, data and capture
# clock, in ps, so that the readings can be compared term by term.
proc probe {path_delay from to} {
  set start_object [get_ports -quiet $from]
  if {$start_object eq ""} {
    set start_object [get_cells -quiet -of_objects [get_pins -quiet $from]]
  }
  if {$start_object eq ""} {
    fail "start $from is no port or pin"
  }
  set path_end [lindex [find_timing_paths -path_delay $path_delay -from $start_object -to [endpoint_object $to]] 0]
  if {$path_end eq ""} {
    fail "no $path_delay path from $from to $to"
  }
  set slack [get_property $path_end slack]
  lassign [port_credit $path_end $path_delay] credit common
  set text [path_report $path_delay $to -from $start_object]
  set part launch
  set values [dict create launch_edge "" launch 0.0 external_in 0.0 first "" arrival "" capture_edge "" capture 0.0 \
    crpr 0.0 uncertainty 0.0 library 0.0 external_out 0.0 required ""]
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      dict set values arrival $time
      set part capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> time]} {
      dict set values required $time
      break
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> incr time]} {
      if {[dict get $values ${part}_edge] eq ""} {
        dict set values ${part}_edge $time
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> incr time]} {
      dict set values $part $incr
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+input external delay} $line -> incr time]} {
      dict set values external_in $incr
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+output external delay} $line -> incr time]} {
      dict set values external_out $incr
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> incr time]} {
      dict set values crpr $incr
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> incr time]} {
      dict set values uncertainty $incr
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library (setup|hold) time} $line -> incr time]} {
      dict set values library $incr
    } elseif {$part eq "launch" && [dict get $values first] eq "" \
      && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) [\^v] \S+ \(} $line -> incr time]} {
      dict set values first $time
    }
  }
  foreach key {launch_edge first arrival capture_edge required} {
    if {[dict get $values $key] eq ""} {
      fail "unparsed $key in the path report from $from to $to"
    }
  }

  # The launch clock is what the start pin's arrival holds beyond its edge
  # and input delay, with a clock port's latency there too.
  dict with values {
    set launch_clock [expr {$first - $launch_edge - $external_in}]
    set data [expr {$arrival - $first}]
  }
  puts [format "PROBE %s %s %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %s %s" $::run \
    [expr {$path_delay eq "max" ? "setup" : "hold"}] [expr {$slack + $credit}] $credit $launch_clock $data \
    [dict get $values capture] [dict get $values crpr] [dict get $values library] [dict get $values uncertainty] \
    $from $to]
}

set probes {}
set probe_file [setting CROSSTALK_PROBES ""]
if {$probe_file ne ""} {
  set handle [open [readable $probe_file]]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 3 || [lindex $fields 0] ni {setup hold}} {
      fail "unparsed line of $probe_file: $line"
    }
    lappend probes $fields
  }
  close $handle
  say "[llength $probes] paths to split into clock and data"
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

  # Class the failing ends, and the others until the worst of each class is
  # known. At the top alone every path has a top-level net. Flat, a barred
  # path can hide behind a worse internal one at the same end, so the paths
  # through the partitions' pins are searched as well.
  set start [clock seconds]
  set classes [dict create]
  set worst [dict create]
  set ::reports 0
  foreach entry $ends($side) {
    lassign $entry adjusted slack credit common from to capture
    if {$adjusted >= 0 && [dict size $worst] == 2} {
      break
    }
    if {$adjusted >= 0 && $::reports >= 300} {
      break
    }
    if {$level eq "top"} {
      set class barred
    } elseif {$adjusted >= 0 && [dict exists $worst barred] && [partition_of $to] eq ""} {
      continue
    } else {
      set class [path_class $path_delay $from $to]
    }
    if {![dict exists $worst $class]} {
      dict set worst $class $adjusted
    }
    dict set classes "$class $to" [list $adjusted $from]
    if {$level eq "top" && $adjusted >= 0} {
      break
    }
  }
  if {$level eq "flat"} {
    set through [get_pins -quiet [lmap part $parts {string cat $part /*}]]
    set hidden 0
    set crossing [side_ends $path_delay -through $through]
    foreach entry $crossing {
      lassign $entry adjusted slack credit common from to capture
      if {[partition_of $to] eq ""} {
        continue
      }
      if {![dict exists $worst barred] || $adjusted < [dict get $worst barred]} {
        dict set worst barred $adjusted
      }
      if {$adjusted < 0 && ![dict exists $classes "barred $to"]} {
        dict set classes "barred $to" [list $adjusted $from]
        incr hidden
      }
    }
    say "$side: $::reports paths classed by their pins, [llength $crossing] ends reached through the partitions' pins\
      ($hidden of them failing behind a worse internal path) in [expr {[clock seconds] - $start}] s"
  }
  foreach class [expr {$level eq "top" ? "barred" : "barred internal"}] {
    set count 0
    dict for {key value} $classes {
      lassign $key key_class to
      lassign $value adjusted from
      if {$key_class eq $class && $adjusted < 0} {
        incr count
        puts [format "CLASS %s %s %s %.2f %s %s" $run $side $class $adjusted $from $to]
      }
    }
    if {[dict exists $worst $class]} {
      set figure [dict get $worst $class]
    } else {
      set figure $window
      say "$side: no $class path under $window ps"
    }
    puts [format "FIGURE %s_%s_%s_worst_ps %.2f" $run $side $class $figure]
    puts [format "FIGURE %s_%s_%s_failing %d" $run $side $class $count]
  }

  # list the failing endpoints, worst first, with the nets on their paths
  set shown 0
  foreach entry $ends($side) {
    lassign $entry adjusted slack credit common from to capture
    if {$adjusted >= 0 || $shown >= $path_limit} {
      break
    }
    incr shown
    set class [expr {[dict exists $classes "internal $to"] ? "internal" : "barred"}]
    puts [format "PATH %s %s %.2f %.2f %.2f %s %s %s %s" $run $side $adjusted $slack $credit $from $to \
      [expr {$common eq "" ? "-" : $common}] $class]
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

  # split the probed paths into clock and data
  foreach entry $probes {
    lassign $entry probe_side from to
    if {$probe_side eq $side} {
      probe $path_delay $from $to
    }
  }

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
