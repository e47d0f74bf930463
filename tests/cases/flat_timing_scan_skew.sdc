# Staggered scan clocks with one slow branch of the top's tree

source [file join [file dirname [info script]] flat_timing_scan.sdc]

# Slow the branch to the top's last flop twentyfold, well past the 100 ps
# skew limit.
set_timing_derate -late 20 -cell_delay [get_cells clkbuf_last]
