# Spare cells case: a buffer between a tie and a spare flop's clock pin

set block [ord::get_db_block]
set flop [$block findInst spare_gather_dff_2]
$flop setDoNotTouch 0
set clock_pin [$flop findITerm CLK]
set tie_net [$clock_pin getNet]
$tie_net setDoNotTouch 0
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] spare_case_buffer]
set buffered [odb::dbNet_create $block spare_case_buffered]
[$buffer findITerm A] connect $tie_net
[$buffer findITerm Y] connect $buffered
$clock_pin disconnect
$clock_pin connect $buffered
