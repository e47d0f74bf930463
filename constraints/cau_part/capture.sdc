# Partition timing, scan capture

source [file join [file dirname [info script]] test.sdc]

# scan enable
# scan_en is left free in this mode so that its tree is timed into every SE pin
# of the scan flops and clock gates. The top's tester changes it in a dead
# cycle, 1 ns to 5 ns after it raises scan_clk_p3, and the top's own tree
# brings it to the partition pins. Counted from this partition's edge, the
# latest arrival is u_part0's at SS, whose edge comes 6 ns before u_part3's,
# and the earliest is u_part3's at FF. Both are rounded outwards.
set scan_en_early 1000
set scan_en_late 11500
set_input_delay {*}$outside -min $scan_en_early [get_ports scan_en]
set_input_delay {*}$outside -max $scan_en_late [get_ports scan_en]
# The dead cycle stops the scan clocks for one period after the change, so
# the edge that takes the new value is one period after the next clock edge.
# Move setup to that edge and keep hold on the edge before the change.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]
