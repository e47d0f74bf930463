census-1: cell census of the signed-off layouts
===============================================

The unit is four routed partitions (cau_part) and the top (cau_top). This
run sorts every instance of the routed partition and of the top after its
ECO stage into one class each, with scripts/cell_census at 34bc1d4
(``make cell_census_final``). The layouts are those in build/, whose cell
areas (2,913.2 and 5,108.3 um2) and instance counts are those of
part-signoff-3 and top-signoff-3. Cells that keep a name of the
synthesized netlist are synthesized logic, cells that the flow inserts
are known by the names that its steps give them, and the clock network
is traced from the clock ports of the constraints. An instance that fits
no class, or two, fails the run, and none did.

Census
------

Shares are of the standard-cell area (taps, fill, decap and macros
aside). Of the clock cells, the partition's 6 and the top's 62 keep their
synthesized names: they are the clock gates and the clock multiplexers
and inverters of the RTL. The 32
logic cells of the top that do not keep a synthesized name are gates that
the setup repair re-mapped (remap<N>), one for each synthesized gate that
it removed.

=============================== ================ ================ ==================
class                           partition        top              unit, 4 x part
                                                                  + top
=============================== ================ ================ ==================
synthesized logic               16,857 (91.61%)  15,923 (61.52%)  83,351 (82.44%)
scan additions                  16 (0.08%)       485 (0.85%)      549 (0.31%)
clock buffers and gates         149 (0.91%)      620 (1.98%)      1,216 (1.24%)
hold cells                      1,470 (4.03%)    4,213 (6.95%)    10,093 (4.92%)
timing and electrical repair    1,157 (3.37%)    14,600 (28.70%)  19,228 (11.09%)
standard cells                  19,649           35,841           114,437
standard-cell area              2,913.2 um2      5,108.3 um2      16,761.3 um2
taps and row ends               938              2,558            6,310
fill and decap                  19,438           56,119           133,871
SRAMs                           5                5                25
instances, fill and decap aside 20,592           38,404           120,772
=============================== ================ ================ ==================

The top's census also counts its four partition instances as macros
(38,408 instances with them). Within the classes:

====== ======================================================== ========= ======
class  kind (instance names)                                    partition top
====== ======================================================== ========= ======
scan   lockup latches (scan_lockup_*)                           8         8
scan   scan_out buffers (scan_out_buffer_*)                     8         0
scan   scan_en tree (scan_en_buffer_*)                          0         371
scan   ties on the scan inputs of flops left off the chains     0         106
clock  tree builder (clkbuf_*, clone_*)                         138       515
clock  macro and SRAM clock buffers                             5         5
clock  pads, port buffers and cloned inverters on clock nets    0         38
clock  clock gates and multiplexers from synthesis              6         62
hold   hold repair (hold<N>)                                    1,470     4,205
hold   fixed delay on the fabric to core chain link             0         8
repair slew, load and wire repair (load_slew, max_length, wire) 2         11,006
repair setup repair (rebuffer<N>)                               828       2,610
repair port buffers (input<N>, output<N>, buf<N>)               327       965
repair copies of synthesized ties                               0         19
====== ======================================================== ========= ======

Reconciliation
--------------

The README's 120,772 placed instances are the census's own total: four
partitions of 20,592 (19,649 cells, 938 taps and 5 SRAMs) and the top's
38,404 (35,841 cells, 2,558 taps and 5 SRAMs).

The 83,714 logic cells of top-signoff-3 are the sign-off's
all_levels_cells, a count of the synthesized netlists. Its size check
counts each level's synthesized cells with buffers and ties left out
(16,941 less 8 buffers and 1 tie in the partition, 15,998 less 10 buffers
and 2 ties at the top), and 4 x 16,932 + 15,986 = 83,714 exactly. The
layout's synthesized logic is 83,351, because the layout removed 78
synthesized cells in the partition (69 inverters, 8 buffers and a tie)
and 45 at the top, and the clock gates and multiplexers count in the
clock class here.

The sign-off's placement check counts the standard cells without fill,
decap and taps. Run on both layouts (``signoff run ... --only placement``
into build/signoff-runs/h2-part-placement and h2-top-placement), it
gives the census's figures:

.. code-block:: text

   cau_part  placed_cells 19649  cell_area_um2 2913.24  core_area_um2 4689.98  utilisation_pct 212.43
   cau_top   placed_cells 35841  cell_area_um2 5108.31  core_area_um2 83461.49 utilisation_pct 75.65

The 32,393 standard cells of the top's own that top-signoff-3 gives
beside the same 5,108 um2 match no count of this layout, and the correct
figure is 35,841.

