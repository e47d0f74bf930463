# Scan clocks staggered by 2 ns, with setup slack under the 20 ps bar

set scan_period 10000
create_clock -name scan_clk_top -period $scan_period -waveform {0 5000} [get_ports scan_clk_top]
foreach part {0 1 2 3} rise {2000 4000 6000 8000} {
  create_clock -name scan_clk_p$part -period $scan_period -waveform [list $rise [expr {$rise + 5000}]] [get_ports scan_clk_p$part]
}
# The setup uncertainty leaves the worst path about 9 ps of slack, which a
# limit of 0 ps passes and the 20 ps bar does not.
set_clock_uncertainty -setup 1920 [get_clocks scan_clk_*]
set_clock_uncertainty -hold 10 [get_clocks scan_clk_*]

set_input_delay -clock scan_clk_top 100 [get_ports in_bit]
set_output_delay -clock scan_clk_top 0 [get_ports out_bit]
