release-8: release 1.6 from a clean clone
=========================================

A clean clone of cac3016 with an empty build folder, and the locked
limits and bench beside it, ran ``make signoff SIGNOFF_ARGS=--release``
from 13:11 UTC on 2026-12-25, on a machine with 15 cores and nothing built
before: synthesis of the partition, the 1.0 partition to GDS with its
views, the scan_en buffer ECO of release 1.2 and the rst_n ECO of release
1.6 on it, the partition's hand-off and its whole sign-off with the
release bars, the synthesis of revision 2 and the 1.6 top to GDS with its
hold ECO, the top's hand-off and its whole sign-off with the release
bars, and then ``make final-checks-16``. Every setting was the Makefile's
default (FLOW_CORES=8, SIGNOFF_CORES=8, four threads for the partition's
rst_n ECO and the views). The working build of a later commit ran beside
it for part of the time.

It ended with exit status 2 after 8,055 s (2 h 14 min), with SIGNOFF
PASS at both levels under the release bars:

.. code-block:: text

   SIGNOFF PASS cau_part_rst: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS cau_top_16: 32 passed; not applicable: antenna, faults

============================================  ========
step, ended at                                 time
============================================  ========
partition through its rst_n ECO                13:13
partition hand-off and sign-off                13:25
top through its hold ECO                       13:29
top hand-off                                   13:50
top sign-off                                   14:14
make final-checks-16                           15:25
============================================  ========

make final-checks-16 ran every project check (``make -k``) and failed on
these targets, all of which stand in signoff/pending under four keys, and
on nothing else:

========================== ==================== =============================================
target                     pending key          what it printed
========================== ==================== =============================================
crosstalk                  crosstalk            16 run sides under the bar of 0 ps on paths
                                                with a top-level net (hold; setup +0.0 ps)
crosstalk_windowed         crosstalk-windowed   the terms are blind to coupling in 24 runs
                           (tool row)
crosstalk_windowed_cases   crosstalk-windowed   the coupled and quiet cases did not fail, for
                           (tool row)           the same reason
glitch (glitch_flat)       glitch               4 nets above 25% of VDD, worst net1851 at
                                                34.94%; the partition alone passes
rule_check                 rule-check           19 faults (2 def, 17 spef)
========================== ==================== =============================================

Every other check passed, and every bad case failed as it must:

.. code-block:: text

   scan_shift_final: PASS (8 chains of 1996, 1997, 2000 flops shift with the staggered clocks)
   capture_sim_final: PASS (63908 captured bits of 4 pattern(s) equal the reference)
   mbist_final: PASS (IDCODE read, 3 BIST runs with the expected fail bits)
   reset_check_final: PASS
   check_floorplan_final: PASS
   flat_timing: PASS (8 runs, setup and hold slack within their bars, agg output hold at FF
     within its bar under both references, no port-to-port path, scan_en timed into every group)
   crosstalk_split: PASS (the split reproduces the timer's factors within 0.1 ps)
   glitch_part: PASS (every net under 25% of VDD)
   ir_cases: PASS (18 drops within the limits of each level)
   clock_report: PASS at ss and ff
   check_handoff_sdc: PASS (12 mode and corner pairs read cleanly, worst slacks within 1.0 ps)
   check_timing_model: PASS (18 models at three corners, both levels)
   cell_shares_top: PASS (hold buffers 3.21%, SLVT 0.96%, utilization 15.3%)
   cell_shares_part: PASS (hold buffers 4.03%, SLVT 8.69%, utilization 52.9%)
   cell_census: PASS (86233 top and 40031 partition instances, none left over)
   spare_cells: all 235 spare and tie cells are in place, fixed, dont_touch and tied
   check_placed: all checks pass

Every layout came out byte for byte equal to the working build's of the
1.6 scripts (runs/checks-16-1.rst), and the partition's ECO inputs to
release-7's:

=================================== ==================================
layout (6_final.def)                md5
=================================== ==================================
cau_part of 1.0                     5c8be8a7c312f90c9e717142247b6c4d
cau_part of 1.2, after its ECO      6418092c90e17ec73dadf964b99e5e77
cau_part of 1.6, rst_n ECO          341902862da713c4aff51298886d7fa5
cau_top of 1.6, routed              9a2c72dcb38ad52a7029274f4ced613f
cau_top of 1.6, after its hold ECO  28428f131c88edafb6b2bf65b6d0f6c8
(signed off)
=================================== ==================================

The top's sign-off gave setup at SS +123.2 ps, hold +9.0 ps, 23,581
placed cells, 3,837.8 um2 of cell area, 196.83 mW and a static drop of
1.72%; the partition's +29.6 ps, +5.3 ps and 39.99 mW. These equal the
figures of checks-16-1, and doc/releases.rst gives them against release
1.5.
