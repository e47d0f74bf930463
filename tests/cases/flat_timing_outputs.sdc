# Core clock with the output budgets counted from a gather register, as the
# hand-off constraints write them

create_clock -name clk_core -period 1111.1 [get_ports clk_core]
set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_propagated_clock [get_clocks clk_core]

set_input_delay 150.0000 -clock [get_clocks {clk_core}] -min -add_delay [get_ports {in_bit}]
set_input_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {in_bit}]

# The partitions' three clock buffers bring the mean arrival over all seven
# registers closer to the partitions' flops than to the gather's, so the hold
# of the outputs is about 30 ps shorter from the mean's register at FF.
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {gather_valid/CLK}] [get_ports {agg_data[0]}]
set_output_delay 550.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {gather_valid/CLK}] [get_ports {agg_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {gather_valid/CLK}] [get_ports {agg_data[1]}]
set_output_delay 550.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {gather_valid/CLK}] [get_ports {agg_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {gather_valid/CLK}] [get_ports {agg_valid}]
set_output_delay 550.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {gather_valid/CLK}] [get_ports {agg_valid}]
