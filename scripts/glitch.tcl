# Glitch victims and aggressor slews

proc say {text} {
  puts "glitch: $text"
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
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

set run [setting GLITCH_RUN]
set level [setting GLITCH_LEVEL]
set mode [setting GLITCH_MODE]
set corner [string tolower [setting GLITCH_CORNER]]
if {$level ni {part flat}} {
  fail "level $level, wanted part or flat"
}
if {$corner ni {ss ff}} {
  fail "corner $corner, wanted ss or ff"
}
if {$mode ni {func shift}} {
  fail "mode $mode, wanted func or shift"
}

# name the inputs
set part_netlist [setting GLITCH_PART_NETLIST]
set part_spef [setting GLITCH_PART_SPEF]
set inputs [list partition $part_netlist partition $part_spef]
if {$level eq "flat"} {
  set top_netlist [setting GLITCH_TOP_NETLIST]
  set top_spef [setting GLITCH_TOP_SPEF]
  lappend inputs top $top_netlist top $top_spef
}
set sdc_files [setting GLITCH_SDC]
foreach file $sdc_files {
  lappend inputs constraints $file
}
foreach {role path} $inputs {
  readable $path
  say "$role $path, [file size $path] bytes"
}
say "run $run: $level in $mode at $corner"

# read the libraries of the corner
set platform_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty [readable [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release]]
  }
}

# The SRAMs have one typical view, which stands in at both corners.
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty [readable [file join $platform_dir lib NLDM $macro.lib]]
}

# link and annotate
set parts {}
if {$level eq "flat"} {
  read_verilog $top_netlist
  read_verilog $part_netlist
  set design cau_top
  set parts {u_part0 u_part1 u_part2 u_part3}
} else {
  read_verilog $part_netlist
  set design cau_part
}
if {[catch {link_design $design} message]} {
  fail "cannot link $design: $message"
}
if {$level eq "flat"} {
  if {[catch {read_spef $top_spef} message]} {
    fail "cannot read $top_spef: $message"
  }
  foreach part $parts {
    if {[catch {read_spef -path $part $part_spef} message]} {
      fail "cannot read $part_spef for $part: $message"
    }
  }
} elseif {[catch {read_spef $part_spef} message]} {
  fail "cannot read $part_spef: $message"
}

# A loaded driver without parasitics would be timed with an ideal wire and
# give a slew that is too fast, so it stops the run.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr bare
    say "no parasitics on loaded driver $name"
  }
}
if {$bare > 0} {
  fail "$bare loaded drivers have no parasitics"
}

# Constraints count their port budgets against the built tree, so they are
# read after the parasitics.
set ::clock_tree_built 1
foreach file $sdc_files {
  if {[catch {read_sdc $file} message]} {
    fail "cannot read $file: $message"
  }
}
set_propagated_clock [all_clocks]
# time once, so that every slew is current
report_checks -path_delay max -format end -digits 1

# Collect every driver: leaf outputs and the top's input ports. Each one
# stands for its net, across partition pins too.
set drivers {}
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] in {input inout}} {
    lappend drivers [sta::get_port_pin $port] port
  }
}
set leaf_cells 0
foreach instance [get_cells -hierarchical *] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} {
    continue
  }
  incr leaf_cells
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      lappend drivers $pin [$cell name]
    }
  }
  $pins finish
}
say "$leaf_cells leaf cells, [expr {[llength $drivers] / 2}] drivers"

# map every load to its driver
array set driver_of {}
array set loads_of {}
foreach {pin cell} $drivers {
  set name [get_full_name $pin]
  set loads {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [$other is_load] && ![$other is_top_level_port]} {
      lappend loads $other
      set driver_of([get_full_name $other]) $name
    }
  }
  $connected finish
  set loads_of($name) $loads
}

# logic value under the mode's case analysis
proc value {pin} {
  set logic [sta::pin_sim_logic_value $pin]
  return [expr {$logic in {0 1} ? $logic : "X"}]
}

# list every driver with its fastest edges at this corner
set missing 0
foreach {pin cell} $drivers {
  set slews {}
  foreach edge {rise fall} {
    set slew [get_property $pin slew_min_$edge]
    if {[known $slew]} {
      lappend slews [format %.2f $slew]
    } else {
      lappend slews -
    }
  }
  if {"-" in $slews} {
    incr missing
  }
  puts "DRIVER [get_full_name $pin] $cell [value $pin] [join $slews { }]"
}
say "[expr {[llength $drivers] / 2}] drivers listed, $missing without a slew"

