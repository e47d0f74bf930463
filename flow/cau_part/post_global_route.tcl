# Partition after global routing

# Repair slew and capacitance once more, with scan_en free and with a margin.
# The constraints hold scan_en constant, so the repairs before left its tree
# unchecked, and a weak inverter that the setup repair put on it drove 13
# scan-enable pins at 379 ps of slew in the sign-off, over the 320 ps limit.
global_route -start_incremental
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
