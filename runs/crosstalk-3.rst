crosstalk-3: clock and data shares of the coupling estimate
===========================================================

The 1.4 top fails the coupling estimate of crosstalk-2 (coupling counted
twice for late arrivals and not at all for early ones) by up to -114.7 ps
in setup and -34.3 ps in hold. A fix by signal-integrity ECO depends on
where that loss arises, because a clock net and a data net are repaired in
different ways. This run takes the estimate apart into the share of the
clock nets and that of the data nets, splits each failing group's loss into
its launch clock, capture clock and data terms, and measures the coupling
of the clock trees by level. It also gives the estimate its bar.

What was run
------------

``make crosstalk_split CROSSTALK_THREADS=2 CROSSTALK_JOBS=2`` ran at
a52c3d3 after ``make crosstalk`` (crosstalk-2), on the 1.4 top
(``build/cau_top/eco_rev2``), its sign-off extraction and the partition of
release 1.2. The target took 4 min 14 s: six sessions that list the clock
nets, 25 pairs of SPEF copies and 25 timing sessions, two at a time with
two threads each. A first run at 319bc9b on an extraction of its own
(crosstalk-2) gave the same tables.

Method
------

The timer's ``read_spef -coupling_reduction_factor`` scales every coupling
alike, so it cannot scale clock nets alone. ``scripts/crosstalk_split.py``
therefore writes a late and an early copy of each SPEF. In each copy, every
coupling entry becomes a grounded capacitor on the node of the net that
lists it, times the factor of that net's class. The timer treats each side
of a coupling in the same way when it grounds couplings by a factor. The
copies are read with factor 1 by ``read_spef -max`` and ``read_spef
-min``.

The class comes from the timer. A first session in each mode reads the
hand-off constraints and lists every net with a pin on the clock network
(``sta::is_clock``). At the top alone it also walks each clock's tree from
its source. The trunk is the root net and the nets below it while each has
a single buffer load, a leaf is a net that drives a register, macro or
partition clock pin, and every other clock net is a branch. The partition's
clock nets are taken from the flat session.

Four readings are timed in func at SS and FF and in shift at FF, at the top
alone and flat:

============ ====================== ======================
reading      clock nets, late/early data nets, late/early
============ ====================== ======================
nominal      1 / 1                  1 / 1
clock        2 / 0                  1 / 1
data         1 / 1                  2 / 0
estimate     2 / 0                  2 / 0
============ ====================== ======================

Every failing path that a crosstalk-2 estimate run lists (the 200 worst of
each run and side) is probed in each reading, from its start to its end.
The report gives its launch clock (the start pin's arrival beyond the edge
and input delay), data, capture clock, CRPR and check time. Its loss is
then split term by term, with the check time counted as data. A loss is
positive where the slack falls.

The copies must read as the timer's own factors. With every factor 1 they
must give the nominal column of crosstalk-2, and with 2 and 0 everywhere
its estimate column, within 0.1 ps at every end under +150 ps. A copy with
every factor 0, whose couplings are lost, must differ. The check fails
otherwise.

========  =====  ==============  ======  ============  ===================
case      level  reading         ends    largest (ps)  verdict
========  =====  ==============  ======  ============  ===================
func SS   top    nominal         13,142  0.00          equal
func SS   top    estimate        14,347  0.00          equal
func SS   flat   nominal         31,114  0.00          equal
func SS   flat   estimate        35,636  0.00          equal
func FF   top    nominal         14,995  0.00          equal
func FF   top    estimate        15,391  0.00          equal
func FF   flat   nominal         36,022  0.00          equal
func FF   flat   estimate        36,428  0.00          equal
shift FF  top    nominal         14,583  0.00          equal
shift FF  top    estimate        14,635  0.00          equal
shift FF  flat   nominal         35,705  0.00          equal
shift FF  flat   estimate        35,760  0.00          equal
func SS   top    couplings lost  13,985  123.73        differs, as it must
========  =====  ==============  ======  ============  ===================

Worst slack by reading
----------------------

Worst slack in ps, with clock nets and data nets scaled alone:

======== ===== ======= ======= ======= ======== ======= ======= ======= ========
case     level setup   setup   setup   setup    hold    hold    hold    hold
                x1     clock   data    estimate x1      clock   data    estimate
