# Instance power for the drop cases

proc say {text} {
  puts "ir_power: $text"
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

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

set platform_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set level [setting IR_LEVEL required]
set def_file [readable [setting IR_DEF required]]
set spef_file [readable [setting IR_SPEF required]]
set out_dir [setting IR_OUT required]
file mkdir $out_dir

# Power is taken at the typical corner, as for the workload.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]]
    if {[llength $found] != 1} {
      fail "no single typical library for $group $vt"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty [readable [file join $platform_dir lib NLDM $macro.lib]]
}
read_lef [readable [file join $platform_dir lef asap7_tech_1x_201209.lef]]
foreach lef [lsort [glob [file join $platform_dir lef asap7sc7p5t_28_*_1x_220121a.lef]]] {
  read_lef $lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef [readable [file join $platform_dir lef $macro.lef]]
}
foreach lef [setting IR_EXTRA_LEFS] {
  read_lef [readable $lef]
}
if {[catch {read_def $def_file} message]} {
  fail "cannot read $def_file: $message"
}
if {[catch {read_spef $spef_file} message]} {
  fail "cannot read $spef_file: $message"
}
set block [ord::get_db_block]
say "$level: [llength [$block getInsts]] instances from $def_file"

# write every instance with power, dynamic part scaled
proc write_power {path instances scale} {
  set handle [open $path w]
  puts $handle "instance\twatts"
  set total 0.0
  foreach inst $instances {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} {
      continue
    }
    lassign [sta::instance_power $sta_inst [sta::cmd_scene]] internal switching leakage
    set watts [expr {($internal + $switching) * $scale + $leakage}]
    if {$watts > 0} {
      puts $handle "[$inst getName]\t$watts"
      set total [expr {$total + $watts}]
    }
  }
  close $handle
  return $total
}

# Set each net's transitions in one interval of the workload on every pin of
# the net. The density is per ps, the Liberty time unit, and the duty is
# taken as one half.
proc apply_activity {path length_ps} {
  global block
  set handle [open [readable $path]]
  gets $handle
  set named {}
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name toggles
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      continue
    }
    dict set named $name 1
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
      set_power_activity -pins $pins -density [expr {$toggles / double($length_ps)}] -duty 0.5
    }
  }
  close $handle
  set nets 0
  set unset {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] == 0} {
      continue
    }
    incr nets
    if {![dict exists $named [$net getName]]} {
      lappend unset [$net getName]
    }
  }
  if {[llength $unset] > $nets / 200} {
    fail "[llength $unset] of $nets nets have no activity in $path, such as [lindex $unset 0]"
  }
  return [expr {$nets - [llength $unset]}]
}

# standard cells, without fill, decap, taps and blocks
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  lappend cells $inst
}

# The shift group: every scan flop and lockup latch, the buffers and
# inverters between them on the chains, and the group's clock tree.
set group {}
set chain_masters {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDFH|DLL)} $name]} {
    lappend group $inst
    dict set chain_masters [$inst getName] 1
  }
}
set flop_count [llength $group]
set buffers 0
foreach inst $group {
  set term [$inst findITerm SI]
  if {$term eq "NULL"} {
    set term [$inst findITerm D]
  }
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    if {![dict exists $chain_masters [$driver getName]]} {
      dict set chain_masters [$driver getName] 1
      lappend group $driver
      incr buffers
    }
    set net [[$driver findITerm A] getNet]
  }
}
set tree 0
foreach inst $cells {
  if {[dict exists $chain_masters [$inst getName]]} {
    continue
  }
  if {[regexp {^ICG} [[$inst getMaster] getName]] || [regexp {^(clkbuf|clkload)} [$inst getName]]} {
    lappend group $inst
    incr tree
  }
}
say "shift group: $flop_count flops and lockup latches, $buffers chain buffers, $tree clock tree cells"

# One shift edge at half toggle, its charge drawn within 1.5 ns of the
# 10 ns period, so the dynamic power is scaled by 10 / 1.5. This comes
# before any other power is found, because the timer keeps the activity
# of a deleted clock's pins.
set_case_analysis 1 [get_ports scan_en]
if {$level eq "cau_top"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports {clk_core clk_fabric}]
  create_clock -name scan_clk_top -period 10000 [get_ports scan_clk_top]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
set_propagated_clock [all_clocks]
set_power_activity -global -activity 0.5 -duty 0.5
set_power_activity -input -activity 0.5 -duty 0.5
set total [write_power [file join $out_dir ${level}_shift.tsv] $group [expr {10.0 / 1.5}]]
say [format "shift edge of the group within 1.5 ns: %.3f mW" [expr {$total * 1e3}]]

# Leakage alone, for the cells that stand idle in a shift case.
set total [write_power [file join $out_dir ${level}_leakage.tsv] $cells 0.0]
say [format "leakage of the standard cells: %.3f mW" [expr {$total * 1e3}]]

# Workload power: each interval's activity from the netlist simulation, in
# the mission mode.
foreach clock [all_clocks] {
  delete_clock $clock
}
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
if {$level eq "cau_top"} {
  unset_case_analysis [get_ports {test_mode clk_core clk_fabric}]
  set_case_analysis 0 [get_ports test_mode]
  create_clock -name clk_core -period 1111.1 [get_ports clk_core]
  create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
  create_clock -name tck -period 20000 [get_ports tck]
} else {
  create_clock -name clk -period 1111.1 [get_ports clk]
}
set_propagated_clock [all_clocks]
unset_power_activity -global
unset_power_activity -input
foreach {name path length_ps} [setting IR_ACTIVITY required] {
  set nets [apply_activity $path $length_ps]
  set total [write_power [file join $out_dir ${level}_${name}.tsv] $cells 1.0]
  say [format "workload %s: %.3f mW, %d nets annotated" $name [expr {$total * 1e3}] $nets]
}
say "PASS: power written to $out_dir"
exit 0
