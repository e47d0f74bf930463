u_aff_fifo.aff_ready$_SDFF_PP0_/D
aff_ready
