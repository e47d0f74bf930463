release-7: release 1.5 from a clean clone
==========================================

A clean clone of dc4e979 with an empty build folder, and the locked
limits and bench beside it, ran ``make signoff SIGNOFF_ARGS=--release``
from 21:11 UTC on 2026-12-24: synthesis of both levels, the 1.0 partition
to GDS with its views, the scan_en buffer ECO of release 1.2 on it, the
partition's hand-off and its whole sign-off with the release bars, the 1.3
top to GDS on that partition with its hold ECO and power recovery stages,
the patched RTL's synthesis and the revision 2 ECO (1.4), the
signal-integrity ECO (1.5, ``make eco-si-top``), the 1.5 top's hand-off and
its whole sign-off with the release bars, and then make final-checks.
Every setting was the Makefile's default (FLOW_CORES=8, SIGNOFF_CORES=8,
ECO_SI_THREADS=6, 4 threads for the views). The commit holds the layout
of 95dd85a; the commits between add records, documents and the
configuration's rows of runs/signoff.csv only.

It ended with exit status 2 after 12,850 s (3 h 34 min), with SIGNOFF
PASS at both levels under the release bars. make final-checks ran every
project check (``make -k``) and failed on four targets, all of which
stand in signoff/pending under three keys, and on nothing else:

========================== ==================== =============================================
target                     pending key          what it printed
========================== ==================== =============================================
crosstalk                  crosstalk            20 run sides under the bar of 0 ps on paths
                                                with a top-level net
crosstalk_windowed         crosstalk-windowed   the terms are blind to coupling in 24 runs
                           (tool row)           (24 problems, 26 run sides under 0 ps)
crosstalk_windowed_cases   crosstalk-windowed   the coupled and quiet cases did not fail, for
                           (tool row)           the same reason; its nine summary cases did
glitch (glitch_flat)       glitch               6 nets above 25% of VDD, worst net3876 at
                                                44.59%; the partition alone passes
========================== ==================== =============================================

Every other make target of the run ended with status 0.

Every layout came out byte for byte equal to the working build's and to
release-6's, and the top's hand-off views equal the committed ones in
views/:

=================================== ==================================
layout (6_final.def)                md5
=================================== ==================================
cau_part of 1.0                     5c8be8a7c312f90c9e717142247b6c4d
cau_part of 1.2, after its ECO      6418092c90e17ec73dadf964b99e5e77
cau_top of 1.3, routed              fac885a974b9638285e6996478a48970
cau_top of 1.3, after its hold ECO  a4d277e08285f539d0702ef150344018
cau_top of 1.3, after its power     379f8ab68672464bca8574046c138f73
recovery
cau_top of 1.4, revision 2 ECO      711270504669c92b2e1dd42e20fb2d3b
cau_top of 1.5, signal-integrity    326059571e8c6d0ff617f5d2d97522fa
ECO (signed off)
=================================== ==================================

.. code-block:: text

   SIGNOFF PASS cau_part_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS cau_top_si: 32 passed; not applicable: antenna, faults

