spares-1: spare cells in the 1.2 top, laid out again from global placement
===========================================================================

The next release of the top is to carry spare cells for metal-only ECOs.
flow/cau_top/spare_cells.tcl adds them in the global placement hook, after
the chains are stitched, when the flow runs with ``CAU_SPARE_CELLS=1``. The
detailed placement hook fixes them and writes their table, and the global
routing hook checks that each is still in place, fixed, dont_touch and tied.

To try it, a copy of the 1.2 top's flow folder ran the flow again from
global placement (``do-3_3_place_gp`` to ``do-finish``, 3 threads) with the
variable set. The database is the 1.0 top's flow result, before its hold
and aff_ready ECOs, so its figures compare with the 1.0 flow's.

Placement
---------

Each cluster is centred on the placed cells whose names start with its
prefixes, or on the nearest free spot clear of the blocks and their 2 um
keep-out. The TAP's cells spread over u_part2, so its cluster moved 25 um
into the channel between u_part2 and u_part3. The log gives the lower-left
corner of each cluster's 4 um wide array:

.. code-block:: text

   spare_cells: spine       40 cells with 8 ties at (36.42, 124.07) um, centroid of 1652 cells at (38.42, 124.88) um
   spare_cells: gather      40 cells with 8 ties at (263.87, 112.25) um, centroid of 1551 cells at (265.87, 113.06) um
   spare_cells: affinity    40 cells with 8 ties at (155.04, 137.86) um, centroid of 396 cells at (161.04, 138.67) um
   spare_cells: normalizer  40 cells with 8 ties at (245.51, 123.92) um, centroid of 2100 cells at (247.51, 124.73) um
   spare_cells: ahb         25 cells with 5 ties at (184.71, 242.40) um, centroid of 121 cells at (186.71, 242.94) um
   spare_cells: tap         25 cells with 5 ties at (167.58, 59.16) um, centroid of 128 cells at (142.58, 59.70) um
   spare_cells: mbist       25 cells with 5 ties at (146.15, 107.06) um, centroid of 101 cells at (148.15, 107.60) um

========== ===== ====== ===== ===== ===== ===== ===== ======
cluster    inv   nand2  nor2  mux2  buf   dff   tie   total
========== ===== ====== ===== ===== ===== ===== ===== ======
spine      6     6      6     4     4     6     8     40
gather     6     6      6     4     4     6     8     40
affinity   6     6      6     4     4     6     8     40
normalizer 6     6      6     4     4     6     8     40
ahb        4     4      4     2     2     4     5     25
tap        4     4      4     2     2     4     5     25
mbist      4     4      4     2     2     4     5     25
total      36    36     36    22    22    36    47    235
========== ===== ====== ===== ===== ===== ===== ===== ======

The 235 cells take 24.92 um2, 1.02% of the 22,988 cells after legal
placement and 0.65% of the 36,297 after repair and the clock tree. mux2 is
AO22x1, since ASAP7 has no two-input multiplexer.

Through the flow
----------------

The check passed in the global routing hook, and make spare_cells_check
passed again on the saved databases after the clock tree (4_1_cts.odb),
after global routing and on 6_final.odb. dont_touch is what kept the ties
whole: in the repair after placement and after the clock tree the resizer
warned that 36 of the spare ties held too many pins and left them as they
were, where it would otherwise have buffered them.

.. code-block:: text

   spare_cells: all 235 spare and tie cells are in place, fixed, dont_touch and tied

make spare_cells_cases failed the check, as it must, on four spoiled copies
of 6_final.odb: a buffer between a tie and a spare flop's clock pin, a spare
left PLACED, a removed spare and a spare flop moved onto clk_core. To spoil
them the cases first clear dont_touch, because the database refuses to
disconnect a pin of a dont_touch cell (ODB-0370) or net (ODB-0372, ODB-0373).

================================ ================ ================
figure (flow's own timing)       1.0 flow         with spares
================================ ================ ================
own paths, setup, SS             -5.3 ps          -3.5 ps
own paths, hold, FF              -17.7 ps         -17.3 ps
out of the partitions, setup     45.1 ps          42.6 ps
sequential cells                 6601             6637
tie cells                        125              172
global routing congestion        456              260
router violations                0                0
run time, global placement to    84 s             108 s
final report                     (8 threads)      (3 threads)
================================ ================ ================

Open points
-----------

The placed-design check of the top (make check-top-placed, not in CI)
fails on the spares, since check_setup counts their 36 tied clock pins as
unclocked register pins. It needs an exemption for clock pins tied by a
spare tie, with a bad case of its own, before the layout turns the spares
on. The sign-off and the equivalence check were not run on this layout,
so whether they accept 36 unread flops with tied clocks is not known yet.
