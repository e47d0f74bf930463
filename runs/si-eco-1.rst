si-eco-1: the signal-integrity ECO on the 1.4 top
=================================================

``make eco-si-top`` takes the 1.4 top (build/cau_top/eco_rev2, DEF md5
71127050) through the fixes of eco/si_fixes.tsv into build/cau_top/eco_si.
It sizes drivers in place, clears the fill and decap cells beside each
sized cell and legalizes it there with every other cell locked, and routes
the plan's nets and the neighbours whose M1 and M2 wiring lay over a sized
cell in a scratch session in which every other net is held as special
wiring. Victims get the rule SI_2S (twice the layer's spacing) and stay on
M4 to M7 (the router's per-net layer range, tools/eco_net_layers.tcl). The
routed nets are spliced into the 1.4 DEF, and the stage fails unless every
net outside the plan, the 599 clock nets among them, keeps its 1.4 wiring.
The whole stage takes about 5 minutes with six threads, 100 s of it in the
detailed router.

Each attempt was measured on the sign-off's own extraction of its layout
(``signoff run signoff/cau_top_si.toml --only parasitics``, the same
recipe that crosstalk-2 read) with ``make crosstalk`` and ``make glitch``
pointed at it. All of them ran before runs/si-eco-plan.rst was written.

Attempts
--------

Worst slack in ps under the estimate (2x late, 0x early), and the 1x
figures that must be kept (flat hold at least +4.8 ps, top setup at least
+30 ps and hold at least +5 ps).

======= ===================================================== ======== ======== ======== ======== ======== ======== =======
attempt change                                                setup    setup    hold     hold     1x flat  1x top   glitch
                                                              est flat est top  est flat est top  hold FF  setup SS above
                                                              func SS  func SS  func FF  func FF
======= ===================================================== ======== ======== ======== ======== ======== ======== =======
1.4     start                                                 -114.7   -53.2    -34.3    -27.8    +5.3     +53.8    26
1a      13 sizes from the estimate, 22 victims under the      -55.3    -35.9    -36.0    -27.9    +4.5     +28.0    -
        rule on M2 to M7, three repeaters
1b      scan_out chain kept at 1.4 sizes, victims held to M4  -25.4    -9.2     -34.3    -27.8    +5.3     +53.8    -
        to M7, repeaters dropped
2a      1a with every top clock net under the rule, M2 to M7  -54.6    -3.9     -79.6    -68.6    -19.0    +52.1    -
2b      1b with every top clock net under the rule, M4 to M7  -69.3    -15.1    -41.2    -39.7    -6.8     +54.9    -
3a      1b with glitch fixes: 21 holding drivers sized, 26    -55.4    -23.0    -108.0   -108.0   -44.9    +53.8    7
        victims and 8 more setup victims under the rule
3b      3a without the rule on the clock victim, its two      -74.4    -53.8    -34.4    -25.7    +5.3     +53.6    8
        aggressors under it instead
3c      3b without the 8 further setup victims and the rule   -97.4    -29.8    -34.0    -25.3    +5.3     +53.7    7
        on the reset branches
3d      3c with rebuffer3878 back at BUFx6f (final)           -19.7    -8.2     -35.7    -25.6    +5.3     +53.7    6
3e      3d with six aggressors of the glitch victims under    -34.4    -18.1    -35.0    -27.4    +5.3     +53.8    4
        the rule
======= ===================================================== ======== ======== ======== ======== ======== ======== =======

1a sized the scan_out[4] chain from the estimate, which made the 1x path
39 ps slower, and the routes under the rule fell onto M2 (74 um of
``_07805_``, 23 um of net6044). The repeaters of 1a stood beside their
drivers, because the routes of net2238 and net6221 run over the SRAM bank
and the partitions and have no free place between. 2a and 2b routed the
top's 596 clock nets under the rule. That halves their coupling, but the
new routes move the latencies of the gather's branches by tens of ps, so
1x hold fails. 3a put the root net of a gather clock tree,
clknet_0__07524_, under the rule, which delayed the capture clock of
u_gather.g_slice[0] by 40 ps. In 3b and 3c the further setup victims and
the reset branches, routed again, came out longer (net2147 from 15 to
32 ps, net3875 from 46 to 105 ps after rebuffer3878 grew to BUFx12f and
was legalized 34 um away). 3e lowered the glitch count by two and lost
15 ps of setup, so 3d stands.

Final stage
-----------

=============================  =====================================
figure                         3d
=============================  =====================================
cells added                    0
cells resized                  30 (9 for setup, 21 holding drivers)
cells moved                    19, each a sized cell, by 0.05 to 1.7 um
fill and decap cells cleared   231, 45 of them not refilled
nets with SI_2S                47, on M4 to M7
nets routed again              169 (47 with the rule, 27 more nets of
                               the sized cells, 95 neighbours)
clock nets routed again        0 (599 equal to the 1.4 DEF)
=============================  =====================================

On the final stage as attempt 3d measured it, the top's own paths fail
setup under the estimate on seven ends, all in func and mbist at SS, flat.
The stage was run once more after a fix that ties the supply pins of its
new fill cells (95dd85a), with the same cells and routed nets, and make
final-checks on that build reads the lockup latch paths at -26.1 and
-17.6 ps (eight ends, checks-si-1):

=======  ============================================================  ===============================
slack    path                                                          cause
=======  ============================================================  ===============================
-19.7    u_part3/scan_lockup_7 to scan_out[7]                          the partition's DLLx1 behind its
-11.2    u_part3/scan_lockup_4 to scan_out[4]                          pin; the top's chain is sized
-8.2     u_aff_buffer.upper_valid to u_normalizer.magnitude_tag[10]    net2147 and net2148, 15 and 8 ps
         and four more bits (-4.5 to -0.1)                             of wire, made worse when routed
=======  ============================================================  ===============================

Hold is unchanged at -35.7 ps flat (func, FF) and -25.6 ps at the top,
since crosstalk-3 puts its loss on the clock trees and the clock nets keep
their 1.4 wiring. The 1x margins stay: flat hold +5.3 ps, top setup
+53.7 ps and hold +7.8 ps (crosstalk's nominal reading).

Six nets stay above 25% of VDD in the glitch estimate (from 26):

================  =====  ============  =========================================================
net               class  peak (FF)     why it stays
================  =====  ============  =========================================================
net3876           reset  44.6%         the partitions' own rst_n stub (13.5 fF behind
net3875           reset  44.6%         2.4 kOhm, 64% coupling) sets the peak; the top's driver
                                       was sized to BUFx12f and BUFx6f with no gain
net8652           test   27.3%         driver sized BUFx2 to BUFx4f and routed under the rule
net3907           test   26.3%         INVx4 to INVx8, rule; a clock leaf is its neighbour
net5826           reset  25.6%         not in the first list; it rose from 22.5%
clknet_0__07524_  clock  25.3%         kept its wiring; spacing its aggressors took it from 28.6%
================  =====  ============  =========================================================

Nets routed again without the rule
----------------------------------

In 1.4 the lockup latch path to scan_out[7] met the estimate (it is not
among crosstalk-2's failing ends), and in 1.5 it fails by -26.1 ps. The
estimate's own breakdown of that path (flat, func, SS) puts 20.8 ps of its
loss on net6045 and 20.4 ps on net5476. Neither has the rule: net6045 is a
net of a sized driver and net5476 a neighbour whose M1 or M2 wiring lay
over a sized cell, so the stage routed both again at the plain spacing.
Their coupling in the sign-off's extraction (SS) rose from 4.47 to 8.66 fF
and from 4.25 to 7.45 fF. Over all 169 nets that the stage routes:

=====================  ====  ================  ================  =================
nets                   nets  coupling, 1.4     coupling, 1.5     more / less than
                             (fF)              (fF)              0.5 fF changed
=====================  ====  ================  ================  =================
with SI_2S             47    489.7             239.2             4 / 41
without a rule         122   691.2             767.5             50 / 19
=====================  ====  ================  ================  =================

A net that is routed again at the plain spacing can thus come back with
more coupling than 1.4 gave it, and the stage does not check for that.

The same holds for the clock nets, whose own wiring the stage keeps: the
nets routed again now run beside some of them. Over the 495 clock nets that the
top's extraction (SS) names (488 clknet_* nets and the seven clock
ports' nets), coupling rose from 528.0 to 566.4 fF, most on
roots and leaves of the gather and affinity trees (clknet_leaf_1__08521_
from 3.77 to 7.26 fF, clknet_0__07526_ from 4.92 to 7.72 fF). Under the
estimate a capture clock's coupling counts twice, so hold lost ends in
groups that the plan did not touch (failing ends over all runs, 1.4 to
1.5): the gather stages 151 to 262, the affinity stream into the FIFO 389
to 448, the FIFO into head_data 35 to 64. The scan hops went from 124 to
84. Holding the clock nets' wiring keeps their latencies at 1x, but not
their neighbours.

Three more attempts followed, on the same sizes and nets and measured
the same way, after the clean-clone release run of 1.5 had started
(release-7):

======= ===================================================== ======== ======== ======== ========
attempt change                                                setup    setup    hold     hold
                                                              est flat est top  est flat est top
                                                              func SS  func SS  func FF  func FF
======= ===================================================== ======== ======== ======== ========
3f      3d with SI_2S on all 169 nets routed again, the 122   -86.9    -31.8    -32.6    -25.6
        without a plan rule on M2 to M7
3g      3d with SI_2S on net6045 as well (M4 to M7)           -23.2    -9.3     -35.1    -25.7
3h      3d with the held clock wiring on M3 to M7 grown by    -19.4    -12.7    -31.8    -20.8
        one spacing in the scratch session
======= ===================================================== ======== ======== ======== ========

3f made the core reset's branches into the partitions fail by -86.9 ps;
their nets were among those routed under the rule, and their new routes
were not followed. 3g halved net6045's coupling (4.40 fF) but lengthened
it (12.96 fF in all), and scan_out[7] stayed at -23.2 ps; it left
net5476, which carries the other 20.4 ps of the loss, as it was. Neither
changes a bar: setup and hold under the estimate still fail.

3h keeps every net that the stage routes one more spacing away from the
clock wiring: in the scratch session only, each held clock shape on M3
to M7 was made one layer spacing wider on every side (12,809 shapes), so
that the spliced wiring keeps twice the spacing to the real shapes. The
grown shapes overlap their own neighbours, and the router marked 13,616
violations between held shapes alone, which the attempt left out of the
stage's count; none touched a routed net, the 599 clock nets kept their
1.4 wiring, and no other net changed. Against 3d, 3h gains on every
figure but setup at the top alone (-12.7 against -9.9 ps, on
upper_valid into magnitude_tag):

==============================================  ============  ============
figure (estimate unless 1x)                     3d            3h
==============================================  ============  ============
setup flat, func SS (failing ends)              -26.1 (100)   -19.4 (104)
hold flat, func FF (failing ends)               -35.7 (914)   -31.8 (777)
hold top, func FF (failing ends)                -25.6 (724)   -20.8 (601)
hold flat, shift FF                             -30.7         -30.6
glitch, nets above 25% of VDD                   6             3
setup top at SS / hold top at FF, 1x            +53.7 / +7.8  +53.8 / +7.1
hold flat at FF, 1x                             +5.3          +5.3
==============================================  ============  ============

The 1x figures are the estimate's nominal reading, not a sign-off. 3h
still misses every bar that 3d misses. The glitch nets left are the two
reset branches into the partitions' rst_n (44.6% and 44.4%) and net8652
(26.9%). It would need its own sign-off, views and release run, which did
not fit in the session that measured it, so 3d stays the release. The
scan_out[7] failure that the stage brought in is listed as a weakness in
the README. 3h is the first change for a further ECO, with the markers on
held shapes checked by a rule of their own rather than left out. The
layouts of 3f to 3h were made outside the build (build folders of their
own) and are not kept.

Not run here
------------

The stage was judged on the sign-off's extraction by the project's
estimates only. Its own sign-off, the project's checks and the hand-off
views run in the release runs (runs/release-6.rst, runs/release-7.rst). The partition was not
changed, so nothing in it was fixed: its rst_n stub and its lane paths
(-11.5 ps under the estimate, no bar) stay as in 1.2.
