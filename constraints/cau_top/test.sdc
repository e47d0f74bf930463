# Top timing, scan clocks

set constraints [file dirname [info script]]

# scan clocks
# The five groups take their edges 2 ns apart at the top, u_part0, u_part1,
# u_part2 and u_part3 in that order, so that only one group switches in a
# 1.5 ns window. The chains run in the same order, and the lockup latch at the
# end of each group's segment holds the old bit across the next group's edge.
set scan_period 10000
create_clock -name scan_clk_top -period $scan_period -waveform {0 5000} [get_ports scan_clk_top]
foreach part {0 1 2 3} {
    set rise [expr {2000 * ($part + 1)}]
    create_clock -name scan_clk_p$part -period $scan_period -waveform [list $rise [expr {$rise + $scan_period / 2}]] [get_ports scan_clk_p$part]
}
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk_*]
set_clock_uncertainty -hold 10 [get_clocks scan_clk_*]

# test access clock
set tck_period 20000
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup [expr {0.03 * $tck_period}] [get_clocks tck]
set_clock_uncertainty -hold 10 [get_clocks tck]

source $constraints/environment.sdc

# functional ports
# The tester drives and strobes every functional port on the top's scan clock,
# with the same 40% share of the period as the TAP.
set test_budget [expr {0.4 * $scan_period}]
set top_outside [at_mean_arrival scan_clk_top]
set test_inputs [get_ports {cost_valid cost_data* rst_fabric_n aff_valid aff_data* hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set test_outputs [get_ports {agg_valid agg_data* aff_ready hreadyout hrdata* hresp}]
set_input_delay {*}$top_outside -max $test_budget $test_inputs
set_input_delay {*}$top_outside -min 0 $test_inputs
set_output_delay {*}$top_outside -max $test_budget $test_outputs
set_output_delay {*}$top_outside -min 0 $test_outputs

# scan chains
# The chains start in the top's group and end in u_part3's lockup latch.
set_input_delay {*}$top_outside -max $test_budget [get_ports scan_in*]
set_input_delay {*}$top_outside -min 0 [get_ports scan_in*]
# The chains end in u_part3's lockup latches, and no top register is on
# scan_clk_p3 to take a mean arrival from. Count the output budget from the
# top's driver of u_part3's clock pin, so that the top's tree to that pin is
# not charged to it. The partition's own tree still is. The driver is a leaf
# pin in the hierarchical and in the flat netlist alike, where u_part3/clk is a
# module pin that cannot serve as a reference.
set part3_clock_net [get_nets -of_objects [get_pins u_part3/clk]]
set part3_clock_driver [get_pins -of_objects $part3_clock_net -filter "direction == output"]
if {[llength $part3_clock_driver] != 1} {
    error "test.sdc: u_part3/clk has [llength $part3_clock_driver] drivers"
}
set last_outside [list -clock scan_clk_p3 -reference_pin $part3_clock_driver]
set_output_delay {*}$last_outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$last_outside -min 0 [get_ports scan_out*]

# The TAP and BIST paths keep the bound that they have in the mission modes.
set crossing_bound 1111.1

source $constraints/jtag.sdc

# core reset
# test_mode bypasses the reset synchronizer, so rst_core_n reaches the core
# registers of the top and of every partition, besides the fabric side's
# crossing reset and aff_ready, which take it directly. The tester changes it
# only with the top scan clock's edge, so it is launched at that clock's mean
# arrival with no delay and keeps its hold checks.
set_input_delay {*}$top_outside 0 [get_ports rst_core_n]
# Bound the reset by the 2 ns step to u_part0, the first group to take it after
# the top scan edge. One core period, as in the mission modes, would time a
# reset tree across the whole die against a clock that does not run here.
set scan_step 2000
set_max_delay -ignore_clock_latency $scan_step -from [get_ports rst_core_n]

# TAP and BIST crossings
# tck stays asynchronous in the scan modes, where the BIST controller runs on
# scan_clk_top. Bound the command and result crossings as in the mission modes.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks tck] -to [get_clocks scan_clk_top]
# Bound the BIST results into tck by one core period as well.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks scan_clk_top] -to [get_clocks tck]
# Drop hold on the crossings into the top scan clock, since tck has no fixed phase to it.
set_false_path -hold -from [get_clocks tck] -to [get_clocks scan_clk_top]
# Drop hold on the crossings into tck, since the top scan clock has no fixed phase to it.
set_false_path -hold -from [get_clocks scan_clk_top] -to [get_clocks tck]
