# Static drop of one level's grid

proc say {text} {
  puts "ir_grid: $text"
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
set cases [setting IR_CASES required]
set sources_file [setting IR_SOURCES]
set volts [setting IR_VOLTS 0.7]
set feed_size [setting IR_FEED_SIZE 1.0]
set voltage_dir [setting IR_VOLTAGE_DIR]

# No Liberty is read, so the solver takes the powers given below and computes
# none of its own, which would add to them.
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
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
say "$level: [llength [$block getInsts]] instances from $def_file"

# Set each layer's sheet and cut resistance from the platform's wire values,
# in kohm per um at the layer's own width. The platform gives M8 and M9 none,
# so they take the extraction rules' values.
set handle [open [readable [file join $platform_dir setRC.tcl]]]
set text [read $handle]
close $handle
set values [regexp -all -inline {set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $text]
lappend values {} layer M8 8.4e-3 {} layer M9 8.9e-3
foreach {-> kind name value} $values {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "no layer $name in the technology"
  }
  if {$kind eq "layer"} {
    $layer setResistance [expr {$value * 1000.0 * [$layer getWidth] / double($dbu)}]
  } else {
    $layer setResistance [expr {$value * 1000.0}]
  }
}
say "resistance of [expr {[llength $values] / 4}] layers set"

# Feed each supply net from its sources. The solver feeds a net over its
# pins, so the pin shapes are kept as wires and the feed points become the
# only pin. Without a sources file the net's own pins feed it.
proc feed {net_name points} {
  global block tech dbu feed_size
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  set boxes {}
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_create $wire {*}$shape STRIPE
        lappend boxes $shape
      }
      odb::dbBPin_destroy $bpin
    }
  }
  if {[llength $points] > 0} {
    set boxes {}
    set half [expr {round($feed_size * $dbu / 2)}]
    foreach point $points {
      lassign $point layer_name x y
      set layer [$tech findLayer $layer_name]
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      lappend boxes [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }
  }
  if {[llength $boxes] == 0} {
    fail "$net_name has neither pins nor feed points"
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net ${net_name}_feed]
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin {*}$box
  }
  $bpin setPlacementStatus FIRM
  say "$net_name fed at [llength $boxes] shapes"
}

# read the feed points, one "NET LAYER X Y" a line
array set points {VDD {} VSS {}}
if {$sources_file ne ""} {
  set handle [open [readable $sources_file]]
  while {[gets $handle line] >= 0} {
    if {[llength $line] == 4} {
      lassign $line net_name layer x y
      lappend points($net_name) [list $layer $x $y]
    }
  }
  close $handle
  foreach net_name {VDD VSS} {
    if {[llength $points($net_name)] == 0} {
      fail "no feed points for $net_name in $sources_file"
    }
  }
}
foreach net_name {VDD VSS} {
  feed $net_name $points($net_name)
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $volts : 0}]
}

# each case: the power of every instance, then both nets
set instances [$block getInsts]
foreach {case power_file} $cases {
  array unset watts
  set handle [open [readable $power_file]]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name value
    set watts($name) $value
  }
  close $handle
  set total 0.0
  foreach inst $instances {
    set name [$inst getName]
    set value [expr {[info exists watts($name)] ? $watts($name) : 0.0}]
    set_pdnsim_inst_power -inst $name -power $value
    set total [expr {$total + $value}]
  }
  say [format "case %s: %.3f mW on %d instances from %s" $case [expr {$total * 1e3}] [array size watts] $power_file]
  foreach net_name {VDD VSS} {
    say "case $case net $net_name"
    if {$voltage_dir eq ""} {
      analyze_power_grid -net $net_name
    } else {
      analyze_power_grid -net $net_name -voltage_file [file join $voltage_dir ${level}_${case}_${net_name}.csv]
    }
  }
}
say "PASS: [expr {[llength $cases] / 2}] cases solved"
exit 0
