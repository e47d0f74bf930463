glitch-1: crosstalk glitches on the quiet nets of release 1.4
=============================================================

Some nets of the unit must hold their level between events: the clocks
between their edges, the resets while released, test_mode and scan_en in
function, and the TAP's inputs. A neighbour's edge couples charge onto
such a net, and a glitch that crosses a receiver's threshold changes the
state of the design. The router's cures against switching neighbours are
off and the sign-off measures no glitch, so ``make glitch`` estimates the
peak on every one of these nets of the partition and of the top, and fails
when one exceeds 25% of VDD. The requirements set no bar on crosstalk. The
25% bar is the one that the signal-integrity ECO of release 1.5 must meet.

Running it
----------

You run ``make glitch``, which estimates the partition alone
(``glitch_part``) and the top with the four partitions' netlists and
parasitics in place (``glitch_flat``). Each level has four sessions of the router's timer, in
func and shift at SS and FF, one thread each and two at a time. Each
session lists every driver of its level with its slews and value, and
every victim net with its class and the level that it holds. Then
``scripts/glitch.py`` reads the sign-off's SPEF and the Liberty of each
corner, writes every victim net to ``build/checks/glitch/LEVEL_nets.tsv``,
prints the worst nets of each class and exits 1 with the failing nets
listed. ``make glitch_cases`` shows the estimate failing on its bad cases
on the build, and ``make glitch_small_cases`` (part of ``make ci``) does
the same on a hand-written net in ``tests/cases``.

The inputs are those of the signed-off release 1.4: the partition in
``build/cau_part/eco_scan_en`` (release 1.2, DEF md5 6418092c) with the
partition sign-off's ``parasitics/SS.spef`` and ``FF.spef``, and the top in
``build/cau_top/eco_rev2`` with the top sign-off's extraction and the
hand-off constraints. The partition alone is timed with
``constraints/cau_part/func.sdc`` and ``shift.sdc``.

Victim nets
-----------

The nets are found in the netlist by the timer, not by their names.

======  ================================================================
class   nets
======  ================================================================
clock   every net whose driver the timer places in a clock network, in
        func or in shift
reset   from rst_core_n, rst_fabric_n and trst_n (rst_n in the partition
        alone), every net driven by a gate whose inputs all carry the
        reset or stand at a constant of func, or by a register whose D
        input carries it. This takes in the synchronizers, the bypass
        multiplexer, core_cross_rst_n and fabric_cross_rst_n and the
        partitions' own rst_n trees, and ends where the reset meets data.
        Every asynchronous clear or preset pin is also traced back
        through buffers and inverters.
test    from test_mode and scan_en, every net that func's case analysis
        holds at a constant
tap     tms and tdi, with the buffers and inverters behind them. tck is a
        clock and trst_n a reset.
======  ================================================================

A net in two classes takes the first of clock, reset, test and tap. A
net crossing a partition pin is one victim, with the segments of both
SPEFs joined at the pin and the driver on whichever side it stands.

Peak estimate
-------------

Each aggressor couples to the victim by charge sharing against the
victim's holding driver, and the aggressors are summed as if they all
switched at once in the same direction:

.. code-block:: text

   V / VDD = sum over aggressors of (Cc / Ctotal) * (tau / tr) * (1 - exp(-tr / tau))
   tau     = (Rhold + Rwire) * Ctotal

=========  ============================================================
term       where it comes from
=========  ============================================================
Cc         the coupling capacitors between the victim and that
           aggressor in the sign-off's SPEF, over all segments
Ctotal     the victim's wire capacitance in the SPEF (ground and
           coupling) plus the Liberty capacitance of its leaf loads
