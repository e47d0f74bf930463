# Top after legal placement

# Fix the spare cells where legalization put them.
if {[env_var_equals CAU_SPARE_CELLS 1]} {
  source $::env(CAU_FLOW_DIR)/spare_cells.tcl
  spare_cells_fix
}

# time the legal placement by kind of path
estimate_parasitics -placement
set ::env(CAU_TIMING_STAGE) 3_5_place_dp
source $::env(CAU_FLOW_DIR)/timing_summary.tcl
