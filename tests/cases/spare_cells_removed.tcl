# Spare cells case: a spare removed by repair

set mux [[ord::get_db_block] findInst spare_mbist_mux2_0]
$mux setDoNotTouch 0
foreach iterm [$mux getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $mux
