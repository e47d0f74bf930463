release-3: release 1.2 from a clean clone
==========================================

A clean clone of 32354df with an empty build folder, and the locked limits
beside it, ran ``make signoff SIGNOFF_ARGS=--release``: synthesis, the 1.0
partition to GDS and its views, the scan_en buffer ECO on it with its views
and GDS, the partition's hand-off and its whole sign-off with the release
bars, the 1.0 top to GDS with its hold stage, the aff_ready ECO's synthesis
and stage, the GDS of the 1.1 top with the ECO'd partition merged in, the
top's hand-off and its whole sign-off with the release bars, and then make
final-checks. Every setting was the Makefile's default (FLOW_CORES=8,
SIGNOFF_CORES=8, 4 threads for the views).

It ended with exit status 0 after 5,880 s (1 h 38 min, /usr/bin/time),
with SIGNOFF PASS at both levels and every project check passing.

Every layout came out byte for byte equal to the working build's, and the
hand-off views equal the committed ones in views/:

=================================== ==================================
layout (6_final.def)                md5
=================================== ==================================
cau_part of 1.0                     5c8be8a7c312f90c9e717142247b6c4d
cau_part of 1.2, after its ECO      6418092c90e17ec73dadf964b99e5e77
cau_top of 1.0, after its hold      6867455814944854fbc206e0f9df5d48
stage
cau_top of 1.1, after its ECO       d491b8d7003553518e2d505aba8a7dd1
cau_top of 1.2 (the 1.1 database,   d491b8d7003553518e2d505aba8a7dd1
GDS merged with the ECO'd
partition)
=================================== ==================================

.. code-block:: text

   SIGNOFF PASS cau_part_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS cau_top_eco: 32 passed; not applicable: antenna, faults

make final-checks then passed every check and showed each bad case
failing as it must:

.. code-block:: text

   scan_shift_final: PASS (8 chains of 1996, 1997, 2000 flops shift with the staggered clocks)
   capture_sim_final: PASS (63904 captured bits of 4 pattern(s) equal the reference)
   mbist_final: PASS (IDCODE read, 3 BIST runs with the expected fail bits)
   reset_check_final: PASS
   cell_shares_part: PASS (hold buffers 4.03%, SLVT 8.69%, utilization 52.9%)
   cell_shares_top: PASS (hold buffers 6.96%, SLVT 5.01%, utilization 20.3%)
   cell_census_part, cell_census_top: PASS (40029 and 94534 instances, none left over)
   check_floorplan_final: PASS
   flat_timing: PASS (8 runs, no negative slack, no port-to-port path, scan_en timed
                into every group in capture, skew, insertion and shift-edge separation within limits)
   ir_cases: PASS (18 drops within the limits of each level; func sum 1.723% on VDD,
             shift_part0 0.421%)
   clock_report: PASS at ss and ff, partition func, top func and shift
   handoff_sdc: PASS (12 mode and corner pairs read cleanly, worst slacks within 1.0 ps)
   timing_model_*: PASS, 18 of 18 (top 4680, 4692 and 4714 arcs, partition 1376,
                   1376 and 1380 arcs for func, shift and capture, at each corner)
   check_handoff_sdc_cases: the cut period and the missing pin failed as they must
   check_timing_model_cases: both moved arcs failed as they must

The flat timing's report equals the working build's line for line.

Before and after
----------------

"Before" is release 1.1 (release-2 at fd6c39f, scan-en-1 for scan_en),
with the 1.0 partition in all four instances; "after" is this run.

=========================================== ================= =================
figure                                      1.1               1.2
=========================================== ================= =================
partition sign-off, checks passed           29                31
partition setup, SS                         +29.6 ps          +29.6 ps
partition hold, FF                          +5.3 ps           +5.3 ps
partition's own scan_en, capture            held at 0         setup +7.00 ns,
                                                              hold +0.997 ns
partition power, TT; static drop            40.0 mW; 0.236%   40.0 mW; 0.236%
top sign-off, checks passed                 31                32
top setup, SS                               +92.6 ps          +92.6 ps
top hold, FF                                +7.5 ps           +7.5 ps
top power, TT; static drop                  199.2 mW; 1.73%   199.2 mW; 1.73%
flat, worst setup (func, SS)                +26.9 ps          +26.9 ps
flat, worst hold                            +5.1 ps (shift,   +4.8 ps (shift,
                                            FF)               FF)
flat, scan_en hold, earliest SE pin         +1.04 ns          +1.05 ns
(u_part3, FF)
flat, scan_en setup, u_part0 (SS)           +7.57 ns          +7.54 ns
flat, scan_en setup, top (SS)               +5.96 ns          +5.96 ns
placed instances, whole unit                120,774           120,778
=========================================== ================= =================

The lock was compared in both of this run's sign-offs; release-2's clone
had no locked limits beside it. The partition's sign-off also ran its
frozen check against the 1.0 partition. The flat figures of 1.2 come from
the hand-off constraints (part-eco-1), and the worst flat hold moved from
+5.1 ps to +4.8 ps on ``hwdata[1]`` into ``u_ahb_regs.direction[1]`` in
shift at FF, whose input budget now counts from the top register that the
top's sign-off takes. The buffer delays scan_en into the partitions by
about 14 ps at FF and 37 ps at SS, which the hold at u_part3 gains and the
setup at u_part0 loses.

CI (``.ci/run``, which calls ``make ci``) passed in a fresh clone of
108919c with an empty HOME in 690 s. The commits from 108919c to this
record change records, documents and the partition's picture only.
