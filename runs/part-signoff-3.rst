part-signoff-3: the partition on its final outline
===================================================

The locked limits bound the partition's die to 13,650 um2, and the
specification asks for 53% utilization. The core was narrowed from 2818
to 2766 sites, which keeps the 88.56 um height that the SRAM walls set
and the pin order, and gives a die of 153.684 x 88.56 um (13,610 um2,
1.74:1). The layout was built at 0d1e6c7 with FLOW_CORES=8 and judged by
a whole sign-off with --record, with the configuration of 2b973cc.

Before routing, the denser partition was judged at global placement and
global route. Placement with ideal clocks missed setup by 19.8 ps on two
paths from the row buffer's read register into lane 2's partial sum
(u_row_buffer.above[33] to g_lane[2].u_lane.partial[0][20]), behind an
INVx1 with a fanout of 8. After the tree and repair at global route the
worst setup slack was +18.8 ps, and the router's congestion report had
one gcell edge one track over its adjusted capacity, with free tracks
left, and its tightest area at (73, 17) um at 102%. Routing went ahead
on that.

============================== ================== ==================
figure                         part-route-1        part-signoff-3
============================== ================== ==================
die                            156.492 x 88.56     153.684 x 88.56
utilization outside macros     50.8%               52.9%
setup, SS (sign-off)           +43.4 ps            +29.6 ps
hold, FF (sign-off)            +9.5 ps             +5.3 ps
cell area                      2,919 um2           2,913 um2
hold buffers                   3.7%                4.03%
SLVT cells                     8.1%                8.69%
static drop (sign-off)         0.235%              0.236%
power (workload)               39.98 mW            39.99 mW
router and DRC violations      0                   0
============================== ================== ==================

The first sign-off of the new outline failed electrical in all four
modes at SS: an INVx1 that the setup repair had put on the scan-enable
tree drove 13 pins at 379 ps of slew, over the 320 ps limit. The func
constraints hold scan_en at 0, so no repair in the flow ever saw that
net's slew. flow/cau_part/post_global_route.tcl now frees scan_en and
repairs slew and capacitance with a 20% margin after the flow's own
repairs; it resized 3 cells and added 2 buffers, and electrical passed.

The worst setup path is in func at SS, +29.6 ps, in the lanes'
multiply-accumulate chains; the worst hold is +5.3 ps at FF, a scan-data
hop between the free and the gated branch of the partition's tree. The
clock arrives at the port registers 186 ps after the clock pin at SS,
and the skew at the port registers is 22.9 ps (sign-off figures).

.. code-block:: text

   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        1 of 1 items passed
   figures: die_area_um2=13610 core_area_um2=4690 cell_area_um2=2913.2 power_mw=39.99
            setup_slack_ns=0.029631 hold_slack_ns=0.005312
   SIGNOFF PASS cau_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off's utilisation_pct (212%) divides the cell area by its own
core area, which leaves out the SRAMs and their keep-outs and the
rows beside them; the 52.9% above is the project's own figure
(scripts/cell_shares) on the specification's definition. Not run on this
layout here: the project's own checks, which ran on the final layouts of
both levels together (see the checks record of the same day).