Rhold      the slope of the driving cell's output transition against
           load, at the fastest input slew over the two largest loads,
           divided by ln 9 (the kit's slews run from 10% to 90%). A net
           held high takes the pull-up, a net held low the pull-down,
           and a clock or a net of unknown level the weaker one. The
           weakest input arc is taken. A port is driven by
           BUFx4_ASAP7_75t_R, as the sign-off drives it.
Rwire      the largest resistance in the SPEF from the driver to a
           receiver
tr         the aggressor's full swing, its slew divided by 0.8. The slew
           is the faster of rise and fall at the aggressor's driver,
           from the timer at the corner in func.
=========  ============================================================

An aggressor that func holds at a constant is quiet and left out. The
coupling share in the tables is the coupling over the net's wire
capacitance, without pin loads. Each net is estimated at SS (0.63 V) and
FF (0.77 V), and the worse corner is reported, in percent of that
corner's VDD.

Note that the estimate leans to the pessimistic side in these ways:

* Every aggressor switches at the same moment, in the same direction, with
  no timing windows and no logic correlation between neighbours.
* The whole net's capacitance is charged through the resistance to the
  farthest receiver, where a distributed line would see less.
* The aggressor's slew is the one at its driver, the fastest along its
  wire.

It leaves these out:

* The receiver's noise immunity. The bar is on the peak, whatever its
  width, and a glitch is not followed through the receiving gate.
* Couplings under 0.1 fF, which the extraction grounds, so they count
  with Ctotal only.
* Any difference between the corners' parasitics. The sign-off extracts
  once and copies the file to each corner (the two files are equal).
* Clock nets of shift only (the scan clocks) are estimated against
  aggressors with func's slews.
* A net whose driver has no timing table (a tie cell) gets the bound of
  a driver that does not hold at all, Cc/Ctotal for each aggressor.

In the partition alone every port is driven at its pin by the sign-off's
port driver, so a port's stub inside the partition stands alone. At the
top the same stub is joined to the top's net and its real driver.

Results
-------

``make glitch`` ran at 83aa399 on the 1.4 top (``build/cau_top/eco_rev2``,
DEF md5 71127050) with the top sign-off's extraction (``SS.spef`` and
``FF.spef`` equal, md5 f9d9532e) and the partition's. It took 188 s for
both levels, each with four sessions of one thread, two at a time. Both
levels fail:

.. code-block:: text

   glitch: FAIL: part: 1 nets above 25% of VDD
   glitch: FAIL: flat: 26 nets above 25% of VDD
   glitch: flat: 4 nets driven by cells without timing tables, given the bound of an open driver: net30 net20 net32 net33

=========  =====  =====  =====  =====  ===  =====  ==================
level      nets   clock  reset  test   tap  above  worst
=========  =====  =====  =====  =====  ===  =====  ==================
partition  304    150    5      149    0    1      39.2% (rst_n, FF)
flat       2,387  1,206  83     1,092  6    26     43.0% (net3876, FF)
=========  =====  =====  =====  =====  ===  =====  ==================

Flat, 1,183 of the nets are the top's own and 1,204 are the four
partitions' (596 clock, 16 reset and 592 test). Every net above the bar
is the top's. The worst inside a partition is the scan_en net net337 at
22.3% (u_part3, FF), which is the net that stands at 23.0% in the
partition alone.

Nets above 25% of VDD, flat, worst first. Rhold and the peak are those of
the worse corner, and the coupling share is of the net's wire
capacitance.

