# Placed check case: a flop with a tied clock that the spare list leaves out

set block [ord::get_db_block]
set found NULL
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    set found $inst
    break
  }
}
if {$found eq "NULL"} {
  error "check_placed case: no flop with a tied clock to rename"
}

# rename it as a dead flop left behind by logic
puts "check_placed case: [$found getName] becomes dead_flop_0"
$found setDoNotTouch 0
$found rename dead_flop_0
