# Small block timing, every port class on the core clock

# Hold scan_en low, as the functional mode does.
set_case_analysis 0 [get_ports scan_en]

set core_period 1111.1
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# cost stream
set_input_delay -clock clk_core -max 400 [get_ports {cost_valid cost_data*}]
set_input_delay -clock clk_core -min 0 [get_ports {cost_valid cost_data*}]

# aggregated stream
set_output_delay -clock clk_core -max 550 [get_ports {agg_valid agg_data*}]
set_output_delay -clock clk_core -min 0 [get_ports {agg_valid agg_data*}]

# affinity stream and AHB-Lite
set fabric_inputs [get_ports {aff_valid aff_data* hsel hready hwrite haddr*}]
set fabric_outputs [get_ports {aff_ready hreadyout hresp hrdata*}]
set_input_delay -clock clk_core -max 900 $fabric_inputs
set_input_delay -clock clk_core -min 0 $fabric_inputs
set_output_delay -clock clk_core -max 900 $fabric_outputs
set_output_delay -clock clk_core -min 0 $fabric_outputs

# TAP
# tdo leaves a falling-edge register, so its budget is kept under half a period.
set_input_delay -clock clk_core -max 200 [get_ports {tms tdi}]
set_input_delay -clock clk_core -min 0 [get_ports {tms tdi}]
set_output_delay -clock clk_core -max 200 [get_ports {tdo tdo_en}]
set_output_delay -clock clk_core -min 0 [get_ports {tdo tdo_en}]

# scan chains
set scan_budget [expr {0.1 * $core_period}]
set_input_delay -clock clk_core -max $scan_budget [get_ports scan_in*]
set_input_delay -clock clk_core -min 0 [get_ports scan_in*]
set_output_delay -clock clk_core -max $scan_budget [get_ports scan_out*]
set_output_delay -clock clk_core -min 0 [get_ports scan_out*]

# A pin at the die edge sees about 20 um of wire and a few gate inputs.
set_load 5 [all_outputs]
