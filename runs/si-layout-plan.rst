si-layout-plan: the 1.6 top laid out for coupling, and the partition's rst_n
============================================================================

Release 1.6 builds the top again from the synthesis of revision 2, with the
clock trees, the long data nets and the quiet nets planned for coupling from
the placement on, and fixes the partition's rst_n input by a layout ECO on
the routed 1.2 partition. This plan is committed before any layout run of
either stage, and every record of those runs names the commit it ran at.
Its figures come from the release 1.5 layouts (top DEF md5 32605957, its
sign-off extraction, and the partition of release 1.2), read in scratch
sessions, and from crosstalk-2, crosstalk-3, glitch-1 and si-eco-1.

Starting point
--------------

Under the coupling estimate (couplings twice on late arrivals, none on
early ones) release 1.5 misses setup on eight barred ends (worst -26.1 ps
flat, func SS) and hold on 794 (worst -35.7 ps flat, func FF). Six nets
peak above 25% of VDD, worst 44.6%. The 1x figures keep their bars: top
setup +54.2 ps at SS and hold +8.6 ps at FF, flat +26.9 / +5.3 ps.

The 1.5 top already carries a rule on 287 nets: the tree builder gave its
default rule CTS_NDR_0 (twice the spacing on M4 to M7) to 240 of the 599
clock nets, and the ECO gave SI_2S to 47 data nets. The ruled clock nets
hold 24.8% of their wire capacitance as coupling and the unruled ones
26.0%, so twice the spacing alone bought the trees almost nothing. The
coupling of a clock net is spread over 18 to 60 neighbours. A few long
parallel neighbours give 1 to 2 fF each (clknet_2_0_0__08229_ runs beside
net3480 to net3487, 5.7 fF in all), and the rest are crossings with the
layers above and below, which spacing does not touch. The 47 SI_2S data
nets hold 40.7%, against 57.3% for the other data nets.

Classes of the 1.5 top, from its DEF and extraction. Nets are taken from
each named pin back through buffers and inverters to the first other cell,
or forward from a register output or port:

=================================  =====  ========  ========  =====  ============  ==============================
class                              nets   wire fF   coupling  share  worst net     drivers, most common
=================================  =====  ========  ========  =====  ============  ==============================
spine weights into the partitions  276    2,380     1,266     53.2%  89.0%         INVx2 89, SDFHx1 47, INVx1 45
spine costs into the partitions    1,605  14,208    9,132     64.3%  87.3%         SDFHx1 500, INVx2 435, INVx1 346
partition costs into the gather    1,002  5,497     3,346     60.9%  89.3%         partition 512, HB1xp67 232
core reset into the partitions     5      40        15        38.0%  53.5%         BUFx12f, BUFx6f, AO22x2
lockup latches to scan_out         8      39        13        32.4%  35.4%         partition pins
pass_active into the affinity FIFO 3      16        9         54.0%  60.7%         SDFHx1, INVx1, INVx5
upper_valid into the normalizer    13     65        39        60.6%  70.8%         INVx2 5, INVx1 2
scan_en tree                       491    1,966     852       43.3%  77.4%         INVx2 164, INVx4 140, BUFx3 69
test_mode tree                     11     64        15        22.9%  62.0%         BUFx5, INVx2
TAP inputs (tms, tdi, trst_n)      15     64        14        21.9%  54.7%         INVx1 to BUFx12f
clock nets                         599    2,241     571       25.5%  64.4%         BUFx8 268, BUFx4 171, BUFx12 69
=================================  =====  ========  ========  =====  ============  ==============================

The long buses are driven by the flops themselves or by INVx1 and INVx2.
Behind such a driver (1.4 to 2.8 kOhm) each femtofarad of coupling that the
estimate adds costs 1.4 to 2.8 ps before the wire's own resistance, and the
worst spine path into u_part0 carries 70 fF of wire behind one INVx2, four
BUFx3 or BUFx2 and two INVx1.

Clock trees
-----------

The worst launch clock path (u_spine.out_weight[28] into
u_part0/in_weight[28], func SS) arrives at 625.6 ps through 16 cells:

