# TAP ports

# TMS and TDI are driven, and TDO and TDO_EN sampled, on the rising edge of tck.
# TDO and TDO_EN leave falling-edge registers, so they have half a period less
# the budget.
set tap_budget [expr {0.4 * $tck_period}]
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max $tap_budget [get_ports {tdo tdo_en}]
set_output_delay {*}$tap_outside -min 0 [get_ports {tdo tdo_en}]

# trst_n clears the TAP asynchronously. The TAP's Test-Logic-Reset register
# then stops the BIST through the synchronizer u_mbist.u_trst_sync, a crossing
# from tck that the modes bound. trst_n is launched at the mean tck arrival
# with no delay, so that the TAP keeps its removal checks like any clocked
# port.
set_input_delay {*}$tap_outside 0 [get_ports trst_n]
# Bound the asynchronous reset by one core period, as the crossings are.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports trst_n]
