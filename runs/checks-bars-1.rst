checks-bars-1: the release 1.3 bars on the release 1.2 layouts
===============================================================

Release 1.3 lays the top out again with fewer repair and hold cells and
with spare cells for metal-only ECOs. The project's own checks were given
its bars at 1507731, and they ran on the release 1.2 layouts
(build/cau_top/eco_part, DEF md5 d491b8d7, and build/cau_part/eco_scan_en).
Release 1.2 was laid out before these bars, so the misses below are
expected, and they show that each bar is judged.

Census and shares
-----------------

``make cell_census_final cell_shares_final`` ran both levels. The
partition has no new bar and passed. On the top:

.. code-block:: text

   timing and electrical repair        14600     7000  FAIL
   hold cells                           4216     2000  FAIL
   cell_census: FAIL: 14600 repair cells over the bar of 7000, 4216 hold cells over the bar of 2000
   hold cell area                              6.96%        < 10%  pass  (4216 cells: 4205 hold repair, 8 fixed delay on the fabric to core chain link, 3 hold delay of the functional ECO)
   hold cell area, release bar                 6.96%        <= 4%  FAIL
   cell_shares: FAIL: hold buffers take 6.96% of cell area, over the 4% bar

census-1 counted 4,213 hold cells (6.95%) on the top of release 1.1. The
three others are the hold delays of the aff_ready ECO of release 1.2. No
cell of either layout carries a spare name.

=========================== =========== =========== ============
figure, top                 release 1.2 bar         result
=========================== =========== =========== ============
repair cells                14,600      at most     FAIL
                                        7,000
hold cells                  4,216       at most     FAIL
                                        2,000
hold cells, cell area       6.96%       at most 4%  FAIL
spare cells                 0           -           -
=========================== =========== =========== ============

Flat timing
-----------

The eight runs used the hand-off constraints in build/handoff, written on
the same top layout, and the sign-off's SS.spef and FF.spef of both
levels. The top's database had been streamed again after the hand-off
views, so ``make flat_timing`` would have rebuilt those first. The runs
were started one at a time by their own targets (``make -j1
flat_timing_func_ss ...``, two threads each), and the summary by
``scripts/run_check flat_timing scripts/flat_timing_summary``. Each run
took under ten seconds.

======= ====== ========== ========== ============== ============== ======
mode    corner setup, ps  hold, ps   agg hold,      agg hold,      result
                                     hand-off ps    unit mean ps
======= ====== ========== ========== ============== ============== ======
func    SS     +26.92     +21.18     +57.79 (shown) +69.82 (shown) pass
func    FF     +215.48    +5.32      +22.63         -0.03          FAIL
mbist   SS     +26.92     +21.18     +57.79 (shown) +69.82 (shown) pass
mbist   FF     +215.48    +5.32      +22.63         -0.03          FAIL
shift   SS     +174.79    +21.18     -              -              pass
shift   FF     +412.26    +4.76      -              -              FAIL
capture SS     +174.79    +21.18     -              -              pass
capture FF     +412.26    +4.76      -              -              FAIL
======= ====== ========== ========== ============== ============== ======

The bars are at least +20 ps of setup and +4.8 ps of hold, and at least
+10 ps of agg output hold at FF under both references. The hold of shift
and capture at FF, from ``hwdata[1]`` to ``u_ahb_regs.direction[1]``, is
4.76 ps, which the earlier summary rounded to 4.8 ps. The bar is judged
unrounded, so it misses by 0.04 ps.

The agg output hold repeats part-eco-1. From the hand-off's register
(``u_gather.g_slice[3].first_cost_slice[57]``) ``agg_data[78]`` has
+22.63 ps. From the register that the source constraints pick when read
flat (``u_part3/g_lane[2].u_lane.partial[0][17]``), it has -0.03 ps:

.. code-block:: text

   func     ff     hand-off          22.63  agg_data[78]                 u_gather.g_slice[3].first_cost_slice[57]$_DFF_P_/CLK pass
   func     ff     unit mean         -0.03  agg_data[78]                 u_part3/g_lane[2].u_lane.partial[0][17]$_DFF_P_/CLK FAIL

scan_en reaches every partition pin inside the 1,000 to 12,000 ps window
that the partitions were signed off with, counted from each partition's
own edge and its registers' mean clock arrival:

====== ================ ================ ================ ================
corner u_part0, ps      u_part1, ps      u_part2, ps      u_part3, ps
====== ================ ================ ================ ================
SS     7,315 to 11,471  5,453 to 9,630   3,161 to 7,267   1,171 to 5,294
FF     7,140 to 11,215  5,218 to 9,305   3,073 to 7,130   1,058 to 5,118
====== ================ ================ ================ ================

The closest ends are u_part3 at FF, 57.5 ps above the early end, and u_part0
at SS, 529 ps below the late end, as the partition's capture constraints
estimated them (1.06 ns and 11.50 ns).

Bad cases
---------

``make cell_census_cases cell_shares_cases flat_timing_cases`` passed.
Each new bar failed on its own case, and the good cases passed:

=================================== =============================================================
case                                result
=================================== =============================================================
spares tied, unloaded and FIXED     7 spare cells (3 ties, inv, nand2, dff, buf), pass
spare placed, not FIXED             fits no class, exit 1
spare input on a logic net          fits no class, exit 1
spare output with a load            fits no class, exit 1
repair and hold bars of 1 and 0     ``2 repair cells over the bar of 1, 1 hold cells over the bar of 0``
hold share 4.76%                    passes the 10% limit, fails the 4% bar
setup slack +8.7 ps, hold +2.1 ps   each fails its bar alone
agg outputs, unit mean at FF        hand-off +30.29 ps pass, unit mean -1.15 ps FAIL
agg outputs, 25 ps receiver hold    hand-off +5.29 ps and unit mean -26.15 ps, both FAIL
scan_en 0.9 ns after u_part3        902.7 ps, earlier than 1,000 ps
scan_en 6 ns after scan_clk_p3      u_part0 at 12,006.4 ps, later than 12,000 ps
summary                             fails on a lost pin or output hold figure, or a lost reference
=================================== =============================================================

The unnamed buffer of cell_census_unknown is refused as before.

Start DEF for the frozen check
------------------------------

The 1.3 top keeps ports, pins, pin order and outline of the 1.2 top.
signoff/cau_top_1_2_pins.def holds the 1.2 top's header, die area, the two
rows that bound the core, the four partition instances and all 1,221
pins (``make frozen-pins-def``). A scratch copy of cau_top_eco.toml with
this file as ``[frozen] start`` and those four keep items was run with
``signoff run ... --only frozen``:

============================================ ============================================
end DEF                                      frozen
============================================ ============================================
the 1.2 top                                  PASS, 4 of 4 items
1.2 top, agg_data[0] moved 96 nm             FAIL: pins, 1 change
1.2 top, agg_data[0] and agg_data[1] swapped FAIL: pins, 2 changes, pin_order, 3 changes
============================================ ============================================

Smaller start files were refused. With pins and die area alone, or with
rows and ``COMPONENTS 0``, the check stopped at
``start.v holds no cell in cau_top``. With a cell but no rows it took the
core as the die and failed outline. Against this start file the check
reports ``cells_added=35848`` and ``nets_rerouted=37711``, so a
configuration that uses it can't also hold those figures to an ECO's
goals.

Not checked
-----------

Flat timing read the hand-off constraints of the 23 December build, which
were not written again on the streamed database. No layout with spare
cells exists yet, so the spare class has run on the small case only.
