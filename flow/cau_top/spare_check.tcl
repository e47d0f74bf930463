# Spare cells of a saved top

read_db $::env(SPARE_CHECK_DB)
puts "spare_check: read $::env(SPARE_CHECK_DB)"
source [file join [file dirname [info script]] spare_cells.tcl]

# spoil the design first when a bad case is given
if {[info exists ::env(SPARE_CHECK_CASE)] && $::env(SPARE_CHECK_CASE) ne ""} {
  puts "spare_check: applying $::env(SPARE_CHECK_CASE)"
  source $::env(SPARE_CHECK_CASE)
}
spare_cells_check
