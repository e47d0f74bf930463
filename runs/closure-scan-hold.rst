closure-scan-hold: hold between the staggered groups
=====================================================

The requirements' main scan risk is hold between groups whose shift edges
come 2 ns apart. Flat timing of shift and capture had stopped on the scan
outputs' reference pin, a module pin once flattened; the constraints now
count that budget from the top's leaf driver of u_part3's clock pin, and
all four modes run flat (flat-timing-2).

============================================ ================ ================
figure (flat, shift and capture)             SS               FF
============================================ ================ ================
worst hold between two groups                +2,042.7 ps      +1,992.9 ps
skew within a group, largest                 49.1 ps (top)    41.9 ps (top)
separation between consecutive shift edges   1.81 ns          1.90 ns
============================================ ================ ================

The worst pair runs from scan_clk_p0 into scan_clk_top, from u_part0's
aggregated-cost outputs into the output gather. Nothing needed repair.