======== ===== ======= ======= ======= ======== ======= ======= ======= ========
func SS  top   +53.8   +35.1   -24.2   -53.2    +26.7   -14.7   +13.9   -29.9
func SS  flat  +26.9   +0.9    -71.2   -114.7   +23.4   -14.7   +13.9   -29.9
func FF  top   +241.3  +218.6  +221.9  +199.3   +7.1    -22.7   -3.5    -27.8
func FF  flat  +243.2  +209.6  +221.3  +187.8   +5.3    -24.1   -3.5    -34.3
shift FF top   +451.3  +450.2  +432.0  +430.9   +7.5    -22.7   -5.7    -27.9
shift FF flat  +452.7  +441.0  +430.9  +419.2   +5.3    -22.7   -5.7    -27.9
======== ===== ======= ======= ======= ======== ======= ======= ======= ========

Setup fails on the data nets. Scaling the clock nets alone keeps every
setup figure positive, and scaling the data nets alone gives most of the
estimate's loss. Hold fails on the clock nets. With the clock nets alone at
2x and 0x, hold reaches -14.7 ps at SS and -24.1 ps at FF, and with the
data nets alone it stays at +13.9 ps at SS and -5.7 ps at worst at FF.

Loss by group
-------------

Loss of the worst probed path of each group, in ps. "x1" is that path's own
slack at 1x. The terms are the estimate against 1x. "clock alone" and
"data alone" are the losses in the clock and data readings, and the last
column gives the number of probed paths of the group with their mean
losses in those readings.

Setup:

==========================================================================================  ========  ============  ======  ======  =====  ======  =======  =====  =====  ===========  ==========  ========================
group                                                                                       class     run           est     x1      loss   launch  capture  CRPR   data   clock alone  data alone  paths, mean clock / data
==========================================================================================  ========  ============  ======  ======  =====  ======  =======  =====  =====  ===========  ==========  ========================
spine weights into the partitions                                                           barred    flat func ss  -114.7  +187.3  301.9  30.8    32.5     -20.6  259.2  43.5         258.4       6, 42.3 / 228.8
spine costs into the partitions                                                             barred    flat func ss  -105.7  +288.5  394.2  35.9    42.8     -20.6  336.1  59.2         335.0       5, 48.1 / 298.4
core reset into the partitions                                                              barred    flat func ss  -62.1   +160.3  222.4  39.0    36.0     -20.6  167.9  54.7         167.7       8, 52.6 / 155.8
pass_active into the affinity FIFO read pointers                                            barred    top func ss   -53.2   +217.6  270.8  39.3    30.7     -41.4  242.2  29.1         241.7       10, 29.2 / 241.3
partition lockup latches to scan_out                                                        barred    flat func ss  -20.0   +66.4   86.4   36.5    28.1     -20.1  42.0   44.9         41.5        2, 35.7 / 39.1
u_partN/up_weight_base[*] to u_partN/g_lane[*].u_lane.partial[*][*]/D                       internal  flat func ss  -11.5   +34.4   45.8   35.9    38.8     -51.7  22.8   23.7         22.1        48, 23.8 / 22.6
u_partN/u_row_buffer.above[*] to u_partN/g_lane[*].u_lane.partial[*][*]/D                   internal  flat func ss  -11.0   +31.0   42.0   35.9    38.9     -51.7  19.0   24.8         17.2        20, 24.7 / 14.9
u_partN/self_weight_q[*] to u_partN/g_lane[*].u_lane.g_partial[*].self_product[*]/D         internal  flat func ss  -9.4    +48.5   57.9   45.0    38.3     -57.8  32.4   26.6         31.2        8, 26.6 / 31.4
u_partN/cost_q[*] to u_partN/g_lane[*].u_lane.g_partial[*].self_product[*]/D                internal  flat func ss  -9.2    +26.9   36.2   45.1    37.8     -57.8  11.2   26.0         10.1        12, 26.7 / 10.9
u_partN/u_row_buffer.above[*] to u_partN/g_lane[*].u_lane.g_partial[*].upleft_product[*]/D  internal  flat func ss  -6.2    +28.0   34.1   36.5    36.4     -51.7  12.9   21.9         12.3        4, 21.9 / 12.3
==========================================================================================  ========  ============  ======  ======  =====  ======  =======  =====  =====  ===========  ==========  ========================

Hold:

