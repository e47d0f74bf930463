top-signoff-3: the top on its final outline, after its ECO stage
=================================================================

The top narrows with the partitions to 340.384 x 249 um (84,756 um2,
1.37:1), with the channels unchanged at 11.0 um across and 10.94 um up and
down. It was built at 68c5529 on the partition of part-signoff-3 with
FLOW_CORES=8, taken through the hold ECO stage (make eco-top) and judged by
a whole sign-off with --record, with the configuration of 6973368, which
adds the committed views and the [frozen] comparison with the routed
database before the ECO.

Five routed tops came before this one on the new outline. Each was judged
by the sign-off's slack check (the first three also by electrical), which
the ECO stage runs on the routed database before it repairs anything.

======================================== ============ =========== ================================================
top                                      setup, SS    hold, FF    what it showed
======================================== ============ =========== ================================================
first, on the first new partition        +19.1 ps     +9.0 ps     the partition was rebuilt for its own slew miss
second, on the signed-off partition      +51.5 ps     -0.5 ps     40 scan-enable pins at 343 ps of slew (limit
                                                                  320); one hold miss, which the ECO repaired
20% slew margin on every repair          -74.8 ps     +3.4 ps     the long chain hops rebuffered and slower
10% margin in the hook after routing     -146.1 ps    +4.1 ps     u_part2's clock 149 ps late behind a BUFx2 pad
BUFx12 at each partition's multiplexer   -105.0 ps    -           the flow's own figure: 12 of 24 chain hops short
multicycle on the hops in func, mbist    +69.4 ps     +7.5 ps     this run
======================================== ============ =========== ================================================

The chain hops into each partition leave a lockup latch that opens on the
falling edge of clk_core, and the mission modes timed them in half a
period across the band and along it. The partition spends 282 ps of that
from its clock pin to scan_out, which leaves the top about 190 ps for up to
200 um of wire. With scan_en held at 0 no register reads scan_in in those
modes, as the equivalence of each level with the RTL shows, so the hops
now get a multicycle of two cycles for setup in func and mbist, with their
hold check in place. Shift and capture keep their 2 ns steps.

The ECO stage found no input below 0 ps of hold in any mode or corner, so
it wrote the routed database again unchanged. The sign-off's comparison
with the database before the ECO passed with cells_added, cells_removed,
cells_moved and nets_rerouted all 0.

.. code-block:: text

   hold_ends: 0 register inputs below 0.0 ps written to build/cau_top/eco/hold_ends.tsv
   eco_hold: no input to repair, the routed top stands as it is
   PASS  frozen       6 of 6 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  slack        96 of 96 items passed
   PASS  electrical   25 of 25 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   figures: die_area_um2=84756 cell_area_um2=5108.3 power_mw=199.23
            setup_slack_ns=0.069433 hold_slack_ns=0.007542 exceptions=27 multicycles=3
   SIGNOFF PASS cau_top: 31 passed; not applicable: antenna, faults, record

================================ ==================
figure                           top-signoff-3
================================ ==================
setup, SS                        +69.4 ps
hold, FF                         +7.5 ps
static drop (1.0x workload)      1.73%
power (workload)                 199.2 mW
cells of the top's own           32,393 std cells, 5,108 um2
hold buffers                     6.94% of cell area
SLVT cells                       5.01%
instances of all levels          83,714 logic cells (sign-off)
ECO                              0 cells added, 0 nets rerouted
================================ ==================

The project's checks on this layout are in checks-final-3, and its flat
timing in flat-timing-2.
