# Port timing of the routed top at the table points of its model

proc say {text} {
  puts "timing_model_probe: $text"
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

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

set_thread_count [setting PROBE_THREADS 4]
set corner [setting PROBE_CORNER required]

# load one corner and the routed top
define_corners $corner
foreach library [setting PROBE_LIBS required] {
  read_liberty -corner $corner [readable $library]
}
read_db [readable [setting PROBE_DB required]]
read_spef [readable [setting PROBE_SPEF required]]

# Read the constraints that the model was written from, without their port
# delays. Each port is timed from the clock edge at the clock port, as the
# model is.
rename set_input_delay ::probe_set_input_delay
rename set_output_delay ::probe_set_output_delay
proc set_input_delay {args} {}
proc set_output_delay {args} {}
set ::env(TIMING_VIEWS) 1
set ::clock_tree_built 1
set failed [catch {read_sdc [readable [setting PROBE_SDC required]]} message]
rename set_input_delay {}
rename set_output_delay {}
rename ::probe_set_input_delay set_input_delay
rename ::probe_set_output_delay set_output_delay
if {$failed} {
  say "ERROR: $message"
  exit 2
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Set how the timer takes the inputs of a gate that carry one net, where
# asked. Otherwise the block is timed in the timer's own setting.
set joint [setting PROBE_JOINT_INPUTS]
if {$joint ne ""} {
  source [readable [setting PROBE_HOOKS required]]
  timer_joint_inputs $joint
  say "inputs of a gate that carry one net: $joint"
}

# table points of the model
set inputs {}
set outputs {}
set requests [open [readable [setting PROBE_REQUESTS required]]]
while {[gets $requests line] >= 0} {
  set words [split $line "\t"]
  switch -- [lindex $words 0] {
    clock_slew {
      set_input_transition [lindex $words 2] [get_ports [lindex $words 1]]
    }
    input {
      lassign $words kind port slew
      set_input_transition $slew [get_ports $port]
      lappend inputs $port
    }
    output {
      lassign $words kind port rise fall
      set_load -rise $rise [get_ports $port]
      set_load -fall $fall [get_ports $port]
      lappend outputs $port
    }
    default {
      say "ERROR: unknown request: $line"
      exit 2
    }
  }
}
close $requests
say "[llength $inputs] inputs and [llength $outputs] outputs at $corner"

# the worst path of a kind, or none
proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set worst [lindex $ends 0]
  foreach end [lrange $ends 1 end] {
    if {[$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Time each input from its clock's edge at the clock port, with no input
# delay. Setup and hold are then the data path less the capture latency,
# with the library margin and no uncertainty, as the model writes them.
foreach clock [all_clocks] {
  # a virtual clock, such as the tester's, has no pin in the model
  if {[llength [get_property $clock sources]] == 0} continue
  set clock_port [get_full_name [get_property $clock sources]]
  set_input_delay 0 -clock $clock [get_ports $inputs]
  foreach port $inputs {
    foreach capture {rise fall} {
      foreach data {rise fall} {
        foreach side {max min} check {setup hold} {
          set end [worst -${data}_from [get_ports $port] -${capture}_to $clock -path_delay $side]
          if {$end eq ""} {
            say "result\t$check\t$port\t$clock_port\t$capture\t$data\tnone"
            continue
          }
          # Take the data path from the path's own points. Into a falling
          # edge the timer launches the hold path one period later, which
          # the end's arrival counts and the points do not.
          set points [get_property $end points]
          set data_path [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          set latency [ps [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
          set margin [ps [$end margin]]
          set pessimism [ps [$end check_crpr]]
          if {$check eq "setup"} {
            set value [expr {$data_path - $latency - $pessimism + $margin}]
          } else {
            set value [expr {$latency - $pessimism + $margin - $data_path}]
          }
          say [format "result\t%s\t%s\t%s\t%s\t%s\t%.4f" $check $port $clock_port $capture $data $value]
        }
      }
    }
  }
  unset_input_delay -clock $clock [get_ports $inputs]
}

# Delay arcs leave out the derates, and where asked they are timed without
# them. Setup and hold above keep them.
if {[setting PROBE_DELAY_DERATES 1] == 0} {
  unset_timing_derate
  say "outputs timed without derates"
}

# Time each output with no output delay, from the launching edge of the
# clock waveform to the port.
foreach clock [all_clocks] {
  # a virtual clock, such as the tester's, has no pin in the model
  if {[llength [get_property $clock sources]] == 0} continue
  set clock_port [get_full_name [get_property $clock sources]]
  lassign [$clock waveform] rise_edge fall_edge
  set_output_delay 0 -clock $clock [get_ports $outputs]
  foreach port $outputs {
    foreach launch {rise fall} edge [list [ps $rise_edge] [ps $fall_edge]] {
      foreach data {rise fall} {
        foreach side {max min} kind {delay_max delay_min} {
          set end [worst -${launch}_from $clock -${data}_to [get_ports $port] -path_delay $side]
          if {$end eq ""} {
            say "result\t$kind\t$port\t$clock_port\t$launch\t$data\tnone"
            continue
          }
          set value [expr {[get_property $end arrival] - $edge}]
          say [format "result\t%s\t%s\t%s\t%s\t%s\t%.4f" $kind $port $clock_port $launch $data $value]
        }
      }
    }
  }
  unset_output_delay -clock $clock [get_ports $outputs]
}

# Take the earliest and latest clock arrival at the register clock pins of
# each clock, macros' internal latency included, for each edge. They are
# timed without derates, which the timer does not put on a macro's internal
# latency and the model's clock tree arcs leave out.
unset_timing_derate
proc latency_range {text edge} {
  set blocks [split [string map {"rise -> rise" "\x01" "fall -> fall" "\x02"} $text] "\x01\x02"]
  set block [lindex $blocks [expr {$edge eq "rise" ? 1 : 2}]]
  if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*\n} $block -> low high]} {
    return {}
  }
  return [list $low $high]
}
foreach clock [all_clocks] {
  # a virtual clock, such as the tester's, has no pin in the model
  if {[llength [get_property $clock sources]] == 0} continue
  set clock_port [get_full_name [get_property $clock sources]]
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 4
  set text [sta::redirect_string_end]
  foreach edge {rise fall} {
    set range [latency_range $text $edge]
    if {$range eq ""} {
      say "result\tclock_tree_min\t$clock_port\t$clock_port\trise\t$edge\tnone"
      say "result\tclock_tree_max\t$clock_port\t$clock_port\trise\t$edge\tnone"
      continue
    }
    lassign $range low high
    say [format "result\tclock_tree_min\t%s\t%s\trise\t%s\t%.4f" $clock_port $clock_port $edge $low]
    say [format "result\tclock_tree_max\t%s\t%s\trise\t%s\t%.4f" $clock_port $clock_port $edge $high]
  }
}
say "done"