The top's sign-off compared the lock, ran [frozen] against the 1.4 top's
DEF (ports, pins, pin order, outline, placement with the 19 moved sized
cells excepted, and the clock tree), proved the routed netlist equal to
the patched RTL's synthesis and to the patched RTL, ran the patched bench
on the final netlist (450.0 Mpixel/s, 14 cycles of latency), and met its
goals: cells_added 0, cells_resized 30 (at most 40), cells_moved 19 (at
most 40), nets_rerouted 153 (at most 250; the stage routes 169 nets,
and the sign-off's count was not traced against that list), placed_cells 22,693 (at most 27,000),
cell_area_um2 3,714.4 (at most 4,300) and power_mw 196.49 (at most
199.0). Its record check compared 19 figures with runs/signoff.csv.
Top setup at SS is +54.2 ps (func and mbist), hold at FF +8.6 ps (shift
and capture; +8.8 ps in func and mbist), and the static drop 1.72%. The
partition keeps +29.6 ps and +5.3 ps.

Project checks
--------------

make final-checks printed these verdicts (bad cases in the second block):

.. code-block:: text

   scan_shift_final: PASS (8 chains of 1996, 1997, 2000 flops shift with the staggered clocks)
   capture_sim_final: PASS (63908 captured bits of 4 pattern(s) equal the reference)
   mbist_final: PASS (IDCODE read, 3 BIST runs with the expected fail bits)
   reset_check_final: PASS
   cell_shares_top: PASS (hold buffers 3.34%, SLVT 0.19%, utilization 14.9%)
   cell_shares_part: PASS (hold buffers 4.03%, SLVT 8.69%, utilization 52.9%)
   cell_census_top: PASS (85126 instances in 9 classes, none left over)
   cell_census_part: PASS (40029 instances in 8 classes, none left over)
   dead_gates: rev2 leaves no gate dead that the 1.3 top drove
   mask_diff: only layers M1 to M4 and V1 to V3 differ (1.3 against 1.4)
   check_floorplan_final: PASS
   flat_timing: PASS (8 runs, every bar met)
   crosstalk: FAIL (20 run sides under the bar of 0 ps on paths with a top-level net)
   crosstalk_split: PASS (18 groups split into clock and data)
   crosstalk_windowed: FAIL (24 problem(s) and 26 run sides under 0 ps in 24 runs; the terms are blind to coupling in 24 runs)
   glitch_part: PASS (every net under 25% of VDD)
   glitch_flat: FAIL (6 nets above 25% of VDD)
   ir_cases: PASS (18 drops within the limits of each level)
   clock_report: PASS at ss and ff (partition func, top func and shift)
   spare_cells: all 220 spare and tie cells are in place, fixed, dont_touch and tied
   check_placed: all checks pass
   check_handoff_sdc: PASS (12 mode and corner pairs read cleanly, worst slacks within 1.0 ps)
   check_timing_model: PASS (18 models: func, shift and capture at three corners, both levels)

   scan_shift_final_cases, capture_sim_final_cases, reset_check_final_cases,
   mbist_final_idcode_case, eco_rev2_cases (3), dead-gates-cases,
   mask-diff-cases (2), glitch_cases (8), spare_cells_cases (6),
   check_placed_cases (3), check_handoff_sdc_cases, check_timing_model_cases:
   each failed as it must
   crosstalk_windowed_cases: 9 summary cases failed as they must; coupled and
   quiet did not (FAIL)

``make mask-diff-si`` compared the 1.4 and 1.5 GDS layer by layer for the
record (build/checks/mask_diff/si.rst): the base layers under the sized
cells, M1 to M7 and V1 to V6 change, and V7, M8, V8 and M9 do not.

Every report that the project's checks wrote (flat timing, both
estimates, census, shares, drop cases, scan shift, floorplan) equals the
working build's of the same layouts, on which runs/checks-si-1.rst and
the ECO's attempts were read.

Before and after
----------------

The coupling estimate (couplings twice on the late side and not at all on
the early side), worst slack in ps and failing ends under it (setup /
hold), 1.4 from crosstalk-2 and 1.5 from this run:

=======  ======  =====  ==========  ==========  ==========  ==========  ===========  ===========
mode     corner  level  setup 1.4   setup 1.5   hold 1.4    hold 1.5    failing 1.4  failing 1.5
=======  ======  =====  ==========  ==========  ==========  ==========  ===========  ===========
func     SS      top    -53.2       -9.9        -29.9       -24.8       12 / 26      6 / 54
func     SS      flat   -114.7      -26.1       -29.9       -29.5       111 / 282    100 / 365
func     FF      top    +199.3      +197.7      -27.8       -25.6       0 / 604      0 / 724
func     FF      flat   +187.8      +188.0      -34.3       -35.7       0 / 778      0 / 914
mbist    SS      top    -53.2       -9.9        -29.9       -24.8       12 / 26      6 / 54
mbist    SS      flat   -114.7      -26.1       -29.9       -29.5       111 / 282    100 / 365
mbist    FF      top    +199.3      +197.7      -27.8       -25.6       0 / 604      0 / 724
mbist    FF      flat   +187.8      +188.0      -34.3       -35.7       0 / 778      0 / 914
shift    SS      top    +187.6      +191.3      -29.9       -24.8       0 / 74       0 / 89
shift    SS      flat   +168.0      +175.2      -29.9       -24.8       0 / 86       0 / 101
shift    FF      top    +430.9      +431.6      -27.9       -30.7       0 / 719      0 / 924
shift    FF      flat   +419.2      +421.6      -27.9       -30.7       0 / 839      0 / 1044
capture  SS      top    +187.6      +191.3      -29.9       -24.8       0 / 74       0 / 89
capture  SS      flat   +168.0      +175.2      -29.9       -24.8       0 / 86       0 / 101
capture  FF      top    +430.9      +431.6      -27.9       -30.7       0 / 722      0 / 927
capture  FF      flat   +419.2      +421.6      -27.9       -30.7       0 / 842      0 / 1047
=======  ======  =====  ==========  ==========  ==========  ==========  ===========  ===========

