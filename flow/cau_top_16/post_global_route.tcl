# Top after global routing, release 1.6

source [file join $::env(CAU_TOP16_DIR) rules.tcl]
source $::env(CAU_NET_LAYERS)
source [file join $::env(CAU_FLOW_DIR) post_global_route.tcl]

# The repairs split planned nets with buffers of their own. Raise those to
# the floors, rule the new nets and route them again.
global_route -start_incremental
set classes [planned_classes]
apply_floors $classes
detailed_placement
set classes [planned_classes]
assign_rules $classes 1
global_route -end_incremental

# Hold once more, since the raised drivers are faster at FF. The quiet nets
# are held as they are, so that the repair pads their paths elsewhere and
# leaves no weak cell on them.
set held {}
dict for {class entry} $classes {
  if {[lindex $entry 0] ne "QUIET_S3"} continue
  foreach net [lindex $entry 3] {
    $net setDoNotTouch 1
    lappend held $net
  }
}
rules_say "[llength $held] quiet nets held through the last hold repair"
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing_helper {*}$::env(CAU_HOLD_REPAIR_ARGS) -hold
detailed_placement
global_route -end_incremental
foreach net $held {
  $net setDoNotTouch 0
}

# rule any planned net that the repair made
global_route -start_incremental
set classes [planned_classes]
assign_rules $classes 1
global_route -end_incremental
write_rule_list $classes $::env(RESULTS_DIR)/ruled_nets.tsv

estimate_parasitics -global_routing
set ::env(CAU_TIMING_STAGE) 5_1_grt
source $::env(CAU_FLOW_DIR)/timing_summary.tcl