===========================================================================  ========  ============  =====  =====  ====  ======  =======  =====  ====  ===========  ==========  ========================
group                                                                        class     run           est    x1     loss  launch  capture  CRPR   data  clock alone  data alone  paths, mean clock / data
===========================================================================  ========  ============  =====  =====  ====  ======  =======  =====  ====  ===========  ==========  ========================
partition outputs into the gather                                            barred    flat func ff  -34.3  +36.7  71.0  17.5    35.7     -14.2  32.0  39.8         31.2        561, 35.8 / 13.2
scan hops                                                                    barred    top func ss   -29.9  +40.8  70.8  38.2    45.4     -41.4  28.6  44.0         26.9        47, 31.8 / 11.1
affinity stream into the affinity FIFO                                       barred    top shift ff  -27.9  +20.2  48.1  13.4    9.0      -0.2   26.0  22.2         25.9        286, 22.1 / 12.0
partition BIST flags into the BIST controller                                barred    flat func ff  -22.6  +12.9  35.5  25.1    19.1     -14.2  5.6   30.3         5.2         9, 45.3 / 4.5
status link into the register slave                                          barred    top shift ff  -22.4  +7.5   29.9  12.2    9.8      -0.2   8.1   22.1         7.9         36, 21.9 / 4.2
AHB-Lite inputs and fabric reset                                             barred    top shift ff  -20.3  +16.4  36.6  15.5    9.9      -0.2   11.4  23.3         13.3        50, 22.8 / 10.9
affinity SRAM pins                                                           barred    top func ff   -20.1  +19.4  39.5  25.3    19.4     -28.2  23.0  16.6         22.9        15, 16.4 / 16.5
u_status_link.acknowledge to u_status_link.u_acknowledge_sync.sync_stage1/D  barred    top shift ff  -16.0  +10.9  26.9  8.9     12.6     -0.2   5.6   21.4         5.4         2, 21.4 / 5.4
u_spine.spine_line_start to u_spine.out_line_start/D                         barred    top func ff   -13.0  +10.4  23.3  25.6    23.4     -28.2  2.6   21.2         2.1         5, 26.2 / 3.4
gather stages                                                                barred    top func ff   -10.6  +15.9  26.5  24.2    21.2     -28.2  9.3   17.3         9.1         9, 28.4 / 13.0
u_spine.spine_first_line to u_spine.out_first_line/D                         barred    top func ff   -10.5  +12.8  23.3  25.3    23.4     -28.2  2.8   20.9         2.4         2, 26.9 / 3.9
scan hops                                                                    internal  flat func ss  -4.4   +28.0  32.4  44.2    37.3     -51.7  2.6   30.5         1.9         4, 30.5 / 1.9
===========================================================================  ========  ============  =====  =====  ====  ======  =======  =====  ====  ===========  ==========  ========================