Barred paths (those with a top-level net) against the bar of 0 ps, worst
in ps with failing ends. The 1.4 counts are the sums of crosstalk-2's
barred groups for each run:

=====================  ================  ================
figure                 1.4 (release-5)   1.5 (release-7)
=====================  ================  ================
setup, top, func SS    -53.2 (12)        -9.9 (6)
setup, flat, func SS   -114.7 (19)       -26.1 (8)
hold, top, func FF     -27.8 (604)       -25.6 (724)
hold, flat, func FF    -34.3 (658)       -35.7 (794)
hold, flat, shift FF   -27.9 (719)       -30.7 (924)
=====================  ================  ================

=================================== ===================== =====================
figure                              1.4 (release-5)       1.5 (release-7)
=================================== ===================== =====================
cells added / resized / moved       (start)               0 / 30 / 19
repeaters                           0                     0
nets with a non-default rule        none                  47 with SI_2S (twice
                                                          the spacing, M4 to M7)
nets routed again                                         169 by the stage, 153
                                                          changed (sign-off goal)
clock nets routed again                                   0 (599 equal to 1.4)
windowed estimate                   not made (tool row)   not made (tool row)
glitch, nets above 25% of VDD       26, worst 43.0%       6, worst 44.6%
setup at SS / hold at FF, top       +54.3 / +8.5 ps       +54.2 / +8.6 ps
setup / hold, partition             +29.6 / +5.3 ps       +29.6 / +5.3 ps
setup / hold, flat, four modes      +26.9 / +5.3 ps       +26.9 / +5.3 ps
agg_data output hold, both refs     +38.2 / +19.3 ps      +42.1 / +36.6 ps
scan_en at u_part* pins             1.03 to 11.26 ns      1.01 to 11.20 ns
power, workload at TT               196.49 mW             196.49 mW
cell area, top                      3,712.7 um2           3,714.4 um2
hold share / SLVT share, top        3.34% / 0.19%         3.34% / 0.19%
static drop, sign-off               1.72%                 1.72%
=================================== ===================== =====================

Estimate, glitch and the flat figures were read on the sign-off's
extraction of each layout. The 1.4 column is release-5's where that run
measured it and crosstalk-2's and glitch-1's for the estimates.

* The setup failures under the estimate fell to eight barred ends, but
  one of them is new: u_part3's lockup latch to scan_out[7] met the
  estimate in 1.4 and fails by -26.1 ps in 1.5, because net6045 and
  net5476, which the stage routes again without the rule, came back with
  about 4 fF more coupling each (runs/si-eco-1.rst).
* Hold under the estimate got worse in its failing ends (func FF flat:
  658 to 794 barred; shift FF flat: 719 to 924), in groups that the plan
  did not touch, since the nets routed again now run beside some clock
  nets, whose coupling rose from 528 to 566 fF (runs/si-eco-1.rst).
  Attempt 3h, made after this run had started, cures part of both and is
  not in this release.
* agg_data output hold: the path is the same (agg_data[182] from
  u_gather.g_slice[1].agg_data_slice[54]) and the budget too, but both
  reference registers moved. The hand-off constraints now count from
  u_normalizer.step_zero[0] (+42.1 ps, was +38.2), and the register
  nearest the whole unit's mean clock arrival is now
  u_core_reset_sync.u_sync.sync_stage1 (+36.6 ps). The same flat run on
  the 1.4 layout picked u_part0/g_lane[0].u_lane.g_partial[1].base[13]
  and read +19.3 ps, release-5's figure. The mean clock arrival moved a
  little with the ECO, and the nearest register with it; this was not
  traced further.
* scan_en's early end at u_part3 (FF) came 16 ps earlier (1,013 ps, was
  1,029 ps) and keeps 13 ps of the 1.0 ns window. The ECO sized two
  drivers on the scan_en tree for glitch (load_slew8688 and
  rebuffer3910), which is the likely cause; it was not traced.

CI (``.ci/run`` with an empty HOME) passed in a fresh clone of 4a3830f,
the commit that adds this record, in 1,230 s (runs/runs.csv, ci-7).
