closure-drc: design rules
=========================

The router finished both levels with no violation, and the sign-off's DRC
found no marker in either GDS (part-signoff-3, top-signoff-3). The
partition's SRAM pin vias (flow/cau_part/sram_pin_vias.tcl) carried over
to the narrower outline unchanged. The sign-off's DRC samples a share of
each die's windows, so the rest of each GDS was not checked by it.
