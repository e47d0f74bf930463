# Top after the clock tree, release 1.6

# Rule the tree's nets before the pads, the balancing and the repair, so
# that they run with the rules in place.
source [file join $::env(CAU_TOP16_DIR) rules.tcl]
source $::env(CAU_NET_LAYERS)
create_rules
set classes [planned_classes]
assign_rules [dict filter $classes key clock_*]

source [file join $::env(CAU_FLOW_DIR) post_cts.tcl]

# driver floors and rules of every class, the pads' clock nets included
set classes [planned_classes]
apply_floors $classes
detailed_placement
set classes [planned_classes]
assign_rules $classes
write_rule_list $classes $::env(RESULTS_DIR)/ruled_nets_cts.tsv

estimate_parasitics -placement
set ::env(CAU_TIMING_STAGE) 4_1_cts
source $::env(CAU_FLOW_DIR)/timing_summary.tcl