On the four barred setup groups into the partitions and the affinity
FIFO, 75% to 89% of the loss is on the data path (up to 336 ps on the
spine's cost hop), on the long nets behind small repeaters that crosstalk-2
names. The lockup latch path to ``scan_out[4]`` loses half on each. The clock terms add 29 to 59 ps: the
launch clock arrives later at 2x and the capture clock earlier at 0x, and
CRPR gives back 20 to 41 ps where the two share their tree. On hold, the
clock terms carry most of the loss wherever launch and capture part early
in the tree. The partitions' outputs into the gather lose 39.8 ps on their
clocks and 31.2 ps on their data, the BIST flags 30.3 ps against 5.2, the
status link and AHB-Lite inputs about 22 ps against 8 to 13. Only the
affinity stream and the affinity SRAM pins lose as much or more on data
than on the clock. The two readings alone add up to the estimate within 1 ps on every
group, so the two shares do not interact.

Coupling of the clock trees
---------------------------

Wire capacitance of the top's clock nets in the SPEF, without pin loads, by
tree level. The core clocks are from func and the scan clocks from shift
(the SS and FF copies are one extraction):

============== ====== ==== ======== =========== =====
clock          level  nets total fF coupling fF share
============== ====== ==== ======== =========== =====
clk_core       trunk  4    33.0     5.7         17.4%
clk_core       branch 185  761.0    184.7       24.3%
clk_core       leaf   295  1,026.0  257.1       25.1%
clk_fabric     trunk  4    38.1     5.0         13.1%
clk_fabric     branch 34   130.2    26.6        20.4%
clk_fabric     leaf   43   136.7    36.6        26.8%
tck            trunk  4    33.2     3.9         11.8%
tck            branch 5    39.3     9.6         24.4%
tck            leaf   25   16.9     3.9         23.4%
scan_clk_top   trunk  2    0.6      0.1         17.9%
scan_clk_top   branch 192  794.5    196.9       24.8%
scan_clk_top   leaf   334  1,147.6  291.4       25.4%
scan_clk_p0-3  trunk  8    2.0      0.6         27.7%
scan_clk_p0-3  branch 16   93.9     13.9        14.8%
scan_clk_p0-3  leaf   4    15.1     2.4         15.9%
============== ====== ==== ======== =========== =====

In func the top's 599 clock nets hold 533.2 fF of coupling in 2,214.4 fF
(24.1%), against 34,557.5 fF in 60,169.2 fF (57.4%) on its data nets. The
partition's 150 clock nets hold 207.4 fF of coupling in 658.0 fF (31.5%).
The trunk of clk_core is its port net and three nets of its first buffers
(``clknet_0_clk_core``, ``clknet_leaf_0_clk_core`` and ``net4800``), and
``net4800`` then branches to the clock muxes of the shift groups. Each mux's
output starts a tree of its own, which is counted under branches. In
shift, scan_clk_top drives that tree through the muxes, and each
scan_clk_pN reaches its partition's clock pin over seven nets.

The clock nets are thus coupled at less than half the share of the data
nets, and each tree level at about the same share. Their weight in hold
comes from their length. The launch clock of the worst setup path passes
16 cells and 17 nets and arrives at 654.7 ps at SS. Every net adds its
coupling to the launch and capture clocks alike, and CRPR takes back only
the part that the two share.

The bar
-------

The estimate now has a bar, which the summary of ``make crosstalk``
applies: every path with a top-level net must meet setup and hold with at
least 0 ps of slack under the estimate, in every mode at SS and FF, at the
top alone (every path) and flat (every path that is not wholly inside one
partition instance). Flat, a path is internal when every pin of its data
path lies in the partition of its end and each wire on it is one net of
that partition. Paths through the partitions' pins are searched as well,
so that a barred path behind a worse internal one at the same end is not
missed. Internal paths are reported worst per group, with no bar.

On the 1.4 top the bar is missed in all 16 estimate runs (crosstalk-2), so
``make crosstalk`` now fails. Worst slack in ps, with failing ends:

======== ======== ========================== ================ ================ =============
mode     corner   setup, top / flat barred   hold, top        hold, flat       flat internal
                                                                               setup / hold
======== ======== ========================== ================ ================ =============
func     SS       -53.2 (12) / -114.7 (19)   -29.9 (26)       -29.9 (270)      -11.5 / -4.4
func     FF       +199.3 / +187.8            -27.8 (604)      -34.3 (658)      > +150 / -9.6
shift    SS       +187.6 / +168.0            -29.9 (74)       -29.9 (74)       > +150 / -4.4
shift    FF       +430.9 / +419.2            -27.9 (719)      -27.9 (719)      > +150 / -9.6
======== ======== ========================== ================ ================ =============

mbist gives the func figures and capture the shift figures, with 722 hold
ends at FF. The bar's bad cases in ``make crosstalk_cases`` fail a barred
setup or hold end under 0 ps, pass an internal one, and fail a class figure
whose end is not listed. The split's cases fail a SPEF without couplings
and a clock net that the SPEF lacks. All 18 cases behave as they must. One
flat session (func at FF, estimate) took 15.7 s before the classing and
17.8 s with it, at two threads.

What the split leaves out
-------------------------

* The factors are per net. A coupling between a clock net and a data net
  counts at the clock's factor on the clock side and at the data's on the
  data side. Timing windows, slews of the neighbours and glitches on quiet
  nets are not counted, as in crosstalk-1.
* Only the 200 worst failing paths of each run and side are probed. Groups
  whose ends all lie further down (the register slave into the pass
  control, the affinity FIFO's pointer synchronizers, ``cost_data`` into the
  spine, a few single ends) have no loss split here, although the split
  runs time them.
* mbist and capture are not split. crosstalk-2 gives them the func and
  shift figures.
* The probe takes the worst path from the same start to the same end in
  each reading, which may run through other cells than the estimate's.
  Changes of the setup and hold times are counted as data.
* The tree levels are worked out at the top alone. Inside the partition
  only the total is given. A net that drives a register is a leaf wherever
  it lies.
* An internal path whose end also has a worse barred path is not listed
  among the internal paths. The classing would stop after 300 path
  reports above 0 ps, and no run needed more than 212.
