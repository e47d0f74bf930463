# Final views of the metal-only ECO
set eco_dir $::env(ECO_DIR)
set_thread_count $::env(ECO_THREADS)
source $::env(ECO_SCRIPTS_DIR)/util.tcl

proc eco_fail {message} {
  puts "eco_rev2_final: FAIL: $message"
  exit 1
}

# read the patched layout
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $eco_dir/eco_spliced.def
set block [ord::get_db_block]
puts "eco_rev2_final: [llength [$block getInsts]] instances and [llength [$block getNets]] nets"

# every cell must stand where the 1.3 top placed it
set moved 0
set start [open $::env(ECO_START_PLACEMENT)]
while {[gets $start line] >= 0} {
  lassign [split $line "\t"] name x y orient status
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "instance $name of the 1.3 top is missing"
  }
  lassign [$inst getLocation] inst_x inst_y
  if {$inst_x != $x || $inst_y != $y || [$inst getOrient] ne $orient} {
    incr moved
    puts "eco_rev2_final: $name moved"
  }
}
close $start
if {$moved > 0} {
  eco_fail "$moved instances moved"
}

# mark the spares that the ECO left, and their tie nets, dont_touch again
set kept [open $::env(ECO_DIR)/dont_touch.tsv]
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
puts "eco_rev2_final: $marked instances and nets dont_touch"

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
puts "eco_rev2_final: done"
