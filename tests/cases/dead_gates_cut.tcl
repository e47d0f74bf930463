# Dead gates case: the ID bit 1 gate cut from its load

set gate [[ord::get_db_block] findInst _16739_]
$gate setDoNotTouch 0
[$gate findITerm Y] disconnect
