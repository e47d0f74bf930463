# Partition timing, scan capture

source [file join [file dirname [info script]] test.sdc]

# scan enable
# scan_en is left free in this mode, as at the top, so that its tree is timed
# into every SE pin of the scan flops and clock gates. The tester changes it
# 1 ns to 5 ns after it raises scan_clk_p3, and the top's tree brings it to
# this pin. Counted from this partition's own edge, as the other port budgets
# are, it arrives no earlier than 1.06 ns (u_part3 at FF) and no later than
# 11.50 ns (u_part0 at SS, whose edge comes 6 ns before u_part3's). The early
# end is rounded down, and the late end has 0.5 ns added, because it moves
# with the clock arrival that it is counted from.
set scan_en_early 1000
set scan_en_late 12000
set_input_delay {*}$outside -min $scan_en_early [get_ports scan_en]
set_input_delay {*}$outside -max $scan_en_late [get_ports scan_en]
# The tester changes scan_en only in a dead cycle, a period with no scan clock
# edge ("Integration notes", Scan protocol), and the capture-cycle simulation
# of the final netlists (make capture_sim_final) asserts that no scan clock
# edge comes within the protocol's window of a scan_en change. The edge that
# takes the new value is therefore one period after the next clock edge. Move
# setup to that edge and keep hold on the edge before the change.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]
