# Spare cells case: a spare left movable

[[ord::get_db_block] findInst spare_tap_nand2_1] setPlacementStatus PLACED
