repair-plan: the long buses, their repeaters and the power of the repair
=========================================================================

Release 1.3 lays out the top again with its repair planned. This record
measures what the plan starts from on the routed 1.2 top
(build/cau_top/eco_part/6_final.def, 35,843 standard cells): the lengths,
layers and repair cells of the two 512-bit streams, the repeater spacing
that the kit's wires and buffers allow, and the power that removing and
adding cells would change. The figures come from ``make repair_plan`` at
c1732f6, which writes runs/repair-plan/ (bus_survey.txt and bus_bits.tsv
from scripts/bus_survey.py, repeaters.txt from scripts/repeater_plan.py,
power.txt from scripts/repair_power.py). No layout was built.

census-1 counted 35,841 cells on the top. The aff_ready ECO of release
1.2 adds one gate and three hold cells and removes two gates, so the 1.2
top starts the plan with 14,600 repair cells and 4,216 hold cells.

The long buses
--------------

Each bit is traced from its source pin through buffers and inverters to
its sink pin, one register stage at a time. The distance is the Manhattan
distance between the two pins, the routed length is the wire of every net
on the path (the short scan branches included), and typical is the
median. Repair counts load_slew, max_length, wire and rebuffer cells. The
input and output port buffers stay in any plan and are not counted.

================================================= ==== ========== ========== ================== ====== =====
bus                                               bits distance   routed     main layers        repair hold
                                                       typ/max um typ/max um (routed share)     /bit   /bit
================================================= ==== ========== ========== ================== ====== =====
cost_data ports to the input registers            512  15/51      21/61      M4, M3, M5         0.00   5.42
input registers to the spine registers            512  12/25      14/38      M4 47%, M2, M6     0.41   0.01
spine registers to the partition input registers  512  26/57      28/61      M4 43%, M2, M6     0.88   0.00
spine to u_part0 and u_part2 in_cost              256  63/107     68/194     M4, M2, M6         3.65   0.00
spine to u_part1 in_cost                          128  220/262    254/345    M6 31%, M4, M2     10.87  0.00
spine to u_part3 in_cost                          128  213/258    253/458    M6 32%, M4, M2     11.20  0.00
u_part0 and u_part2 out_cost to the gather        256  62/151     64/165     M4, M2, M6         2.14   0.36
u_part1 and u_part3 out_cost to the gather        256  7/28       7/28       M5, M4, M3         0.00   0.88
gather first to second stage, u_part0             128  246/347    279/364    M4, M7 24%, M6     6.70   0.00
gather first to second stage, u_part2             128  108/200    116/217    M4, M2, M6         3.56   0.00
gather first to second stage, u_part1 and u_part3 256  28/58      32/62      M4, M2, M6         0.74   0.04
gather second to output stage                     512  2/106      4/108      M2, M3, M4         0.28   0.41
gather output registers to the agg_data ports     512  69/159     77/245     M4, M3, M5         2.32   0.00
================================================= ==== ========== ========== ================== ====== =====

The spine's partition input registers stand at the west end of the band
(x from 25 to 92 um), so the 256 bits to the eastern partitions cross
about 220 um of band in one cycle. They carry 11 repair cells a bit, one
every 23 um of routed wire. The gather's first registers of u_part0 are
spread from x = 82 to 239 um, in the north channel and in the band. Its
second stage stands at the east end, so that stage runs 246 um and takes
M7 over the north row. Over all buses, 6,642 um of wire lie over a
partition, all of it on M7 but 20.5 um of M5 that reach the partitions'
edge pins. The cost_data inputs carry no repair but 5.4 hold cells a bit.

Together the buses carry 7,806 repair cells (787 um2, 6,245 of them
load_slew) and 3,314 hold cells. census-1 traced most of these buffers
to the repair after global routing, which buffers nets into or over the
partitions for sharper edges and long wires, and not for a limit that the
sign-off judges.

Repeater spacing
----------------

The wire data are those that the flow's timing uses (setRC.tcl). The
extraction rules (rcx_patterns.rules) agree on resistance within 12% for
M4 to M7. Their capacitance of a bus wire with neighbours at minimum
spacing on both sides is 18% to 87% above setRC.tcl's average wire, and
that of an isolated wire is about half of it.

