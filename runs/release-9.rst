release-9: release 1.7 from a clean clone
=========================================

A clean clone of 049d9ae with an empty build folder, and the locked
limits and bench beside it, ran ``make signoff SIGNOFF_ARGS=--release``
from 21:52 UTC on 2026-12-25, on a machine with 15 cores and nothing built
before: synthesis of the partition, the 1.0 partition to GDS with its
views, the scan_en buffer ECO of release 1.2 and the rst_n ECO of release
1.6 on it, the partition's hand-off and its whole sign-off with the
release bars, the synthesis of revision 2 before the reset repairs and the
1.6 top to GDS with its hold ECO, the synthesis of the repaired sources
and the reset repairs' ECO on that top, the top's hand-off and its whole
sign-off with the release bars, and then ``make final-checks-17``. Every
setting was the Makefile's default. The working build's project checks
and a CI run (.ci/run) ran beside it for part of the time.

It ended with exit status 2 after 6,651 s (1 h 51 min), with SIGNOFF
PASS at both levels under the release bars:

.. code-block:: text

   SIGNOFF PASS cau_part_rst: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS cau_top_17: 32 passed; not applicable: antenna, faults

The top's run compared its figures with runs/signoff.csv (record, 19
items) and met its goals: 19 cells added, none removed, moved or resized,
124 nets wired again. The run's ``SIGNOFF FAIL cau_top_16`` line is the
1.6 stage's timing before its hold ECO (``--only slack`` on the routed
top, whose hold ends the ECO then repairs), as in release-8.

make final-checks-17 ran every project check (``make -k``) and failed on
these targets, all of which stand in signoff/pending under four keys, and
on nothing else:

========================== ==================== =============================================
target                     pending key          what it printed
========================== ==================== =============================================
crosstalk                  crosstalk            16 run sides under the bar of 0 ps on paths
                                                with a top-level net (hold; worst -33.08 ps
                                                flat at func FF on 596 ends; setup met)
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
   cell_census: PASS (86254 top and 40031 partition instances, none left over)
   spare_cells: all 235 spare and tie cells are in place, fixed, dont_touch and tied

Every layout came out byte for byte equal to the working build's
(runs/reset-repair-2.rst), and those up to the 1.6 top's hold ECO to
release-8's:

=================================== ==================================
layout (6_final.def)                md5
=================================== ==================================
cau_part of 1.0                     5c8be8a7c312f90c9e717142247b6c4d
cau_part of 1.2, after its ECO      6418092c90e17ec73dadf964b99e5e77
cau_part of 1.6, rst_n ECO          341902862da713c4aff51298886d7fa5
cau_top of 1.6, routed              9a2c72dcb38ad52a7029274f4ced613f
cau_top of 1.6, after its hold ECO  28428f131c88edafb6b2bf65b6d0f6c8
cau_top of 1.7, reset repairs' ECO  ab241f1daa3f7b095f73f31f47d4a2a6
(signed off)
=================================== ==================================

The synthesis of revision 2 before the repairs equalled release-8's
(2aab7353). CI (.ci/run with an empty HOME) passed on a fresh clone of
049d9ae in 659 s.