====  ===========================  ===========  ===========  =================================================
step  cell                         master       net (fF)     role
====  ===========================  ===========  ===========  =================================================
1     clkbuf_0_clk_core            BUFx12       12.9         root of clk_core
2     clkbuf_leaf_0_clk_core       BUFx12       21.7         drives the trunk to the shift-group multiplexers
3     buf4803                      BUFx4 (RVT)  1.9          repair buffer on the trunk net4800, 58 ps
4     clkbuf_leaf_1_net4800        BUFx4        0.6          tree buffer into the multiplexer
5     _17955_                      OA222x2      0.6          clock multiplexer of the top's shift group
6, 7  buf5905, buf5904             BUFx2        0.6, 1.9     pads that delay the core tree to the partitions
8     clkbuf_0__08229_             BUFx12       21.3         root of the group's tree
9     clkbuf_2_0_0__08229_         BUFx12       23.7         branch along the band
10    clkbuf_3_2_0__08229_         BUFx8        15.8         branch
11,   clkbuf_4_3_0, clkbuf_5_4,    BUFx4        0.6 each     balancing delay of the tree builder
12,   clkbuf_leaf_17__08229_
13
14    u_spine.u_weight_gate.u_icg  ICGx1        0.9          the spine's weight clock gate
15    clkbuf_0__07474_             BUFx8        20.2         gated tree root
16    clkbuf_leaf_4__07474_        BUFx4        8.6          leaf to twelve registers
====  ===========================  ===========  ===========  =================================================

The port, the multiplexer and the clock gate are function. The depth is
set by the partitions: a partition's registers see 430 to 440 ps at its
clock pin plus its own tree of 150 to 206 ps at SS, and the top's core
registers are delayed to match (mean 613 ps, at most 648 ps). The pads, the
balancing chain and buf4803 are that delay. They carry small nets (0.6 to
1.9 fF) and little coupling. The coupling sits on the six long nets of
steps 1, 2, 8, 9, 10 and 15, 116 fF in all, which cross the band and the
SRAM row. So the depth stays at about 16 cells and the plan works on those
nets.

Rule. ASAP7's width table allows 0.024 um and then 0.12 um on M4 and M5,
so a rule of twice the width is not legal, and five times the width would
need the 0.072 um spacing of wide metal and wide cuts, which the router
writes as taper at every via. No clock rule changes the width. Two rules
are created at the clock tree stage:

* CLK_S4, four times the layer's spacing on M4 to M7 (0.096 um on M4 and
  M5, 0.128 um on M6 and M7), on the trunk and branch nets: every net of
  a tree that does not drive a register, SRAM, partition clock pin or
  clock gate. That keeps the two nearest tracks either side empty, which
  takes out the parallel neighbours that give the 1 to 2 fF couplings.
* CLK_S2, twice the spacing on M4 to M7, on the leaves.

The tree is built with clock_tree_synthesis -apply_ndr none, and the two
rules are assigned right after it in the clock tree stage, before the
partitions' pads, the shift balancing and the setup repair, so that the
global route reserves their tracks and the tree is balanced and repaired
with them in place. Clock nets stay on M4 to M7 (MIN_CLK_ROUTING_LAYER).
Nets that later steps add to a tree get its rule by the same selection.

Prediction. Insertion at SS stays at about 613 ps mean for clk_core (the
partitions set it), with about 16 cells on the worst launch path. Clock
power changes by under 0.1 mW, since no width changes. The coupling share
of trunk and branch nets falls from about 25% to about 16%, and that of the
leaves to about 21%. On the estimate's hold, si-eco-1's attempt 2b (every
top clock net at twice the spacing) gained 5.2 ps at the worst end, so
this rule is expected to gain 5 to 10 ps of the clock term.

Long data nets
--------------

Each class below gets a floor on the driver of every net longer than
20 um (about 4 fF), a repeater spacing and a rule. The driver floor is
INVx3 or BUFx4 (under 1 kOhm); a register that drives such a net directly
gets a BUFx4 at its output. The planned bus repeaters (BUFx4) are placed at
150 um, against the 215 um of the 1.3 top, so that the wire's own
resistance (about 19 Ohm/um on M5, 0.12 fF/um of coupling at 60%) adds at
most about 20 ps per segment under the estimate.

The data rule SIG_S2 is twice the spacing on M2 to M7, and its nets are
kept on M4 to M7 beyond pin access.

=================================  ===========  ==========  ======  =====================  ==============
class                              rule         layers      floor   planned share, worst   1.5 worst
=================================  ===========  ==========  ======  =====================  ==============
spine weights into the partitions  SIG_S2       M4 to M7    BUFx4   0.60                   0.89
spine costs into the partitions    SIG_S2       M4 to M7    BUFx4   0.60                   0.87
partition costs into the gather    SIG_S2       M4 to M7    BUFx4   0.60                   0.89
pass_active into the affinity FIFO SIG_S2       M4 to M7    BUFx4   0.60                   0.61
upper_valid into the normalizer    SIG_S2       M4 to M7    BUFx4   0.60                   0.71
lockup latches to scan_out         SIG_S2       M4 to M7    BUFx4   0.60                   0.35
=================================  ===========  ==========  ======  =====================  ==============

The SI_2S nets of 1.5 came out between 0 and 82%, 40.7% in mean, so the
planned worst is 0.60 a net and the check's figure for these classes is
that. The estimate's loss on the worst spine weight path (259 ps of data
in crosstalk-3) is predicted to fall to 60 to 80 ps: the rule takes about
45% of the coupling off and the driver floor halves the resistance that
charges it. The stronger drivers also gain about 30 ps at 1x.