# Sort each cell's input pins once: combinational arcs to outputs with their
# sense, and the pins that a register checks.
array set arcs {}
array set checked {}
array set inverting_output {}
proc cell_arcs {cell} {
  if {[info exists ::arcs($cell,done)]} {
    return
  }
  set ::arcs($cell,done) 1
  foreach arc_set [$cell timing_arc_sets] {
    set from [[$arc_set from] name]
    set to [[$arc_set to] name]
    set role [$arc_set role]
    if {$role eq "combinational"} {
      set senses {}
      foreach arc [$arc_set timing_arcs] {
        lappend senses [expr {[$arc from_edge_name] eq [$arc to_edge_name] ? "positive" : "negative"}]
      }
      set senses [lsort -unique $senses]
      set sense [expr {[llength $senses] == 1 ? [lindex $senses 0] : "both"}]
      if {[info exists ::arcs($cell,$from,$to)] && $::arcs($cell,$from,$to) ne $sense} {
        set sense both
      }
      set ::arcs($cell,$from,$to) $sense
      lappend ::arcs($cell,$from) $to
    } elseif {$role in {setup recovery}} {
      set ::checked($cell,$to) $role
    }
  }
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set function [$port function]
    if {$function in {IQN !IQ}} {
      set ::inverting_output($cell,[$port name]) 1
    } elseif {$function in {IQ !IQN}} {
      set ::inverting_output($cell,[$port name]) 0
    }
  }
  $ports finish
}

proc flip {state} {
  return [dict get {high low low high both both} $state]
}

proc output_pins {instance} {
  set outputs {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      lappend outputs $pin
    }
  }
  $pins finish
  return $outputs
}

proc input_pins {instance} {
  set inputs {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load]} {
      lappend inputs $pin
    }
  }
  $pins finish
  return $inputs
}

proc port_driver {name} {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    return ""
  }
  return [get_full_name [sta::get_port_pin $port]]
}

# Reset nets. A net carries the reset when it comes from a reset port, from
# a register whose D input carries it, or from a gate whose inputs all carry
# it or stand at a constant. The gates that merge the reset with data end the
# tree. Each net keeps the level that it holds with the reset released.
array set reset {}
set waiting {}
foreach name [setting GLITCH_RESET_PORTS ""] {
  set driver [port_driver $name]
  if {$driver ne ""} {
    set reset($driver) high
    lappend waiting $driver
  }
}
set reset_ports [llength $waiting]
while {[llength $waiting] > 0} {
  set driver [lindex $waiting end]
  set waiting [lrange $waiting 0 end-1]
  foreach load $loads_of($driver) {
    set instance [$load instance]
    set cell [$instance liberty_cell]
    cell_arcs $cell
    set port [[$load liberty_port] name]
    set found {}
    if {[info exists checked($cell,$port)]} {
      if {$port ne "D"} {
        continue
      }
      foreach output [output_pins $instance] {
        set output_port [[$output liberty_port] name]
        if {[info exists inverting_output($cell,$output_port)]} {
          set state $reset($driver)
          if {$inverting_output($cell,$output_port)} {
            set state [flip $state]
          }
          lappend found [get_full_name $output] $state
        }
      }
    } elseif {[info exists arcs($cell,$port)]} {
      set held 1
      foreach input [input_pins $instance] {
        set input_name [get_full_name $input]
        if {[value $input] ne "X"} {
          continue
        }
        if {![info exists driver_of($input_name)] || ![info exists reset($driver_of($input_name))]} {
          set held 0
          break
        }
      }
      if {!$held} {
        continue
      }
      foreach output [output_pins $instance] {
        set output_port [[$output liberty_port] name]
        if {[value $output] ne "X" || ![info exists arcs($cell,$port,$output_port)]} {
          continue
        }
        set sense $arcs($cell,$port,$output_port)
        set state $reset($driver)
        if {$sense eq "negative"} {
          set state [flip $state]
        } elseif {$sense eq "both"} {
          set state both
        }
        lappend found [get_full_name $output] $state
      }
    }
    foreach {output state} $found {
      if {![info exists reset($output)]} {
        set reset($output) $state
        lappend waiting $output
      } elseif {$reset($output) ne $state && $reset($output) ne "both"} {
        set reset($output) both
        lappend waiting $output
      }
    }
  }
}
set forward_resets [array size reset]

