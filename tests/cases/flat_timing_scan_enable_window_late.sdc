# Scan clocks staggered by 2 ns, with scan_en changing too late for u_part0

set scan_period 10000
create_clock -name scan_clk_top -period $scan_period -waveform {0 5000} [get_ports scan_clk_top]
foreach part {0 1 2 3} rise {2000 4000 6000 8000} {
  create_clock -name scan_clk_p$part -period $scan_period -waveform [list $rise [expr {$rise + 5000}]] [get_ports scan_clk_p$part]
}
set_clock_uncertainty -setup 300 [get_clocks scan_clk_*]
set_clock_uncertainty -hold 10 [get_clocks scan_clk_*]

set_input_delay -clock scan_clk_top 100 [get_ports in_bit]
set_output_delay -clock scan_clk_top 0 [get_ports out_bit]

# scan_en changes 1 ns to 6 ns after the edge of scan_clk_p3, so it reaches
# u_part0 more than 12 ns after that partition's own edge, which comes 6 ns
# before scan_clk_p3's.
set_input_delay -clock scan_clk_p3 -min 1000 [get_ports scan_en]
set_input_delay -clock scan_clk_p3 -max 6000 [get_ports scan_en]
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]
