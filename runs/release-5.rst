release-5: release 1.4 from a clean clone
==========================================

A clean clone of 872423b with an empty build folder, and the locked
limits and bench beside it, ran ``make signoff SIGNOFF_ARGS=--release``:
synthesis of both levels, the 1.0 partition to GDS with its views, the
scan_en buffer ECO of release 1.2 on it, the partition's hand-off and its
whole sign-off with the release bars, the 1.3 top to GDS on that
partition with its hold ECO and power recovery stages, the patched RTL's
synthesis and the revision 2 ECO on the routed 1.3 top, the 1.4 top's
hand-off and its whole sign-off with the release bars, and then make
final-checks. Every setting was the Makefile's default (FLOW_CORES=8,
SIGNOFF_CORES=8, 4 threads for the views).

It ended with exit status 0 after 5,651 s (1 h 34 min), with SIGNOFF PASS
at both levels and every project check passing.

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
recovery
cau_top of 1.4, after the revision  711270504669c92b2e1dd42e20fb2d3b
2 ECO (signed off)
=================================== ==================================

.. code-block:: text

   SIGNOFF PASS cau_part_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS cau_top_eco: 32 passed; not applicable: antenna, faults

The top's sign-off compared the lock, ran [frozen] against the 1.3 top's
DEF (base layers, ports, pins, pin order, outline, clock tree with
REFUSED's flop excepted, and M5 to M9 with V4 to V8), proved the routed
netlist equal to the patched RTL's synthesis and to the patched RTL, ran
the patched bench on the final netlist, and met its goals: cells_added,
cells_removed, cells_moved and cells_resized 0, nets_rerouted 42 (at most
43), placed_cells 22,693 (at most 27,000), cell_area_um2 3,712.7 (at most
4,300) and power_mw 196.49 (at most 199.0). Its record check compared 19
figures with runs/signoff.csv.

make final-checks then passed every check and showed each bad case
failing as it must:

.. code-block:: text

   scan_shift_final: PASS (8 chains of 1996, 1997, 2000 flops shift with the staggered clocks)
   capture_sim_final: PASS (63908 captured bits of 4 pattern(s) equal the reference)
   mbist_final: PASS (IDCODE read, 3 BIST runs with the expected fail bits)
   reset_check_final: PASS
   cell_shares_top: PASS (hold buffers 3.34%, SLVT 0.19%)
   cell_census_top: PASS (85111 instances in 9 classes, none left over)
   check_floorplan_final: PASS
   flat_timing: PASS (8 runs, every bar met)
   crosstalk: PASS (32 runs complete, 2618 failing paths listed under the estimate)
   ir_cases: PASS (18 drops within the limits of each level)
   clock_report: PASS at ss and ff
   spare_cells: all 220 spare and tie cells are in place, fixed, dont_touch and tied
   check_handoff_sdc: PASS (12 mode and corner pairs)
   check_timing_model: PASS (18 models, func, shift and capture at three corners, both levels)
   eco_rev2_cases: start_gate, chain and high_wiring failed as they must
   mask-diff-cases: gate_box and m5_box failed as they must

Before and after
----------------

=================================== ===================== =====================
figure                              1.3 (release-4)       1.4 (release-5)
=================================== ===================== =====================
cells added, removed, moved,        (start)               0, 0, 0, 0
resized against 1.3
nets wired again                                          42 (at most 43)
masks changed                                             M1, V1, M2, V2, M3,
                                                          V3, M4 (2,045 shapes)
spares used / left                  0 / 235               15 / 220
setup at SS / hold at FF, top       +54.3 / +8.6 ps       +54.3 / +8.5 ps
setup / hold, partition             +29.6 / +5.3 ps       +29.6 / +5.3 ps
setup / hold, flat, four modes      +26.9 / +5.3 ps       +26.9 / +5.3 ps
agg_data output hold, both refs     +38.8 / +19.3 ps      +38.2 / +19.3 ps
scan_en at u_part* pins             1.03 to 11.26 ns      1.03 to 11.26 ns
functional drop, top + partition    1.716% (VDD)          1.716% (VDD)
worst shift drop                    0.457% (shift_top)    0.456% (shift_top)
power, workload at TT               196.48 mW             196.49 mW
hold share / SLVT share, top        3.34% / 0.19%         3.34% / 0.19%
captured bits compared              63,904                63,908
crosstalk estimate, flat            -114.7 / -34.3 ps     -114.7 / -34.3 ps
=================================== ===================== =====================

CI (``.ci/run`` with an empty HOME) passed in a fresh clone of 872423b in
1,052 s with 3 cores. Later commits change records and documents only,
and tools/README.rst.
