# Top after global placement

# Stitch by location, then time the placement with the chains in place.
source $::env(CAU_FLOW_DIR)/scan_stitch.tcl
source $::env(CAU_COMMON_DIR)/placed_report.tcl

# Add the spare cells after the chains, so that no scan step takes their flops.
if {[env_var_equals CAU_SPARE_CELLS 1]} {
  source $::env(CAU_FLOW_DIR)/spare_cells.tcl
  spare_cells_insert
}
