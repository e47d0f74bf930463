release-2: release 1.1 from a clean clone
==========================================

A clean clone of 72a2280 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--release``: synthesis, the partition to GDS, its views and
its whole sign-off with the release bars, the 1.0 top to GDS with its hold
stage, the ECO's synthesis and ECO stage, the hand-off views and the top's
whole sign-off. Every setting was the Makefile's default (FLOW_CORES=8,
SIGNOFF_CORES=8, 4 threads for the views).

The layouts came out byte for byte equal to those of the working build
(md5 of 6_final.def):

=============================== ==================================
layout                          md5
=============================== ==================================
cau_part                        5c8be8a7c312f90c9e717142247b6c4d
cau_top of 1.0, after its hold  6867455814944854fbc206e0f9df5d48
stage
cau_top of 1.1, after the ECO   d491b8d7003553518e2d505aba8a7dd1
=============================== ==================================

.. code-block:: text

   SIGNOFF PASS cau_part: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   FAIL  rebuilt      1 of 10 items passed
           fail views/cau_top/cau_top_slow.lib: 1 entries differ from build/handoff/cau_top/cau_top_slow.lib
   SIGNOFF FAIL cau_top_eco (not signed off): 30 passed; failed: rebuilt; not applicable: lock, antenna, faults
   make: *** [Makefile:86: signoff-top] Error 1
   exit 2 after 3,328 s (55 min)

The top failed only its rebuilt check. The committed views of the top at
72a2280 were those of the 1.0 layout, because the views of the ECO'd top
were still being written in the working build when the clone was taken.
They were committed at fd6c39f, and the clone's own hand-off views equal
them byte for byte. In the same clone, fast-forwarded to fd6c39f (the
commits between add views, records and documents only, so no stage was
out of date), the top's whole sign-off with the release bars and the
project's checks then ran again:

.. code-block:: text

   signoff run signoff/cau_top_eco.toml -j 8 --release --out build/signoff-runs/top-release
   SIGNOFF PASS cau_top_eco: 31 passed; not applicable: lock, antenna, faults

   make final-checks
   scan_shift_final: PASS (8 chains of 1996, 1997, 2000 flops shift with the staggered clocks)
   mbist_final: PASS (IDCODE read, 3 BIST runs with the expected fail bits)
   reset_check_final: PASS
   cell_shares_part: PASS (hold buffers 4.03%, SLVT 8.69%, utilization 52.9%)
   cell_shares_top: PASS (hold buffers 6.96%, SLVT 5.01%)
   cell_census_part, cell_census_top: PASS (every instance in one class)
   check_floorplan_final: PASS
   flat_timing: PASS (8 runs, no negative slack, no port-to-port path,
                scan_en timed into every group in capture)

The rest of make final-checks (the drop cases, the clock report, the
hand-off SDC check, the timing model checks and their bad cases) was
still running when this record was written, so its result is not claimed
here. On the working build the drop cases passed on the ECO'd top
(ir_cases at 75f93d2: 18 drops within each level's limit, worst functional sum
1.694% on VDD), and the timing model checks passed on the layouts of 1.0
(models-1); on the ECO'd top they were not seen to finish.

So make signoff did not run from start to end at one commit with exit
status 0. Every check of the project ran on the clean clone's build at
fd6c39f, and the lock is compared in the working tree only, since a
clone has no locked limits beside it (the working build's runs compared
it and passed).