===== ================== =================== ================== =====================
layer r, setRC.tcl       c, setRC.tcl        c, rules, dense    c, rules, isolated
      (Ohm/um)           (fF/um)             (fF/um)            (fF/um)
===== ================== =================== ================== =====================
M4    20.3               0.189               0.224              0.083
M5    19.3               0.172               0.227              0.079
M6    11.9               0.176               0.249              0.080
M7    12.5               0.147               0.275              0.080
===== ================== =================== ================== =====================

The buffers' figures are from the SS tables (0.63 V, 100 C). The drive
resistance is the slope of the mean rise and fall delay over loads up to
50 fF at 40 ps input slew, and the intrinsic delay is its intercept.

============ ========= ============ ============== ========= ============
cell         C_in (fF) R_b (kOhm)   intrinsic (ps) area      leakage (nW)
                                                   (um2)
============ ========= ============ ============== ========= ============
BUFx2, RVT   0.506     2.84         35.2           0.0729    1.9
BUFx4, RVT   0.511     1.51         46.5           0.1021    3.3
BUFx8, RVT   0.796     0.80         43.7           0.1750    6.6
BUFx2, LVT   0.520     2.27         27.0           0.0729    12.9
BUFx4, LVT   0.526     1.19         36.2           0.1021    22.6
BUFx8, LVT   0.823     0.64         34.0           0.1750    45.1
============ ========= ============ ============== ========= ============

The classic spacing sqrt(2 R_b C_in / (r c)) comes out at 18 to 29 um for
BUFx4, because it leaves out the intrinsic delay. An ASAP7 buffer is two
stages, and its intrinsic delay is about 60 times R_b C_in, so counting it
(sqrt(2 (t0 + R_b C_in) / (r c))) moves the spacing to 140 to 230 um. The
script then finds the spacing numerically: a chain of equal segments, each
a buffer from the tables and an Elmore wire, with the far-end slew
(the buffer's output slew and ln 9 times the wire's Elmore delay, added
in quadrature) fed to the next buffer until it settles.

The sign-off judges slew against Liberty's max_transition, 320 ps at SS
for every buffer (its 1.2 report reads "at most 0.32"). Neither
signoff/cau_top.limits.toml nor the constraints set a max_transition. The
partition's slow model gives its in_cost pins 300.2 to 319.8 ps. The
spacing keeps the 10% margin of the flow's last slew repair, 288 ps,
which is below both.

===== ============ ======== ========= ============ ===== ============
layer cell         classic  optimum   delay at     slew  delay at
                   (um)     (um)      optimum      (um)  slew limit
                                      (ps/mm)            (ps/mm)
===== ============ ======== ========= ============ ===== ============
M4    BUFx4, RVT   20       131       1108         231   1188
M5    BUFx4, RVT   22       141       1019         250   1096
M6    BUFx4, RVT   27       211       893          297   928
M7    BUFx4, RVT   29       192       800          327   845
M4    BUFx4, LVT   18       124       888          239   1004
M6    BUFx4, LVT   25       170       708          313   776
===== ============ ======== ========= ============ ===== ============

The delay optimum is the shorter spacing on every layer, but spacing at the
slew limit costs only 4% to 13% more delay per mm. On the longest routed
bit (458 um to u_part3) that is 523 ps against 516 ps, under half of the
1,111 ps period, so the slew limit sets the plan's count and the optimum
is kept for a bus that later misses setup.

Repeaters per bus
-----------------

Each bus gets r and c weighted by its routed length on M2 to M7, and BUFx4
RVT repeaters. A bit of routed length L takes ceil(L / spacing) - 1
repeaters. The driver of each bit is a register's output inverter or a
port buffer, taken to drive like a repeater.

================================================= ========== ======== ======== ======== =====
bus                                               spacing,   at the   at the   1.2      1.2
                                                  opt / slew optimum  slew     repair   hold
                                                  (um)                limit
