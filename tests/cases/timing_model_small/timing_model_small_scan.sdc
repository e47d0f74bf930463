# Small block timing in a scan mode

# The core clock port carries the scan clock, and scan_en is left free with
# the tester's budget, as capture mode leaves it.
set scan_period 10000
create_clock -name scan_clk_top -period $scan_period -waveform {0 5000} [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk_top]
set_clock_uncertainty -hold 10 [get_clocks scan_clk_top]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# every port on the scan clock, with 40% of the period outside
set test_budget [expr {0.4 * $scan_period}]
set test_inputs [get_ports {cost_valid cost_data* aff_valid aff_data* hsel hready hwrite haddr* tms tdi scan_in* scan_en}]
set_input_delay -clock scan_clk_top -max $test_budget $test_inputs
set_input_delay -clock scan_clk_top -min 0 $test_inputs
set_output_delay -clock scan_clk_top -max $test_budget [all_outputs]
set_output_delay -clock scan_clk_top -min 0 [all_outputs]

# tms stands for scan_en into the top's tck, a crossing bounded for setup with
# no hold check. The model writer leaves out exceptions with -to, so the
# hand-off must drop the hold of tms from the model itself.
set_max_delay -ignore_clock_latency $scan_period -from [get_ports tms] -to [get_clocks scan_clk_top]
set_false_path -hold -from [get_ports tms] -to [get_clocks scan_clk_top]

# A pin at the die edge sees about 20 um of wire and a few gate inputs.
set_load 5 [all_outputs]
