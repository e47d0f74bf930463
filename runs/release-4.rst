release-4: release 1.3 from a clean clone
==========================================

A clean clone of 565949e with an empty build folder, and the locked
limits and bench beside it, ran ``make signoff SIGNOFF_ARGS=--release``:
synthesis of both levels from the folded RTL, the 1.0 partition to GDS
and its views, the scan_en buffer ECO of release 1.2 on it with its views
and GDS, the partition's hand-off and its whole sign-off with the release
bars, the new top to GDS on that partition (with its planned repeaters,
spare cells, delay cells for hold and hold trim), its hold ECO and power
recovery stages, the top's hand-off and its whole sign-off with the
release bars, and then make final-checks. Every setting was the
Makefile's default (FLOW_CORES=8, SIGNOFF_CORES=8, 4 threads for the
views).

It ended with exit status 0 after 6,256 s (1 h 44 min,
/usr/bin/time), with SIGNOFF PASS at both levels and every project check
passing.

Every layout came out byte for byte equal to the working build's, and the
hand-off views equal the committed ones in views/:

=================================== ==================================
layout (6_final.def)                md5
=================================== ==================================
cau_part of 1.0                     5c8be8a7c312f90c9e717142247b6c4d
cau_part of 1.2, after its ECO      6418092c90e17ec73dadf964b99e5e77
cau_top of 1.3, routed              fac885a974b9638285e6996478a48970
cau_top of 1.3, after its hold ECO  a4d277e08285f539d0702ef150344018
cau_top of 1.3, after its power     379f8ab68672464bca8574046c138f73
recovery (signed off)
=================================== ==================================

.. code-block:: text

   SIGNOFF PASS cau_part_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS cau_top: 32 passed; not applicable: antenna, faults

The top's sign-off compared the lock, ran its [frozen] check against the
release 1.2 top's outline and pins (signoff/cau_top_1_2_pins.def) and
met its three goals: placed_cells 22,693 (at most 27,000), cell_area_um2
3,712.7 (at most 4,300) and power_mw 196.48 (at most 199.0).

make final-checks then passed every check and showed each bad case
failing as it must:

.. code-block:: text

   scan_shift_final: PASS (8 chains of 1996, 1997, 2000 flops shift with the staggered clocks)
   capture_sim_final: PASS (63904 captured bits of 4 pattern(s) equal the reference)
   mbist_final: PASS (IDCODE read, 3 BIST runs with the expected fail bits)
   reset_check_final: PASS
   cell_shares_part: PASS (hold buffers 4.03%, SLVT 8.69%, utilization 52.9%)
   cell_shares_top: PASS (hold buffers 3.34% against the bar of 4%, SLVT 0.19%)
   cell_census_part, cell_census_top: PASS (40029 and 85111 instances, none left over;
                    top: 4180 repair cells of at most 7000, 1725 hold cells of at most 2000)
   check_floorplan_final: PASS
   flat_timing: PASS (8 runs, setup and hold slack within their bars, agg output hold at FF
                within its bar under both references, no port-to-port path, scan_en timed
                into every group and within its window at every partition pin in capture,
                skew, insertion and shift-edge separation within limits)
   ir_cases: PASS (18 drops within the limits of each level; func sum 1.716% on VDD,
             shift_top 0.457% on VSS)
   clock_report: PASS at ss and ff, partition func, top func and shift
   spare_cells_final: all 235 spare and tie cells are in place, fixed, dont_touch and tied
   spare_cells_cases: the buffered, placed, removed and clocked spares failed as they must
   handoff_sdc: PASS (12 mode and corner pairs read cleanly, worst slacks within 1.0 ps)
   timing_model_*: PASS, 18 of 18 (top 4680, 4692 and 4714 arcs, partition 1376,
                   1376 and 1380 arcs for func, shift and capture, at each corner)
   check_handoff_sdc_cases: the cut period and the missing pin failed as they must
   check_timing_model_cases: both moved arcs failed as they must

CI (``.ci/run``, which calls ``make ci``) passed in a fresh clone of
565949e with an empty HOME in 793 s. The commits after 565949e change
records and documents only.

Before and after
----------------

"Before" is release 1.2 (release-3 at 32354df, census-1, repair-plan);
"after" is this run. Powers by class are from ``scripts/repair_power.py``
on each release's power run (runs/repair-plan/power.txt and
power_1_3.txt), at TT with the sign-off's workload.

=========================================== ================= =================
figure                                      1.2               1.3
=========================================== ================= =================
top standard cells                          35,843            22,693
top cell area                               5,108.4 um2       3,712.7 um2
synthesized logic, cells                    15,922            15,837
clock cells                                 620               602
scan cells                                  485               114
hold cells, share of cell area              4,216, 6.96%      1,725, 3.34%
repair cells                                14,600            4,180
spare cells                                 0                 235 (24.9 um2)
placed instances, whole unit                120,778           107,628
top power (all levels), TT                  199.23 mW         196.48 mW
top's own cells: clock / sequential /       2.39 / - / - mW   2.36 / 5.83 /
combinational (sign-off groups)                               3.05 mW
top's own cells by class: logic / clock /   6.25 / 2.39 /     7.18 / 2.36 /
hold / repair (load_slew, rebuffer, port    0.64 / 4.65 mW    0.12 / 1.58 mW
buffers)
leakage of the top's own cells, TT          0.059 mW          0.021 mW
top setup, SS / hold, FF                    +92.6 / +7.5 ps   +54.3 / +8.6 ps
partition setup, SS / hold, FF              +29.6 / +5.3 ps   +29.6 / +5.3 ps
flat worst setup (func, SS) / hold (FF)     +26.9 / +4.8 ps   +26.9 / +5.3 ps
agg_data output hold at FF, flat: top's     +22.6 / -0.0 ps   +38.8 / +19.3 ps
registers / whole unit
core skew, flat, SS / FF                    57.8 / 41.9 ps    48.6 / 31.1 ps
partition insertion, SS                     152 to 206 ps     153 to 207 ps
scan_en at the partitions' pins             1.06 to 11.50 ns  1.03 to 11.26 ns
SLVT share of the top's cells               5.01%             0.19%
static drop, sign-off (1.0x)                1.73%             1.72%
static drop, functional case, VDD sum       1.723%            1.716%
static drop, worst shift case               0.421%            0.457% (shift_top,
                                            (shift_part0,     VSS)
                                            VDD)
=========================================== ================= =================

The predicted figures of the plan stand beside these in
runs/repair-plan.rst (Measured on the release 1.3 top), with the reasons
of the two that missed by more than 10%.
