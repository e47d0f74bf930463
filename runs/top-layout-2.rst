top-layout-2: routing rules and driver floors of the 1.6 top
=============================================================

The 1.6 top was first laid out with the rules of runs/si-layout-plan.rst
(twice the spacing on every long bus, four times on the tree's trunk and
branch nets, twice on its leaves), and global routing gave up the rules of
1,403 nets. This record gives the runs that found the cause and chose the
table that the stage now holds (flow/cau_top_16/rule_classes.tsv), each
judged at global route first and, where it routed clean, on its extracted
layout.

What was run
------------

Every run below shares one placement, that of run a, made by ``make
grt-top-16`` at 6dfd286 with the stage's scripts in the working tree (they
were committed unchanged in 7269f8f, apart from the table). Runs b to q
each took the clock tree and global route from that placement with their
own class table, four threads each, two or three side by side, on the
partition views of release 1.2 (the rst_n ECO's views came later). Runs
g to q were routed, finished and extracted by the sign-off's parasitics
step, and read by ``make crosstalk`` in func and mbist. shift and capture
were not read, because their hand-off constraints name the 1.5 top's clock
pins. The glitch estimate read the same extraction, with the mode
constraints in place of the hand-off ones, flat with the 1.2 partition for
m and n and with the rst_n ECO's partition for n (second reading), o, p
and q.

The bus rules overflow the band
-------------------------------

=====  ==========================================  ===========  ========  =========  =========
run    table change                                first-route  rules     overflow   own setup
                                                   overflow     given up  at end     at GRT ps
=====  ==========================================  ===========  ========  =========  =========
a      the plan's table                            375,134      1,403     3          +101.6
b      data classes on M2 to M7                    374,639      1,433     2          +19.9
c      no data rule, clock rules as planned        86,918       0         585        +27.0
d      data rules on nets over 60 um, M2 to M7     259,350      744       4          +26.5
e      data rules off nets at partition pins       279,553      694       2          +3.0
f      e, on nets over 60 um                       212,806      500       1          +22.6
g      no clock or data rule, floors kept          73,049       0         21         +113.4
=====  ==========================================  ===========  ========  =========  =========

The plan's count of free tracks missed where the buses run. The SRAMs
block M1 to M4 and the partitions M1 to M6, so along the band over the
SRAM row (x = 104 to 240 um) M6 is the only layer that runs along the
band, with 682 tracks beside its straps and 365 wires on it at x = 170 um
in 1.5. The plan counted M2 and M4 there as well. A spine net bound for
u_part0 or u_part2 crosses that row, and the global router counts a rule
of twice the spacing as two tracks. Taking the layer range off (b), the
nets at partition pins off (e) or the nets under 60 um off (d, f) still
gave up 500 to 1,433 rules. So the buses, the partitions' outputs into
the gather, pass_active and upper_valid keep their driver floors without a
rule, the one change to the plan's table that these runs forced.

The global router counts twice and three times the spacing alike: runs i
(three times on trunk and branch nets) and j (twice) gave the same
overflow and slack to the last figure. Four times (c) cost 14,000 more
tracks of first-route overflow than run g and left 585 at the end.

Clock rules and floors under the estimate
-----------------------------------------

Worst slack in ps under the coupling estimate, barred paths, func, with
the 1x top setup at SS, and the nets above 25% of VDD flat:

=====  =============================================  ========  ========  ========  ========  ======
run    table change from g                            setup SS  setup SS  hold FF   1x setup  glitch
                                                      top       flat      flat      top SS    nets
=====  =============================================  ========  ========  ========  ========  ======
g      no clock rule                                  +32.3     +61.3     -48.7     +104.2
h      CLK_S2 on trunk and branch nets                +44.3     +85.1     -37.6     +95.5
i      CLK_S3 on trunk and branch, CLK_S2 on leaves   +5.6      +5.6      -31.4     +46.7
k      CLK_S3 on every level                          +1.7      +1.7      -31.3     +46.4
m      i, SIG_S2 on scan_out, test_mode and the TAP   +9.2      +9.2      -27.7     +45.8     19
n      m, QUIET_S3 on the reset tree and scan_en      -6.3      -6.3      -43.0     +97.1     9 / 5
       nets over 60 um, quiet nets held in the last
       hold repair
o      n, the reset tree found as the glitch          -22.6     -22.6     -31.1     +47.1     3
       estimate finds it
p      o, a floor on every other net over 40 um       +35.8     +62.4     -35.7     +99.9     3
q      p, scan_en nets over 60 um at three times      +40.5     +66.7     -31.4     +99.6     4
       and INVx8
=====  =============================================  ========  ========  ========  ========  ======

In 1.5 the same figures were -9.9, -26.1, -35.7 and +54.2 ps with six
glitch nets. The driver floors alone close setup under the estimate (g).
The clock rules take 11 to 17 ps off the hold loss (g to h to i), which is
the clock term that crosstalk-3 put at most of the loss, and the leaves'
rule adds 6 ps more. Runs i, k, m and o lost their 1x top setup to the
underrun counter's carry chain (u_pass_ctrl.underrun_count[0] to [20]),
whose slack moves by 50 ps from one tree to the next, and n and o lost
setup under the estimate on u_aff_buffer.upper_valid into
u_normalizer.magnitude[0][7], where an AND3x1 drove 22.2 fF at 346 ps of
slew at 2x. That net is no member of any class, so p gives every net over
40 um the BUFx4 floor, which cured it.

The estimate moves by 10 to 20 ps between runs that differ in a few dozen
nets, because each table changes the tree, the repairs and the hold cells
after it. Run q, whose only change from p is a wider rule and a stronger
floor on 43 scan_en nets, left four nets above the bar where p left three,
the worst at 41.3%. So only the effects that held across several runs were
taken: the clock rules, the floors, the quiet rules on the reset and
scan_en branches and the long-net floor. The stage holds p's table.

The quiet nets
--------------

With the 1.2 partition, m left 19 nets above 25%, the four reset branches
into the partitions among them, which the partition's own rst_n stub sets
(part-rst-1). With the rst_n ECO's partition the same layout n leaves 5.
A first reset class, from the synchronizers' outputs through buffers,
missed the nets that the glitch estimate counts as reset (a register's D
input, gates whose other inputs are constant), so the flow now finds them
as the estimate does (selector ``reset:``), and o left three nets, the
worst a scan_en branch at 28.3%. p left three scan_en nets at 25.0 to
26.2%.

What was not checked
--------------------

* shift and capture under the estimate, for every run above.
* Each run's glitch figures at the hand-off constraints.
* Run a's placement with other seeds: every decision above was taken on
  one placement.
