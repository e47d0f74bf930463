# Placed check case: the flop that revision 2 uses, back on its spare tie

set block [ord::get_db_block]
set flop [$block findInst spare_ahb_dff_1]
set tie_net [$block findNet spare_ahb_tie_net_4]
if {$flop eq "NULL" || $tie_net eq "NULL"} {
  error "check_placed case: no spare_ahb_dff_1 or spare_ahb_tie_net_4"
}
puts "check_placed case: spare_ahb_dff_1/CLK back on spare_ahb_tie_net_4"
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$tie_net setDoNotTouch 0
$clock_pin connect $tie_net
