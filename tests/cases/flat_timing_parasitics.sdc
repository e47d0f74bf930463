# Port-to-port design, timed with every loaded driver required to carry parasitics

source [file join [file dirname [info script]] flat_timing_ports.sdc]