Quiet nets
----------

=================================  ===========  ==========  ==========================================
class                              rule         share       holding driver
=================================  ===========  ==========  ==========================================
core reset into the partitions     QUIET_S3     0.45        one BUFx6f a partition, at the band edge
scan_en branches to the partitions QUIET_S3     0.45        INVx4 or stronger, then the branch's delay
scan_en tree at the top            SIG_S2       0.60        INVx4 or stronger on nets over 4 fF
test_mode tree, TAP inputs         SIG_S2       0.60        INVx3 or BUFx4
clock nets                         CLK_S4, S2   0.45        as built
=================================  ===========  ==========  ==========================================

QUIET_S3 is three times the spacing on M2 to M7. glitch-1's nets above the
bar had holding resistances of 0.57 to 3.2 kOhm and 55 to 77% coupling.
With at most 0.7 kOhm and 45% a net, the formula of glitch-1 gives at most
about 22% of VDD for the reset and scan_en branches, the partition's own
stub aside (below). The router's cures against switching neighbours stay
off for the whole design, as in 1.3.

Hold budget
-----------

Crosstalk-3's hold groups, with the plan's prediction of each term of the
estimate's loss, in ps. "1x" is the 1.4 slack; the prediction assumes the
same 1x slack, since the hold repair aims at the same margin:

==============================  =====  ======  ======  =====  =====  ======  ===========
group                           1x     clock   data    clock  data   left    hold cells
                                       1.4     1.4     1.6    1.6            to close
==============================  =====  ======  ======  =====  =====  ======  ===========
partition outputs into gather   +36.7  39.8    31.2    34     18     -15     about 1,100
scan hops                       +40.8  44.0    26.9    38     15     -12     about 90
affinity stream into the FIFO   +20.2  22.2    25.9    19     15     -14     about 570
partition BIST flags            +12.9  30.3    5.2     26     4      -17     about 20
status link, AHB-Lite inputs    +7.5   22.1    7.9     19     6      -18     about 170
affinity SRAM pins              +19.4  16.6    22.9    14     13     -8      about 30
==============================  =====  ======  ======  =====  =====  ======  ===========

The clock terms fall by 5 to 10 ps and the data terms by about 40% where a
class rule and driver floor reach the data net. The hold cells to close
count one HB1xp67 (about 8 ps at FF) per 8 ps missed on each failing end.
They add about 2,000 cells to the 1,725 of 1.3, against a bar of 2,000
hold cells and 4% of the cell area, and the repair of 1.3 with a 5 ps
margin already took 10,255. The budget does not close inside the kept
bars, so the estimate's hold bar is the one that stays pending, with its
best figure, and the hold repair keeps the 1.3 margins. The prediction is
-15 to -20 ps flat at FF, against -35.7 ps in 1.5.

Routing room
------------

Free tracks at cuts through the 1.5 top, by layer, with the straps and the
signal wires that cross each cut:

======================  =====  ======  =====  ======  ========  ==========
cut                     layer  tracks  strap  wires   of them   free
                                                      clock
======================  =====  ======  =====  ======  ========  ==========
band at x = 100 um      M2     1,389   256    146     5         986
                        M4     1,042   0      274     4         768
                        M6     781     99     198     8         484
band at x = 170 um      M2     1,389   0      107     0         1,282
(between the SRAMs)     M4     1,042   0      105     1         937
                        M6     781     99     365     8         317
band at x = 250 um      M4     1,042   0      247     14        795
                        M6     781     99     146     5         536
middle channel, y = 50  M5     229     14     2       0         213
                        M7     172     19     7       4         146
bottom edge, x = 100    M4     228     0      39      0         189
                        M6     171     22     28      0         121
======================  =====  ======  =====  ======  ========  ==========

A net at twice the spacing takes about 1.5 tracks, at three times 2, and
at four times 2.5. Across the band at x = 100 um the planned classes put
about 600 wires under SIG_S2 and 14 clock wires under CLK_S4, which need
about 335 tracks beyond their own. 2,238 are free on M2, M4 and M6 there.
The tightest cut is M6 between the SRAMs (317 free), which the router can
relieve on M4 (937 free). The channels carry few top nets. Global routing
is predicted to end without overflow, and the check of the rules reads the
router's logs for any rule given up.

scan_en
-------

