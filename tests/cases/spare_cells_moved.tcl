# Spare cells case: a spare used by revision 2 moved by one site

set nand [[ord::get_db_block] findInst spare_ahb_nand2_0]
lassign [$nand getLocation] x y
$nand setPlacementStatus PLACED
$nand setLocation [expr {$x + 54}] $y
$nand setPlacementStatus FIRM
