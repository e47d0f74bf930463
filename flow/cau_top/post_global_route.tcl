# Top after global routing

# Repair slew, load and timing on the global routes. The flow's own repair
# of this stage is skipped, so that hold repair takes the options that the
# tool settings give.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental
# Read the constraints again, so that the port budgets count from the
# register nearest the mean arrival on these wires. The one chosen after the
# tree came 25 ps early here, and every cost input was padded for it.
global_route -start_incremental
set ::clock_tree_built 1
read_sdc $::env(CAU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing_helper {*}$::env(CAU_HOLD_REPAIR_ARGS)
detailed_placement
global_route -end_incremental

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

# trim the hold cells to the margin
global_route -start_incremental
estimate_parasitics -global_routing
source [file join $::env(CAU_FLOW_DIR) hold_trim.tcl]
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