================  =====  ==================  ============  ========  ==========================================================  =====  ======
net               class  driver              Rhold (kOhm)  coupling  worst aggressors (Cc, slew)                                 peak   corner
================  =====  ==================  ============  ========  ==========================================================  =====  ======
net3876           reset  BUFx5_ASAP7_75t_R   0.57          56.8%     net3870 1.4 fF 50 ps, u_part2/net1000 1.0 fF 41 ps          43.0%  FF
net8649           test   BUFx2_ASAP7_75t_R   1.13          58.1%     net6181 11.1 fF 27 ps, net5507 0.7 fF 32 ps                 42.5%  FF
tms               tap    BUFx4_ASAP7_75t_R   0.70          55.8%     net1969 10.6 fF 18 ps, net5351 0.2 fF 21 ps                 42.4%  FF
net3875           reset  BUFx5_ASAP7_75t_R   0.57          54.6%     u_part3/net1000 1.0 fF 41 ps, u_part1/net1000 1.0 fF 41 ps  40.8%  FF
net3913           reset  BUFx2_ASAP7_75t_R   1.36          66.0%     _08030_ 4.6 fF 20 ps, _08006_ 1.7 fF 21 ps                  40.5%  FF
net1463           test   INVx2_ASAP7_75t_R   1.35          64.0%     _06953_ 1.6 fF 18 ps, _06979_ 0.8 fF 15 ps                  38.2%  FF
net1464           test   INVx4_ASAP7_75t_R   0.70          74.9%     net6221 10.5 fF 55 ps, net4059 3.7 fF 44 ps                 37.6%  FF
_07837_           reset  AO22x2_ASAP7_75t_R  1.36          76.7%     _07994_ 3.0 fF 40 ps, net5605 1.8 fF 46 ps                  36.3%  FF
net3907           test   INVx4_ASAP7_75t_R   0.70          59.3%     net4545 10.5 fF 38 ps, net2339 0.1 fF 42 ps                 33.8%  FF
net8652           test   BUFx2_ASAP7_75t_R   1.13          57.3%     net4537 3.8 fF 23 ps, net4534 3.7 fF 39 ps                  33.1%  FF
net1248           test   INVx4_ASAP7_75t_R   0.58          74.5%     net4451 3.2 fF 56 ps, net4519 2.8 fF 63 ps                  30.9%  FF
net1919           test   BUFx3_ASAP7_75t_R   0.75          67.0%     _07444_ 2.1 fF 13 ps, _07445_ 0.8 fF 11 ps                  30.9%  FF
net1246           test   INVx4_ASAP7_75t_R   0.58          72.1%     _13691_ 3.9 fF 54 ps, net4457 2.0 fF 56 ps                  29.8%  FF
net1230           test   INVx4_ASAP7_75t_R   0.70          73.1%     net4476 2.3 fF 75 ps, agg_data[467] 1.4 fF 39 ps            28.6%  FF
clknet_0__07524_  clock  BUFx12_ASAP7_75t_L  0.25          41.6%     net4553 3.6 fF 11 ps, net4551 3.5 fF 31 ps                  28.6%  FF
net2002           tap    INVx2_ASAP7_75t_R   3.22          76.1%     _07199_ 2.1 fF 14 ps, _09827_ 1.0 fF 96 ps                  28.3%  SS
net1206           test   INVx2_ASAP7_75t_R   1.12          74.3%     _06792_ 1.8 fF 50 ps, _06834_ 0.8 fF 37 ps                  28.1%  FF
net3780           test   INVx1_ASAP7_75t_R   2.21          70.4%     agg_data[329] 1.2 fF 57 ps, net4494 0.9 fF 62 ps            28.0%  FF
net5570           tap    BUFx3_ASAP7_75t_R   0.92          60.4%     net4150 1.6 fF 62 ps, net2922 1.1 fF 39 ps                  28.0%  FF
net5994           test   INVx4_ASAP7_75t_R   0.70          60.6%     net2362 10.7 fF 51 ps, net4106 0.2 fF 55 ps                 27.9%  FF
net2128           reset  BUFx4_ASAP7_75t_R   0.70          62.0%     net2383 1.7 fF 48 ps, net4726 0.9 fF 41 ps                  27.4%  FF
net1236           test   INVx4_ASAP7_75t_R   0.58          74.0%     agg_data[463] 2.4 fF 58 ps, agg_data[472] 1.6 fF 37 ps      27.4%  FF
_06531_           reset  SDFHx2_ASAP7_75t_L  1.01          72.3%     _07013_ 0.9 fF 29 ps, _07012_ 0.9 fF 36 ps                  26.8%  FF
net4589           reset  INVx4_ASAP7_75t_R   0.58          57.9%     net4067 10.6 fF 56 ps, net6221 0.1 fF 55 ps                 26.3%  FF
net1394           test   BUFx3_ASAP7_75t_R   0.75          66.5%     net2141 5.9 fF 49 ps, net6223 1.6 fF 64 ps                  25.8%  FF
net1269           test   BUFx5_ASAP7_75t_R   0.47          43.0%     _12082_ 4.5 fF 38 ps, _11990_ 2.2 fF 37 ps                  25.2%  FF
================  =====  ==================  ============  ========  ==========================================================  =====  ======

