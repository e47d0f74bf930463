census-2: the 1.3 layouts counted by the trees that their buffers drive
=======================================================================

The census sorts every instance of the routed partition and of the
signed-off top into one class. Until now the flow's inserted cells were
known by the names that its steps give them. The top of release 1.3 has
its scan_en tree built by the setup and slew repairs, so its 490 buffers
carried rebuffer<N>, load_slew<N> and buf<N> names and 489 of them
counted as timing and electrical repair (the last one is a synthesized
buffer, which counted as logic). Release 1.2's tree carried
scan_en_buffer_* names and counted as scan.

Classification
--------------

From f4fbe2a a buffer or inverter takes the class of the tree that it
drives, whatever its name:

* A cell whose output net is part of the scan_en tree is scan. The tree is
  every net reached from the scan_en port through buffers and inverters.
* A cell whose output net is a clock net is clock. Clock nets are traced
  from the clock ports of the constraints, as before.
* Hold cells keep their class on either tree, so that the hold share
  counts every delay cell. Neither layout has one there.

A name that claims a tree must also hold. A scan_en tree name
(scan_en_buffer_*, input_scan_en) off the scan_en tree, a clock tree
name (clkbuf_*, clone_*, sram_clock_buffer_*, scan_clock_branch) off the
clock nets, or a scan_out_buffer_* that drives no scan_out port fits no
class and fails the run, as a false spare name does. cell_census and
cell_shares both trace scan_en from the port of that name at both levels.

Run
---

``make cell_census_final cell_shares_final`` ran at f4fbe2a on the
release-4 layouts: the partition after its scan_en ECO (6_final.def, md5
6418092c) and the top after its power recovery (md5 379f8ab6). The
old figures are the same run at 4c33a1e, whose top report is identical
to the one that release-4 wrote.

.. code-block:: text

   cell_census: 85111 instances, 16044 in the synthesized netlist, 610 clock nets, 491 scan_en nets
   cells that drive the scan_en tree             490
     of them named by other classes              488 (488 repair)
   clock cells named by other classes            0 (none)
   timing and electrical repair         3691     7000  pass
   hold cells                           1725     2000  pass
   cell_census: PASS: cau_top, 85111 instances in 9 classes, none left over

================================ ============= ============= ============= =============
class                            partition,    partition,    top,          top,
                                 by name       by tree       by name       by tree
================================ ============= ============= ============= =============
synthesized logic                16,857        16,856        15,837        15,836
scan additions                   17 (0.08%)    164 (0.47%)   114 (0.17%)   604 (1.16%)
clock buffers and gates          149           149           602           602
hold cells                       1,470         1,470         1,725         1,725
timing and electrical repair     1,157 (3.37%) 1,011 (2.98%) 4,180 (8.35%) 3,691 (7.36%)
spare cells                      0             0             235           235
================================ ============= ============= ============= =============

Percentages are of the level's standard-cell area, which is unchanged
(2,913.4 um2 in the partition and 3,712.7 um2 at the top).

What moved, by the name that each cell carries:

============================================ ========= ======
from, by name                                partition top
============================================ ========= ======
setup repair (rebuffer<N>)                   144       481
slew and load repair (load_slew<N>)          2         7
port or net buffer (buf<N>)                  0         1
synthesized buffer on scan_en                1         1
all, to scan                                 147       490
============================================ ========= ======

The partition's tree has 148 cells, and its one other cell,
input_scan_en of the release 1.2 ECO, was scan already. Every buffer on
a clock net was a clock cell by name at both levels, so the clock class
does not change.

Bars
----

The top's bars still hold, with more room: 3,691 repair cells against at
most 7,000, and 1,725 hold cells against at most 2,000. The partition
has no bar.

``make cell_shares_final`` gives the same figures as before at both
levels (hold cells 4.03% and 3.34% of cell area, SLVT 8.69% and 0.19%,
partition utilization 52.9%), because it uses the census's hold and
spare classes only, and no hold or spare cell moved.

Bad cases
---------

``make cell_census_cases cell_shares_cases`` passed. The new case
(tests/cases/cell_census_trees) is counted 3 scan, 2 clock and 1 repair,
where the classification by name gave 1, 1 and 4:

======================================================== ========================================
case                                                     result
======================================================== ========================================
rebuffer and load_slew buffers on the scan_en tree,      scan and clock, pass
rebuffer on the clock tree
scan_en_buffer_1_0 on a data net                         fits no class, exit 1
clkbuf_1_clk on a data net                               fits no class, exit 1
======================================================== ========================================

With the classification by name both spoiled copies passed, as a scan
and a clock cell.

Not checked
-----------

The sum over the unit (four partitions and the top) was not restated. A
hold-named delay cell on the scan_en tree would stay a hold cell, and no
case holds one.
