# Core clock with the output budgets counted from a gather register and a
# receiver that asks for 25 ps of hold

create_clock -name clk_core -period 1111.1 [get_ports clk_core]
set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_propagated_clock [get_clocks clk_core]

set_input_delay 150.0000 -clock [get_clocks {clk_core}] -min -add_delay [get_ports {in_bit}]
set_input_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {in_bit}]

# The receiver's hold takes the outputs under 10 ps from the gather's
# register as well as from the mean's register.
set_output_delay -25.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {gather_valid/CLK}] [get_ports {agg_data[0]}]
set_output_delay 550.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {gather_valid/CLK}] [get_ports {agg_data[0]}]
set_output_delay -25.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {gather_valid/CLK}] [get_ports {agg_data[1]}]
set_output_delay 550.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {gather_valid/CLK}] [get_ports {agg_data[1]}]
set_output_delay -25.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {gather_valid/CLK}] [get_ports {agg_valid}]
set_output_delay 550.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {gather_valid/CLK}] [get_ports {agg_valid}]
