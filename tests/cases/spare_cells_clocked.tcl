# Spare cells case: a spare flop hung on the core clock tree

set block [ord::get_db_block]
set flop [$block findInst spare_spine_dff_0]
$flop setDoNotTouch 0
set clock_pin [$flop findITerm CLK]
[$clock_pin getNet] setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk_core] getNet]
