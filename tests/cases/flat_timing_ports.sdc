# Core clock with a port-to-port budget that the path cannot meet

create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

set_input_delay -clock clk_core 100 [get_ports in_bit]
set_output_delay -clock clk_core 300 [get_ports out_direct]

# The direct input arrives late for setup and early for hold, so the path
# through merge to out_direct fails both.
set_input_delay -clock clk_core -max 900 [get_ports in_direct]
set_input_delay -clock clk_core -min -400 [get_ports in_direct]
