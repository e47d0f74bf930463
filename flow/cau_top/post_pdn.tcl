# Supply checks

# Stop the flow on any strap or macro supply pin that is cut off from the
# M9 pins, since the stock pdn step no longer checks this.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_4_grid_$net.rpt
}

# Apply the router's own settings, which the database keeps for later stages
if {[info exists ::env(CAU_ROUTER_SETTINGS)]} {
  source $::env(CAU_ROUTER_SETTINGS)
}
