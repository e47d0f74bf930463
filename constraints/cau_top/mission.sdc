# Top timing, mission clocks

set constraints [file dirname [info script]]

# core clock
set core_period 1111.1
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# fabric clock
set fabric_period 2000
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup [expr {0.03 * $fabric_period}] [get_clocks clk_fabric]
set_clock_uncertainty -hold 10 [get_clocks clk_fabric]

# test access clock
set tck_period 20000
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup [expr {0.03 * $tck_period}] [get_clocks tck]
set_clock_uncertainty -hold 10 [get_clocks tck]

source $constraints/environment.sdc

# cost stream
set core_outside [at_mean_arrival clk_core]
set cost_inputs [get_ports {cost_valid cost_data*}]
set_input_delay {*}$core_outside -max 400 $cost_inputs
set_input_delay {*}$core_outside -min 0 $cost_inputs

# aggregated stream
set agg_outputs [get_ports {agg_valid agg_data*}]
set_output_delay {*}$core_outside -max 550 $agg_outputs
set_output_delay {*}$core_outside -min 0 $agg_outputs

# affinity stream and AHB-Lite
# rst_fabric_n is released by the SoC on clk_fabric and is timed like the other
# fabric inputs.
set fabric_outside [at_mean_arrival clk_fabric]
set fabric_inputs [get_ports {rst_fabric_n aff_valid aff_data* hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set fabric_outputs [get_ports {aff_ready hreadyout hrdata* hresp}]
set_input_delay {*}$fabric_outside -max 900 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 900 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Crossings are bounded by one core period, the shorter period on either side.
set crossing_bound $core_period

source $constraints/jtag.sdc

# scan chains
# The chains carry nothing in these modes. A budget of a tenth of the period
# keeps the scan ports timed without asking much of them.
set scan_budget [expr {0.1 * $core_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
# The chain hops into each partition leave a lockup latch that opens on the
# falling edge, so they would get half a core period across the band. With
# scan_en at 0 every scan flop takes its D input, and the sign-off's
# equivalence of the netlist with the RTL, which has no scan path and is
# proved with scan_en at 0, shows that no register reads scan_in here. Give
# the hops the next rising edge as well, and keep their hold check in place.
set_multicycle_path -setup 2 -through [get_pins u_part*/scan_in*]
set_multicycle_path -hold 1 -through [get_pins u_part*/scan_in*]

# core reset
# rst_core_n has no clock of its own and enters through the two-stage
# synchronizer u_core_reset_sync. It is launched at the mean core arrival with
# no delay, so that the first stage is a timed endpoint and keeps a hold check
# like any clocked port.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
# Bound the asynchronous reset by one core period, as the crossings are. The
# bound also covers the fabric side's crossing reset and aff_ready, which take
# the pin at the next clk_fabric edge. Their hold falls with the other
# crossings into the fabric side below.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_core_n]

# core and fabric crossings
# clk_core and clk_fabric are asynchronous. Every path between them ends in a
# synchronizer or carries data that a synchronized pointer or toggle holds
# steady (FIFO words, the START snapshot, the status word). Bound them so that
# Gray pointer bits and held words arrive within one capture period.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Bound the crossings into the core side by one core period as well.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Drop hold on the crossings into the fabric side, since the clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Drop hold on the crossings into the core side, since the clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# fabric reset into the core
# rst_fabric_n reaches clk_core through the synchronizer u_fabric_reset_sync.
# Bound it by one fabric period from its launching edge, when the fabric side
# itself takes the pin. The core period of the other crossings would leave it
# about 200 ps after the 900 ps input delay, which an asynchronous copy does
# not need.
set_max_delay -ignore_clock_latency $fabric_period -from [get_ports rst_fabric_n] -to [get_clocks clk_core]

# TAP and BIST crossings
# tck is asynchronous to clk_core. The BIST command toggle and the BIST results
# pass through synchronizers, and the command bits are held until the toggle
# has been seen. Bound them like the other crossings.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks tck] -to [get_clocks clk_core]
# Bound the BIST results into tck by one core period as well.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks tck]
# Drop hold on the crossings into the core, since tck has no fixed phase to clk_core.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
# Drop hold on the crossings into tck, since clk_core has no fixed phase to tck.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