================================================= ========== ======== ======== ======== =====
spine to u_part0 and u_part2 in_cost              114 / 212  31       0        935      0
spine to u_part1 in_cost                          119 / 219  219      111      1,391    0
spine to u_part3 in_cost                          122 / 223  209      108      1,433    0
u_part0 and u_part2 out_cost to the gather        117 / 215  77       0        549      91
gather first to second stage, u_part0             128 / 234  158      75       858      0
gather first to second stage, u_part2             115 / 211  64       3        456      0
gather output registers to the agg_data ports     122 / 225  128      2        1,190    0
the six shorter stages                            112 / 208  1        0        994      3,223
all buses                                                    887      299      7,806    3,314
================================================= ========== ======== ======== ======== =====

Where a bus has several slices, the spacing is the mean of theirs
(repeaters.txt gives each slice).

The buses need 299 repeaters at the slew limit (30.5 um2) or 887 at the
optimum (90.6 um2), where the 1.2 top has 7,806 repair cells (787 um2).
Counted on the pins' Manhattan distance instead of the 1.2 routes, the
slew limit needs 187. Only the 458 um bit to u_part3 takes two
repeaters, and every other bit none or one.

Power
-----

The power check of the 1.2 sign-off configuration, run alone
(``signoff run signoff/cau_top_eco.toml -j 3 --only power --out
build/signoff-runs/plan-power``, or ``make repair_plan_power``), passes
with the figures of the 1.2 sign-off:

.. code-block:: text

   PASS  power        5 of 5 items passed, 106 s
           note: each cau_part counts with the 39.99 mW of its own run
   figures: power_mw=199.23

Of the 199.23 mW at TT on the workload, 159.96 mW are the four partitions
at their own run's figure, 25.27 mW the five SRAMs (12.77 mW from their
Liberty and the 2.5 mW each that the configuration adds), and 13.99 mW the
top's standard cells.

The check's instance table (power/instances.tsv) gives each instance's
internal power, its leakage and the switching power of the nets that it
drives, 0.5 C V^2 times the toggles per second, with C the wire and the
load pins. A removed buffer saves its internal power and leakage, and the
share of its driver's switching that charges its own input pin, which
the script takes from the pin's capacitance in the TT Liberty (0.7 V) and
the pin's toggles in the workload's activity (activity/activity.tcl). Its
output wire still switches, driven from the cell before it, so its own
switching power is not saved. The saving is about half of a repair
cell's whole power, and nearly all of a hold cell's, whose output wire is
short. For logic and clock cells it is not comparable, because their
inputs toggle more than their outputs.

================================ ====== ======== ======== ============ ============
class or kind                    cells  total    input    saving per   whole power
                                        (mW)     pins     cell (uW)    per cell
                                                 (mW)                  (uW)
================================ ====== ======== ======== ============ ============
synthesized logic                15,922 6.250    1.484    0.429        0.393
scan additions                   485    0.012    0.002    0.026        0.024
clock tree buffers and gates     620    2.392    0.158    1.762        3.857
hold                             4,216  0.636    0.101    0.142        0.151
hold, on the buses               3,314  0.554    0.087    0.157        0.167
load_slew                        10,771 3.764    0.321    0.174        0.349
load_slew, on the buses          6,245  2.540    0.216    0.203        0.407
load_slew, elsewhere             4,526  1.224    0.105    0.134        0.270
max_length                       221    0.045    0.004    0.111        0.205
wire                             14     0.010    0.001    0.388        0.727
rebuffer                         2,610  0.700    0.052    0.121        0.268
rebuffer, on the buses           1,502  0.432    0.033    0.133        0.288
port buffers                     965    0.183    0.021    0.113        0.190
tie copies                       19     0.000    0.000    0.000        0.000
standard cells                   35,843 13.991   2.144
================================ ====== ======== ======== ============ ============

A BUFx4 RVT repeater adds 0.192 uW: 0.968 fJ per transition from the TT
tables (at 20 ps and 40 fF) times the 174.7 million toggles per second
that the buses' repair cells see on average, its input pin's 0.023 uW and
0.2 nW of leakage. The power check adds the VDD and the VSS internal
power groups of the kit's Liberty, about twice the VDD group alone, so the
estimate does the same.

Swapping a cell to a higher threshold changes mainly its leakage, which
is small at TT, and the prediction counts the leakage alone. Over the
top's own cells, scaled from the run's leakage by the ratio of the two
cells' Liberty values:

