# Gates that drive nothing

read_db $::env(DEAD_GATES_DB)
puts "dead_gates: read $::env(DEAD_GATES_DB)"
set block [ord::get_db_block]

# spoil the design first when a bad case is given
if {[info exists ::env(DEAD_GATES_CASE)] && $::env(DEAD_GATES_CASE) ne ""} {
  puts "dead_gates: applying $::env(DEAD_GATES_CASE)"
  source $::env(DEAD_GATES_CASE)
}

# A gate is dead when none of its outputs reaches another pin or a port.
# Spares, ties and cells without a signal output are left out.
set dead {}
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  if {[regexp {^(TIE|FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} {
      set loaded 1
    }
  }
  if {$outputs == 0} continue
  incr gates
  if {!$loaded} {
    lappend dead [list [$inst getName] [$master getName]]
  }
}

# write the list
set handle [open $::env(DEAD_GATES_OUT) w]
puts $handle "name\tmaster"
foreach gate [lsort -index 0 $dead] {
  puts $handle [join $gate "\t"]
}
close $handle
puts "dead_gates: [llength $dead] of $gates gates drive nothing, listed in $::env(DEAD_GATES_OUT)"
