# Top after global routing

# Repair hold in shift as well on the global routes, and route the new
# cells incrementally.
source [file join $::env(CAU_FLOW_DIR) clock_roots.tcl]
set ::shift_parasitics -global_routing
set ::shift_repair_hold 1
global_route -start_incremental
source [file join $::env(CAU_FLOW_DIR) shift_hold.tcl]
detailed_placement
global_route -end_incremental

# Repair slew and capacitance once more, with scan_en and test_mode free and
# with a margin. The func constraints hold both constant, so no repair saw
# the slew on the scan-enable tree, and 40 scan-enable pins reached 343 ps in
# the sign-off, over the 320 ps limit.
global_route -start_incremental
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(CAU_REPAIR_MARGIN) -cap_margin $::env(CAU_REPAIR_MARGIN) -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental

# time the global routes by kind of path
estimate_parasitics -global_routing
set ::env(CAU_TIMING_STAGE) 5_1_grt
source $::env(CAU_FLOW_DIR)/timing_summary.tcl

# Every spare must have come through the repairs untouched.
if {[env_var_equals CAU_SPARE_CELLS 1]} {
  source $::env(CAU_FLOW_DIR)/spare_cells.tcl
  spare_cells_check
}
