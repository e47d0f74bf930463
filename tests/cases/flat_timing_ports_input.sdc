# Port-to-port budget as before, with the input path into u_part0 failing

source [file join [file dirname [info script]] flat_timing_ports.sdc]

# Give in_bit less time than the flop's setup.
set_input_delay -clock clk_core 990 [get_ports in_bit]