============ ====== ========================= ==========================
swap         cells  leakage change per cell   change if all are swapped
============ ====== ========================= ==========================
SLVT to LVT  1,795  -16.4 nW                  -0.029 mW
LVT to RVT   10,074 -2.1 nW                   -0.021 mW
============ ====== ========================= ==========================

The plan's counts are not known yet, so scripts/repair_power.py takes
them as arguments (``--remove KIND=N``, with KIND.bus or KIND.other and
N = all allowed, ``--repeaters``, ``--slvt-to-lvt``, ``--lvt-to-rvt``)
and prints the predicted power_mw. Its scenario table takes the 299 and
887 repeaters from repeaters.txt:

========================================================================== ========= ========
scenario                                                                   change    power_mw
                                                                           (mW)
========================================================================== ========= ========
remove 9,000 load_slew and 2,000 hold, add 1,500 repeaters                 -1.560    197.67
remove the buses' repair cells, add 299 repeaters                          -1.425    197.80
remove the buses' repair cells, add 887 repeaters                          -1.312    197.91
the line above, and every other load_slew and 2,000 hold                   -2.202    197.02
remove 9,000 load_slew and 2,000 hold, add 900 repeaters, 500 SLVT to LVT  -1.683    197.54
========================================================================== ========= ========

Every scenario changes the unit's power by less than 1.2%. The repair's
case rests on area, routing and hold margin, not on power.

Not run, and weak points
------------------------

No layout was built, so every spacing, count and delay above is an
estimate. The wires are Elmore, and the driver sees the whole wire
capacitance, which overstates the delay of long segments. Each bus gets
the layer mix of its 1.2 route, whose short hops between repair cells
raise the M2 and M3 shares. The counts use the 1.2 routed lengths, which
include detours around those cells. The partition's in_cost pins load the
last segment with 5.5 fF, which the spacing leaves out (about 30 um of
wire). No timing was run on a repeated bus, and the segment model was
not compared with the sign-off's timer on any net.

The 1.2 buffers also add delay that hold may rely on. The spine's bits to
u_part0 and u_part2 carry 3.65 repair cells each, and the partition's
fast model asks for about 60 ps of hold at its in_cost pins, so hold
there must be checked once the buffers are gone. The repair after global
routing will put its buffers back unless the flow stops it on these nets,
and this record does not show how. The power is at TT on a workload
without cell delays, so glitch power is left out, and the SRAM power is
an estimate.

Measured on the release 1.3 top
-------------------------------

The plan above was committed before the first whole run of the new top.
release-4 measured the top that followed from it. The prediction of the
power is that of the plan's model (``scripts/repair_power.py``) with the
1.3 top's own counts against 1.2's: 10,590 load_slew, 2,488 hold and 164
setup repair cells fewer, 2 repeaters and 138 flavour swaps
(runs/repair-plan/power_1_3_counts.txt). The measured power by class is
runs/repair-plan/power_1_3.txt.

=================================== ============= ============= =============
figure                              1.2           1.3 predicted 1.3 measured
=================================== ============= ============= =============
repeaters on the buses              0             299           0
load_slew cells                     10,771        -             194
hold cells                          4,216         -             1,725
power_mw, workload at TT            199.23        197.01        196.48
top's standard cells, power (mW)    13.99         11.78         11.24
=================================== ============= ============= =============

The repeater count missed by more than 10%. The count came from the 1.2
top's routes, where the partition input registers of the spine stood at
the west end of the band and their bits crossed 220 um in one cycle. On the
new placement the timing-driven placer spreads each register stage along
its bus (runs/top-layout-1.rst), so only two point-to-point nets were
longer than the spacing, and the setup repair after the clock tree took
the two repeaters out again. The power change was predicted at -2.21 mW and
measured at -2.75 mW (24% more). The model keeps every removed buffer's
output wire and every other cell's net as it was, but the new layout has
35,000 um (8.5%) less wire (378,833 against 413,994 um), which it does
not count. The switching of the removed buffers' output wires moved to the
synthesized logic that now drives them, as the model assumed: that class
switches 1.84 mW against 0.91 mW in 1.2 (runs/repair-plan/power.txt
against power_1_3.txt).