scan_en reaches the u_part* pins between 1.01 and 11.20 ns in 1.5 (flat
capture). Its early end at u_part3 is 1,013 ps at FF against the
partition's 1.0 ns budget. Stronger holding drivers and wider spacing make
the branch faster: a BUFx5 to INVx4 step and a third less coupling take
about 10 to 15 ps off the 1x arrival at FF. The branch to each partition
therefore gets its holding driver first and then a delay cell (HB1xp67,
about 10 ps at FF) behind it, on the partition's side, where the branch
would otherwise arrive before 1,030 ps. Predicted window: 1.03 to 11.3 ns
at SS and FF.

Cells, area, power and goals
----------------------------

================================  ===========  ===================  ========
figure                            1.5          predicted 1.6        bar
================================  ===========  ===================  ========
placed cells, top                 22,693       23,300 to 23,800     27,000
cell area, um2                    3,714        3,760 to 3,840       4,300
power, workload at TT, mW         196.49       196.5 to 197.5       199.0
repair cells                      4,180        4,400 to 4,900       7,000
hold cells (share of cell area)   1,725 (3.3%) 1,700 to 1,900       2,000 (4%)
SLVT share                        0.19%        under 1%             limit
global route overflow             0            0                    0
nets under a rule                 287          about 4,500          none
================================  ===========  ===================  ========

The sign-off goals of the 1.6 top are set from this: placed_cells at most
27,000, cell_area_um2 at most 4,300 and power_mw at most 199.0, as in 1.3.

The partition's rst_n
---------------------

The rst_n pin stands on the partition's south edge at (86.028, 0.042) um
on M5, in a row of six pins 96 nm apart, and its only load is the input
buffer input201 (BUFx4) at (86.184, 73.44). The port's net therefore runs
77.0 um up a column at x = 85.5 to 86.2 um: 43.6 um on M5, 29.9 um on M3
(36.3 Ohm/um), 3.2 um of M4 jogs and 0.2 um of M2. In the sign-off's
extraction it holds 13.52 fF of wire, 8.72 fF of it (64.5%) coupling to 82
switching neighbours, the largest in_first_line (0.72 fF), net1000
(0.97 fF) and in_valid (0.81 fF), which run beside it at 48 nm on M5 for 6
to 11 um. Its wire resistance from the pin to input201 is 2.43 kOhm, three
times the port driver's 0.70 kOhm, so a stronger driver at the pin alone
moves the peak little (BUFx12f: 37.3% against 39.2% at FF). The estimate
follows the coupling share.

The fix moves input201 to the pin, into the lowest row beside it (as the
1.2 ECO placed input_scan_en), and routes rst_n and net201 again, net201
under twice the spacing and held to M4 and M5. No cell is added or
removed, utilization stays at 53%, and the reset path keeps its depth.

=======================================  ================  ================
figure                                   1.2 partition     predicted
=======================================  ================  ================
rst_n port net, wire                     13.5 fF           about 0.3 fF
glitch, partition alone, FF              39.2% (port net)  about 20% (net201)
glitch, flat, net3876 / net3875, FF      44.6% / 44.5%     about 7% / 6%
rst_n pin capacitance, Liberty           15.0 fF           about 0.9 fF
reset setup at SS / hold at FF           +81.8 / +66.0 ps  about +90 / +60 ps
=======================================  ================  ================

The partition has no asynchronous reset pins, so rst_n is timed as a data
input against its port budgets. The LEF carries no pin capacitance, so the
LEF's pins and obstructions stay as in 1.2, while every Liberty view of the
partition changes by far more than the 1% tolerance of the view check. If
a third of net201's wire escapes the rule, its peak is 25.7%, and the
stage's record gives the extracted figure.

Partition paths under the estimate
----------------------------------

The partition is not changed beyond rst_n, so its internal paths keep
crosstalk-3's figures under the estimate: setup -11.5 ps at worst (lane
partial products from up_weight_base, func SS) and hold -9.6 ps at FF
(scan hops), both flat with no bar in this release.

Stages and checks
-----------------

* The partition ECO is a stage of its own (make eco-rst-part) on the
  routed 1.2 partition, judged by its own sign-off configuration with a
  [frozen] table against the 1.2 DEF.
* The 1.6 top is a stage of its own (flow/cau_top_16, make place-top-16 to
  final-top-16) on the ECO'd partition's views, from the synthesis of
  revision 2. Its scripts source the 1.3 top's unchanged hooks and add the
  rule and driver steps. Placement, the tree and the global route are
  judged by the 1x timing and the overflow; the coupling ideas are judged
  on extracted, routed layouts only.
* 1.6 gets its own committed views and hand-off folder for both levels
  (views/1.6), so that the 1.2 and 1.5 configurations on main keep
  checking their own committed views against their own rebuilds.
* A rule check on the routed top fails on a rule given up in the router's
  logs, on a planned net routed without its rule or off its layers, and on
  a ruled net whose coupling share in the sign-off's extraction is above
  its class's figure above, each with a bad case. The glitch estimate
  fails on a SPEF without couplings, with a bad case.
