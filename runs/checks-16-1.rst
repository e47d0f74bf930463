checks-16-1: sign-off and checks of the 1.6 layouts on the working build
=========================================================================

Release 1.6's two new stages were run in the working build and judged by
the sign-off and by every project check of ``make final-checks-16``, before
a clean-clone release run. This records what they gave, against release
1.5 (runs/release-7.rst).

What was run
------------

The layouts are those of the scripts of 7269f8f (the top stage) and
f916ecd (the partition's rst_n ECO), each run from its stage's make target
in the working build, with eight threads for the top's flow and four for
the partition's ECO:

========================================  =====================================  ========
stage                                     result                                 time
========================================  =====================================  ========
``make eco-rst-part``                     build/cau_part/eco_rst_n, DEF md5      35 s
                                          34190286
``make final-top-16``                     the top to GDS from the synthesis      about
                                          of revision 2                          4 min
``make eco-top-16``                       290 hold cells on 289 inputs, the      3 min
                                          sign-off's timing run included         30 s
``make handoff`` into build/handoff-1.6   both levels, three corners, four       16 min
                                          modes
``signoff run`` of each level             see below                              33 and
                                                                                 41 min
``make final-checks-16``                  see below                              112 min
========================================  =====================================  ========

Sign-off
--------

Each level was run once with ``--record``, which wrote its figures to
runs/signoff.csv, and then with ``--release``. The top's first whole run
failed its levels check only, because its configuration still named the
partition's first run (build/signoff-runs/part-rst), which had failed
(runs/part-rst-1.rst); it now names build/signoff-runs/part, where
``make signoff`` writes the partition's run.

.. code-block:: text

   signoff run signoff/cau_part_rst.toml -j 4 --release --out build/signoff-runs/part-release
   PASS  frozen       7 of 7 items passed, 78 s
   PASS  slack        72 of 72 items passed, 1119 s
   PASS  drc          3 of 3 items passed, 1821 s
   SIGNOFF PASS cau_part_rst: 31 passed; not applicable: antenna, levels, faults

   signoff run signoff/cau_top_16.toml -j 8 --release --out build/signoff-runs/top-release
   PASS  frozen       4 of 4 items passed, 130 s
   PASS  slack        96 of 96 items passed, 461 s
   PASS  drc          3 of 3 items passed, 2473 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cau_top_16: 32 passed; not applicable: antenna, faults

==================================  ===================  ===================
figure                              partition            top
==================================  ===================  ===================
setup at SS                         +29.6 ps             +123.2 ps
hold, worst mode and corner         +5.3 ps              +9.0 ps
power, workload at TT               40.0 mW              196.83 mW (all)
placed cells, cell area             19,650, 2,913.3 um2  23,581, 3,837.8 um2
wire length                         144,640 um           388,670 um
frozen                              ports, pins, pin     ports, pins, pin
                                    order, outline,      order and outline
                                    placement (input201  against the 1.2
                                    excepted), clock     pin DEF
                                    tree against 1.2
==================================  ===================  ===================

The routing check notes that nets with a non-default rule are held to the
LEF's spacing and not to their rule's, so the rule check below and the
extraction are what judge the rules.

Project checks
--------------

.. code-block:: text

   scan_shift_final: PASS (8 chains of 1996, 1997, 2000 flops shift with the staggered clocks)
   capture_sim_final: PASS (63908 captured bits of 4 pattern(s) equal the reference)
   mbist_final: PASS (IDCODE read, 3 BIST runs with the expected fail bits)
   mbist_final_idcode_case: IDCODE 1ca00001 after reset, not 0ca00001 (fails as it must)
   reset_check_final: PASS
   check_floorplan_final: PASS
   flat_timing: PASS: 8 runs, setup and hold slack within their bars, agg output hold at FF within
     its bar under both references, no port-to-port path, scan_en timed into every group and within
     its window at every partition pin in capture, skew, insertion and shift-edge separation within limits
   crosstalk: FAIL: 16 run sides under the bar of 0 ps on paths with a top-level net
   crosstalk_split: PASS (22 groups split into clock and data)
   crosstalk_windowed: FAIL: the terms are blind to coupling in 24 runs
   crosstalk_windowed_cases: FAIL: 2 case(s) did not end as they must (coupled, quiet)
   glitch: part PASS; flat FAIL: 4 nets above 25% of VDD
   glitch_cases: every case failed as it must, no_coupling and sparse_coupling among them
   rule_check: FAIL: 19 faults (2 def, 17 spef)
   rule_check_cases: give_up, no_rule and coupling failed as they must
   ir_cases: PASS: 18 drops within the limits of each level (func 1.716% VDD, worst shift 0.421%)
   clock_report_final: PASS at ss and ff, partition, top func and top shift
   cell_shares_final: PASS (top hold buffers 3.21%, SLVT 0.96%; partition 4.03%, 8.69%, 52.9%)
   cell_census_final: PASS (top 86,233 instances in 9 classes, none left over)
   spare_cells_final: PASS (0 used spares, 0 faults); spare_cells_cases: all five failed as they must
   check_placed_final: PASS; check_placed_cases: unlisted and dropped flops failed as they must
   check_handoff_sdc: PASS: 12 mode and corner pairs read cleanly, worst slacks within 1.0 ps
   check_timing_model: PASS for all 18 models (func, shift and capture, three corners, both levels)
   check_handoff_sdc_cases, check_timing_model_cases: failed as they must

Every check but four passed, and every bad case failed as it must. The
four that fail stand in signoff/pending:

* crosstalk: setup under the estimate is met on every path with a
  top-level net. The worst end is scan_lockup_5/D at 0.00 ps, a lockup
  latch whose D input borrows, and the next +35.6 ps
  (u_pass_ctrl.underrun_count[19], top, func SS). Hold fails in all 16
  runs, worst -33.0 ps flat at FF (595 barred ends) and -28.0 ps at the
  top.
* glitch: the partition passes (worst 20.7%), and four of the top's
  scan_en nets fail: net1851 34.9%, net3777 31.3%, net6045 26.3% and
  net1391 25.8%, each behind an INVx4 or INVx2 with 67 to 71% of its wire
  as coupling. net1851 is under SIG_S2, which the router wrote wholly as
  taper; the other three are under 60 um and carry no rule.
* rule_check: 19 faults, listed below.
* crosstalk_windowed and its cases: the router's terms are again blind
  to the extraction's couplings in all 24 runs, so the two cases that
  need them (coupled, quiet) fail, and the tool row stands.

Rule check
----------

No log of the layout or of its hold ECO reports a rule given up. The
detailed route reports 252.9 um of six nets' wire written as taper near
pins and 550 um of ruled wire as taper in all.

============  ========  =====  ==========  ==============  =====  ======
class         rule      nets   taper um    coupling share  worst  limit
                                           mean
============  ========  =====  ==========  ==============  =====  ======
clock_tree    CLK_S3    205    23.1        0.216           0.586  0.45
clock_leaf    CLK_S2    481    221.4       0.250           0.555  0.45
reset_parts   QUIET_S3  3      0.7         0.285           0.397  0.45
reset_tree    QUIET_S3  22     5.5         0.234           0.585  0.45
scan_en_parts QUIET_S3  16     6.8         0.253           0.457  0.45
scan_out      SIG_S2    24     1.5         0.232           0.461  0.60
scan_en_tree  SIG_S2    37     290.5       0.280           0.676  0.60
test_mode     SIG_S2    8      1.0         0.122           0.398  0.60
tap_inputs    SIG_S2    1      0.1         0.241           0.241  0.60
============  ========  =====  ==========  ==============  =====  ======

The faults are 13 clock nets, two reset-tree nets, one scan_en branch and
one scan_en tree net above their class's share, and two scan_en tree
nets (net1851 and net1241) written wholly as taper, 97.1 and 158.2 um. The
classes under a driver floor alone are reported, not judged: the spine's
costs hold 0.622 in mean, the partitions' costs into the gather 0.637 and
the other long nets 0.559.

Clock trees
-----------

Coupling share of the top's clock nets by level, func, from the
estimate's split (crosstalk-3 for 1.4, this run for 1.6):

==========  ======  ===================  ===================
clock       level   1.4                  1.6
==========  ======  ===================  ===================
clk_core    trunk   17.4% (4 nets)       6.7% (4 nets)
clk_core    branch  24.3% (185)          21.8% (157)
clk_core    leaf    25.1% (295)          26.1% (378)
clk_fabric  trunk   13.1% (4)            7.5% (4)
clk_fabric  branch  20.4% (34)           20.5% (41)
clk_fabric  leaf    26.8% (43)           25.0% (56)
==========  ======  ===================  ===================

Worst slack by reading, in ps (nominal, clock nets alone at 2x/0x, data
nets alone, both):

========  =====  =======  =======  =======  ========  =======  =======  =======  ========
case      level  setup    setup    setup    setup     hold     hold     hold     hold
                 x1       clock    data     estimate  x1       clock    data     estimate
========  =====  =======  =======  =======  ========  =======  =======  =======  ========
func SS   top    +114.8   +92.9    +43.2    +0.0      +26.7    -9.6     +12.8    -11.9
func SS   flat   +26.8    +0.6     +12.2    -11.4     +23.4    -9.6     +12.8    -18.5
func FF   top    +258.8   +239.3   +219.4   +190.6    +8.9     -15.7    -5.9     -28.0
func FF   flat   +259.9   +229.8   +219.4   +190.6    +5.3     -20.2    -5.9     -33.0
shift FF  top    +464.1   +463.2   +454.6   +453.7    +6.8     -15.7    -5.9     -28.0
shift FF  flat   +464.7   +453.4   +455.2   +443.9    +5.3     -15.7    -5.9     -28.0
========  =====  =======  =======  =======  ========  =======  =======  =======  ========

The flat setup figures of -11.4 and +0.6 ps are the partition's own lane
paths, which have no bar. Against crosstalk-3, the clock nets alone now
cost hold -15.7 to -20.2 ps at FF, where they cost -22.7 to -24.1 ps on
the 1.4 top. The worst group is the partitions' out_cost into the
gather: -33.0 ps from +21.0 ps, 31.5 ps of it clock and 22.4 ps data.

The split's first run failed its own consistency check in shift at FF
(302 failing ends counted, 301 listed), because one end that failed by
under 0.005 ps was printed as -0.00. 30d8e3b lets the printed sign decide,
and the split then passed.

Final DEF md5: partition 34190286, top after its hold ECO 28428f13. A
later make in the working build ran the top again from its clock tree
stage with the scripts of 838efe8, whose rule selection drops a filter
that no row uses, and the sign-off's export of the new DEF has the same
md5 (28428f13) as that of the runs above, and the hand-off views that it
wrote again are byte-equal to those committed in views/1.6.

The clock report (``make clock_report_final``) reads 88.3 ps of core skew
at SS at the top (69.6 ps in 1.5), under its 100 ps limit, where the flat
timing that judges the skew target reads 54.5 ps (47.7 ps in 1.5).

What was not checked
--------------------

* A clean-clone run of ``make signoff SIGNOFF_ARGS=--release``: the
  layouts here are the working build's.
* Any 1.6 bad case that edits REFUSED's cells on the routed top. The
  small cases of ``make own-checks`` show the scan shift, capture and
  reset checks failing.
* The rule of each ruled net along its length, beyond its extracted
  coupling share and its taper.
