# One core clock at every clock port, with slow partition trees

create_clock -name clk_core -period 2000 [get_ports {scan_clk_top scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3}]
set_clock_uncertainty -setup 60 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

set_input_delay -clock clk_core 100 [get_ports in_bit]
set_output_delay -clock clk_core 0 [get_ports out_bit]

# Slow each partition's clock buffer 25 times, past the 250 ps
# insertion limit and the 100 ps skew against the top's flops.
set_timing_derate -early 25 -cell_delay [get_cells {u_part0/clkbuf u_part1/clkbuf u_part2/clkbuf u_part3/clkbuf}]
set_timing_derate -late 25 -cell_delay [get_cells {u_part0/clkbuf u_part1/clkbuf u_part2/clkbuf u_part3/clkbuf}]
