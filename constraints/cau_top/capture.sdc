# Top timing, scan capture

# Select the scan clocks in the clock multiplexers and bypass the reset
# synchronizer.
set_case_analysis 1 [get_ports test_mode]
# Hold the idle mission clock ports at 0. The multiplexers take the scan clocks,
# so nothing behind these ports is timed either way.
set_case_analysis 0 [get_ports {clk_core clk_fabric}]

source [file join [file dirname [info script]] test.sdc]

# scan enable
# scan_en is left free in this mode so that its tree is timed into every SE pin
# of the scan flops and clock gates. It changes on the way into capture and on
# the way out, so one pair of delays times both edges. The tester changes it
# in a dead cycle, between 1 ns and 5 ns after it raises scan_clk_p3 at the
# port. A virtual copy of scan_clk_p3 stands for that tester edge. It keeps
# scan_en off scan_clk_p3 itself, whose budgets count from the top's driver of
# u_part3's clock pin and would otherwise move to the registers scan_en meets.
create_clock -name scan_clk_p3_tester -period $scan_period -waveform {8000 13000}
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk_p3_tester]
set_clock_uncertainty -hold 10 [get_clocks scan_clk_p3_tester]
set scan_en_early 1000
set scan_en_late 5000
set_input_delay -clock scan_clk_p3_tester -min $scan_en_early [get_ports scan_en]
set_input_delay -clock scan_clk_p3_tester -max $scan_en_late [get_ports scan_en]
# The dead cycle stops all five scan clocks for one period after the change, so
# the first edge of each group that takes the new value is one period later
# than its next clock edge. The capture-cycle simulation of the final netlists
# (make capture_sim_final) asserts that no scan clock edge comes within the
# protocol's window of a scan_en change ("Integration notes", Scan protocol).
# Move setup to that edge and keep hold where it was.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]

# The TAP's shift registers and status synchronizer take scan_en on their SE
# pins too, but they are off the chains and clocked by tck, which has no fixed
# phase to the scan clocks. Bound scan_en into them by one scan period from
# the tester's edge, which ends before the capture edges, as the other tck
# crossings are bound.
set_max_delay -ignore_clock_latency $scan_period -from [get_ports scan_en] -to [get_clocks tck]
# Drop hold on scan_en into tck, since tck has no fixed phase to the tester edge.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks tck]
