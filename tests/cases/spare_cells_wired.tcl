# Spare cells case: a spare left by the ECO wired onto a logic net

set block [ord::get_db_block]
set inverter [$block findInst spare_ahb_inv_3]
$inverter setDoNotTouch 0
set pin [$inverter findITerm A]
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect [$block findNet _07641_]
