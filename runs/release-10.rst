release-10: release 1.7 from a clean clone, with the TMS-reset IDCODE test
==========================================================================

A clean clone of 02e6c62 with an empty build folder, and the locked
limits and bench beside it, ran ``make signoff SIGNOFF_ARGS=--release``
from 13:35 UTC on 2026-12-26, on a machine with 15 cores and nothing
built before. 02e6c62 differs from release-9's 049d9ae only in records,
documents and revision 2's bench patch (eco/resets_tb.patch), whose mbist
run now reads IDCODE after three TMS resets (runs/bench-tap-1.rst). The
stages are those of release-9: the partition to GDS with its two ECOs and
its sign-off, the 1.6 top to GDS with its hold ECO, the reset repairs'
ECO on it, the hand-off, the top's sign-off and ``make final-checks-17``.
Every setting was the Makefile's default. A CI run (.ci/run, on cores 8
to 14) ran beside it for its first 16 minutes.

It ended with exit status 2 after 7,492 s (2 h 5 min), with SIGNOFF PASS
at both levels under the release bars:

.. code-block:: text

   SIGNOFF PASS cau_part_rst: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS cau_top_17: 32 passed; not applicable: antenna, faults

In the top's run the patched bench passed 22 of 22 items on the RTL and
gatesim 24 of 24 on the final netlist; mutants caught 30 of 30 and 20 of
20. The record check passed 19 items and the goals 11. The run's
``SIGNOFF FAIL cau_top_16`` line is the 1.6 stage's timing before its
hold ECO (``--only slack`` on the routed top), as in release-8 and
release-9.

make final-checks-17 failed on the same targets as in release-9, all
under the four keys of signoff/pending, with the same figures:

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

Every other check passed, and every bad case failed as it must: scan
shift (8 chains), capture (63,908 bits), MBIST from the TAP on the
routed netlists and its wrong-IDCODE case, the reset check, the
floorplan, flat timing (8 runs), the crosstalk split, the partition's
glitch, the 18 IR drops, the clock report at SS and FF, the hand-off
constraints (12 mode and corner pairs), the 18 timing models, the shares
(top: hold buffers 3.21%, SLVT 0.96%, utilization 15.3%; partition:
4.03%, 8.69%, 52.9%), the census (86,254 and 40,031 instances), the
spare cells and the placed check.

Every layout equals release-9's byte for byte, and the synthesis of
revision 2 before the repairs equals it too (2aab7353). The 20 files in
views/1.7 equal the rebuilt hand-off (build/handoff-1.7).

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

CI (.ci/run with an empty HOME, on cores 8 to 14) passed on a fresh
clone of d1969e3 in 933 s.
