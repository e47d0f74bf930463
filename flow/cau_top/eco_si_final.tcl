# Signal-integrity ECO, final views
set eco_dir $::env(ECO_DIR)
set_thread_count $::env(ECO_THREADS)
source $::env(ECO_SCRIPTS_DIR)/util.tcl

proc eco_fail {message} {
  puts "eco_si_final: FAIL: $message"
  exit 1
}

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $eco_dir/eco_spliced.def
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "eco_si_final: [llength [$block getInsts]] instances and [llength [$block getNets]] nets"

# Every logic cell of the 1.4 top stands where it stood, but for those that
# the plan sized. Fill and decap cells under new or sized cells were cleared.
set free {}
set handle [open $eco_dir/moved.tsv]
while {[gets $handle line] >= 0} {
  lappend free [lindex [split $line "\t"] 0]
}
close $handle
set moved 0
set cleared 0
set start [open $eco_dir/start_placement.tsv]
while {[gets $start line] >= 0} {
  lassign [split $line "\t"] name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[string match "DECAP*" $master] || [string match "FILLER*" $master]} {
      incr cleared
      continue
    }
    eco_fail "instance $name of the 1.4 top is missing"
  }
  lassign [$inst getLocation] inst_x inst_y
  if {($inst_x != $x || $inst_y != $y || [$inst getOrient] ne $orient) && [lsearch -exact $free $name] < 0} {
    incr moved
    puts "eco_si_final: $name moved"
  }
}
close $start
if {$moved > 0} {
  eco_fail "$moved instances outside the plan moved"
}
puts "eco_si_final: no cell outside the plan moved, $cleared fill and decap cells cleared"

# mark the spares and their tie nets dont_touch again
set kept [open $eco_dir/dont_touch.tsv]
set marked 0
while {[gets $kept line] >= 0} {
  lassign [split $line "\t"] kind name
  set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    eco_fail "no $kind $name to mark dont_touch"
  }
  $object setDoNotTouch 1
  incr marked
}
close $kept
puts "eco_si_final: $marked instances and nets dont_touch"

# extract as the final stage does
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $eco_dir/6_final.spef
file delete [$block getName].totCap

# write the database and the exchange views
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v -remove_cells [find_physical_only_masters]
puts "eco_si_final: done"
