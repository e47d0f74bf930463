# Top before the clock tree, release 1.6

source [file join $::env(CAU_FLOW_DIR) pre_cts.tcl]
source [file join $::env(CAU_TOP16_DIR) rules.tcl]
source $::env(CAU_NET_LAYERS)

# The tree is built without the builder's own rule, and the plan's rules
# are assigned level by level right after it.
create_rules
set_cts_config -apply_ndr none
