# Port-to-port budget as before, with the register path into out_direct failing too

source [file join [file dirname [info script]] flat_timing_ports.sdc]

# Leave u_part3's flop 50 ps less than its path to out_direct needs.
set_output_delay -clock clk_core 950 [get_ports out_direct]