The reset nets above the bar run from rst_core_n through the
synchronizer u_core_reset_sync to the partitions. net3913 is rst_core_n
after its input buffer into the first stage and the bypass multiplexer,
_06531_ the second stage's output, _07837_ the bypass output core_rst_n,
and net3876 and net3875 the two BUFx5 branches that each carry it 34 fF
over the band into two partitions' rst_n, the partitions' own 13.5 fF
stubs included. net2128 and net4589 are further reset branches at the
top. The test nets are branches of the scan_en tree to the scan flops and
clock gates of the gather and the affinity buffer, driven by repeaters
from INVx1 to BUFx5. Five of the nets (net8649, net1464, net3907, net5994
and the reset branch net4589) each run beside one neighbour with 10 to
11 fF of coupling, and tms couples 10.6 fF to net1969. The one clock net, clknet_0__07524_, is the root of a BUFx12
tree with 37 fF of wire.

In the partition alone, rst_n reaches 39.2% at FF (Rhold 0.70 kOhm for
the port driver, 64.5% coupling, in_first_line 0.72 fF at 13 ps and
in_valid 0.81 fF at 27 ps). Flat, the same stub is part of net3876 and
net3875 above.

The worst nets of each class under the bar, flat:

=====  ================================  ==================  ========  =====  ======
class  net                               driver              coupling  peak   corner
=====  ================================  ==================  ========  =====  ======
clock  clknet_0__07503_                  BUFx12_ASAP7_75t_L  39.6%     20.0%  FF
clock  clknet_4_5__f__08229_             BUFx12_ASAP7_75t_L  38.1%     16.2%  FF
clock  u_part2/clknet_2_2__f__03022_     BUFx12_ASAP7_75t_L  56.2%     15.4%  FF
reset  net5826                           BUFx3_ASAP7_75t_R   60.0%     22.5%  FF
reset  net2129                           INVx3_ASAP7_75t_R   75.2%     21.1%  FF
reset  rst_fabric_n                      BUFx4_ASAP7_75t_R   59.2%     20.2%  FF
test   net3898                           INVx2_ASAP7_75t_R   70.2%     24.6%  FF
test   net1525                           BUFx2_ASAP7_75t_R   76.5%     24.4%  FF
test   net1425                           BUFx3_ASAP7_75t_R   62.3%     24.4%  FF
tap    net3920                           INVx1_ASAP7_75t_R   43.6%     9.3%   SS
tap    tdi                               BUFx4_ASAP7_75t_R   10.3%     6.2%   FF
=====  ================================  ==================  ========  =====  ======

The four tie nets are the TIEHIx1 outputs on the preset pins of the TAP's
asynchronous flops. They are given the bound of an open driver, the sum
of Cc/Ctotal, which is 1.5% on net30 and 0 on the other three.

Every net above the bar but net2002 peaks at FF.

Bad cases
---------

``make glitch_cases`` runs the partition's sessions at SS and then the
estimate on changed copies. Each must fail with its own message, and each
did at 795e0ec (55 s with the small cases below):

==============  ====================================================================
case            change
==============  ====================================================================
coupling        net337 (23.0%) with its 5.4 fF of ground moved into coupling to
                net53, whose driver switches in 5 ps, and its total kept
                (``scripts/glitch_case.py``). It rose to 44.8% at SS.
missing_spef    no SPEF at the given path
unparsed_spef   a stray line in a capacitor list of the SPEF
unparsed_log    a DRIVER line of a session with a word too many
missing_slew    the slews of an aggressor's driver (input53/Y) taken out
missing_driver  the DRIVER line of that aggressor taken out
unfinished      a session's log without its closing line
crash           a session's exit status of 139
==============  ====================================================================

``make glitch_small_cases`` needs no build. Its net clk_leaf
(``tests/cases/glitch_small.spef``, written by hand, with the session
lines ``glitch_small_func.log`` and ``glitch_small_shift.log``) is held by
a BUFx4_ASAP7_75t_R against two neighbours and passes at 19.1% of VDD.
With its 2 fF of ground coupled to data_a, whose driver switches in
10 ps, it fails at 44.3%, which a hand calculation by the formula above
gives too. The missing SPEF, the unparsed SPEF line, the missing slew and
the unfinished session fail there as well.

What stays open
---------------

* Both levels fail the bar, so the check is not in ``make final-checks``.
  The ECO of release 1.5 is to bring the 27 nets under it.
* The peak is checked against a flat 25% and not against the receivers'
  noise immunity, and no glitch is simulated.
* The scan clocks are victims in shift only, and their aggressors'
  slews are those of func.