The requirements' "about 117,000 placed instances" is the sum of their
estimates, 25,000 cells per partition and 17,000 of the top's own. The
unit has 114,437 standard cells (2.2% fewer), or 120,772 instances with
taps and SRAMs (3.2% more). Its split differs from the estimate: each
partition holds 19,649 cells where 25,000 were planned (synthesis gives
16,941 at eight lanes, synth-1), and the top holds 35,841 where 17,000
were planned.

What doubles the top
--------------------

Synthesis gives the top 15,998 cells. Its 35,841 routed cells are 15,953
of them kept and 32 re-mapped, 485 scan cells, 558 clock cells of the
layout, 4,213 hold cells and 14,600 repair cells. Repair is three
quarters of the growth, and 10,771 of its cells are load_slew buffers.
The flow's logs show where they come from. The repair after placement
added 1,174 buffers, and the stock repair after global routing added
9,771 in 8,100 nets, although it found one slew violation. By its log it
found 2,115 nets that met their limits too narrowly for what routing may
add, 1,312 long wires and 7,132 nets into or over the partitions, and
cured them against switching neighbours (the log lines are in
tools/README.rst, Repair settings of the top).

The post-route hook then added 654 more when it repaired slew with
scan_en and test_mode free. The nets that the census finds under the
repair cells (``--nets``) are mostly the two 512-bit streams, and the
eastern partitions' inputs carry about four times as many as the western
ones:

==================================================== =====
net of the repair cells (source to loads)            cells
==================================================== =====
output gather to the agg_data ports                  1,472
spine to u_part3 in_cost                             1,382
spine to u_part1 in_cost                             1,302
gates between the gather's register stages           1,189
spine registers to the gates behind them             963
cost_data ports to the spine registers               512
spine to u_part0 and u_part2 in_cost                 683
u_part0 and u_part2 out_cost to the gather registers 549
==================================================== =====

5,320 of the 14,600 repair cells sit on nets into or out of the
partitions. They are the spine's and the gather's repeaters, but by the
log the router put most of them in for its rule on nets into or over
hardened blocks and for long wires, and not for a slew, load or timing
limit. The partition, whose only blocks are its SRAM walls, got 2
load_slew buffers.

Hold cells are the second part of the growth. 2,775 of the top's 4,213
lie between the cost_data ports and the spine's input registers, about
5.4 per bit, and 302 between the aff_data ports and the FIFO.

Whether each class serves the function
--------------------------------------

Synthesized logic is the RTL. The scan cells serve the full scan with
staggered groups: lockup latches at every chain's group crossing, the
scan_en tree, and ties that hold the scan input of each flop left off the
chains (synchronizer first stages and flops on other clocks). The clock
cells are the trees, the partitions' roots and pads, the SRAM clock
buffers and the clock gates, and all of them carry a clock.

The hold cells serve hold in every mode and corner. Whether the top needs
all 2,775 on the cost inputs was not measured here: top-hold-1 found 52
to 55 ps of spare hold on those paths in an earlier layout.

Of the repair cells, the setup repair's 2,610 buffers and 32 re-mapped
gates serve setup, and the 965 port buffers drive and isolate the ports.
Most of the 10,771 load_slew buffers serve no limit of the specification
or of the sign-off, by the logs above. At most 1,174 come from the repair
after placement, which found 168 slew and 8 capacitance violations, and
the repair after global routing, which put in 9,771, found one. The
load_slew buffers add 1,146 um2, 22.4% of the top's cell area, and
nothing in this run shows whether the top meets its slew, load and
timing limits without them, because that takes a rebuild of the top.

Shares
------

``make cell_shares_final`` at 34bc1d4, with the partition's sign-off
figures from h2-part-placement, now counts the census's hold class and
judges the partition's utilization:

======================================= =========== =========== ==========
figure                                  partition   top         limit
======================================= =========== =========== ==========
utilization, core outside the macros    52.9%, pass 20.3%       53 +- 0.5%
utilization, rows outside the keep-outs 62.7%       32.5%       -
sign-off utilisation_pct                212.4%      -           -
hold cells, share of cell area          4.03%, pass 6.95%, pass < 10%
hold cells                              1,470       4,213       -
SLVT cells                              8.69%, pass 5.01%, pass <= 35%
======================================= =========== =========== ==========

The utilization counts cells and taps, and the top's is reported only.
The top's hold cells were 4,205 (6.94%) when only hold<N> counted.
The sign-off's utilisation_pct counts cells, taps and macros over its
core, which on the partition is the 4,690 um2 that the rows span, so it
is not the specification's figure.

Not run: no layout was rebuilt, so the top without the load_slew
buffers, and the hold margin of the cost inputs on this layout, are
untested. A functional ECO of the top (build/cau_top/eco_ready) can be
counted with ``CELL_CENSUS_TOP_DEF`` and its synthesized netlist added to
``CELL_CENSUS_TOP_NETLISTS``. Any inserted cell whose name no rule
knows will fail that run until a rule is added.