# Asynchronous clear and preset pins are active low in this kit. Walk back
# from each through buffers and inverters, so that a reset tree that no
# reset port reaches is still listed.
set asynchronous 0
foreach {pin cell} $drivers {
  if {$cell eq "port"} {
    continue
  }
  foreach input [input_pins [$pin instance]] {
    set library_cell [[$input instance] liberty_cell]
    cell_arcs $library_cell
    set port [[$input liberty_port] name]
    if {![info exists checked($library_cell,$port)] || $checked($library_cell,$port) ne "recovery"} {
      continue
    }
    set state high
    set name [get_full_name $input]
    while {[info exists driver_of($name)]} {
      set driver $driver_of($name)
      if {![info exists reset($driver)]} {
        set reset($driver) $state
        incr asynchronous
      }
      set source [get_pins -quiet $driver]
      if {$source eq ""} {
        break
      }
      set source_cell [[$source instance] liberty_cell]
      if {![$source_cell is_buffer] && ![$source_cell is_inverter]} {
        break
      }
      if {[$source_cell is_inverter]} {
        set state [flip $state]
      }
      set name [get_full_name [lindex [input_pins [$source instance]] 0]]
    }
  }
}
say "reset: $reset_ports ports, [array size reset] nets, $asynchronous of them found only from an asynchronous pin"

# Test nets: from test_mode and scan_en, every net that the mode's case
# analysis holds at a constant.
array set test {}
set waiting {}
foreach name [setting GLITCH_TEST_PORTS ""] {
  set driver [port_driver $name]
  if {$driver ne ""} {
    set test($driver) [value [sta::get_port_pin [get_ports $name]]]
    lappend waiting $driver
  }
}
while {[llength $waiting] > 0} {
  set driver [lindex $waiting end]
  set waiting [lrange $waiting 0 end-1]
  foreach load $loads_of($driver) {
    set instance [$load instance]
    set cell [$instance liberty_cell]
    cell_arcs $cell
    set port [[$load liberty_port] name]
    if {![info exists arcs($cell,$port)]} {
      continue
    }
    foreach output [output_pins $instance] {
      set name [get_full_name $output]
      set logic [value $output]
      if {$logic ne "X" && ![info exists test($name)]} {
        set test($name) $logic
        lappend waiting $name
      }
    }
  }
}
say "test: [array size test] nets"

# TAP inputs and the buffers and inverters behind them
array set tap {}
set waiting {}
foreach name [setting GLITCH_TAP_PORTS ""] {
  set driver [port_driver $name]
  if {$driver ne ""} {
    set tap($driver) both
    lappend waiting $driver
  }
}
while {[llength $waiting] > 0} {
  set driver [lindex $waiting end]
  set waiting [lrange $waiting 0 end-1]
  foreach load $loads_of($driver) {
    set cell [[$load instance] liberty_cell]
    if {![$cell is_buffer] && ![$cell is_inverter]} {
      continue
    }
    foreach output [output_pins [$load instance]] {
      set name [get_full_name $output]
      if {![info exists tap($name)]} {
        set tap($name) both
        lappend waiting $name
      }
    }
  }
}
say "tap: [array size tap] nets"

# Clock nets are those whose driver lies in the mode's clock network. A
# clock net may hold either level.
set clocks 0
set victims 0
set unloaded 0
foreach {pin cell} $drivers {
  set name [get_full_name $pin]
  if {[sta::is_clock $pin]} {
    set class clock
    set state both
    incr clocks
  } elseif {[info exists reset($name)]} {
    set class reset
    set state $reset($name)
  } elseif {[info exists test($name)]} {
    set class test
    set state [dict get {0 low 1 high X both} $test($name)]
  } elseif {[info exists tap($name)]} {
    set class tap
    set state both
  } else {
    continue
  }
  if {[llength $loads_of($name)] == 0} {
    incr unloaded
    continue
  }

  # Pin loads are summed over the leaf loads, since the net object of a
  # driver inside a partition ends at the partition pin.
  set load_ff 0.0
  foreach load $loads_of($name) {
    set port [$load liberty_port]
    if {$port ne "NULL" && $port ne ""} {
      set load_ff [expr {$load_ff + 1e15 * [$port capacitance NULL max]}]
    }
  }
  puts [format "VICTIM %s %s %s %.4f" $class $name $state $load_ff]
  incr victims
}
say "clock: $clocks nets"
say "$victims victims listed, $unloaded without a load left out"
say "DONE: $run"
exit 0
