release-1: make signoff from a clean clone, and the release sign-off
======================================================================

The release run takes a clean clone with an empty build folder through
``make signoff``: synthesis, the partition to GDS, its views and its whole
sign-off, the top to GDS with its ECO stage, the hand-off views and the
top's whole sign-off, then the project's checks on the signed-off
layouts. ``signoff run --release`` then ran at both levels on the same
build. Every setting was the Makefile's default (FLOW_CORES=8,
SIGNOFF_CORES=8, 4 threads for the views).

=========================== =========================== ===========================
figure                      first run, 98b654b          second run, 726835d
=========================== =========================== ===========================
make signoff, duration      2,831 s (47 min)            3,696 s (62 min)
cau_part, whole sign-off    SIGNOFF PASS, 30 checks     SIGNOFF PASS, 30 checks
cau_top, whole sign-off     SIGNOFF PASS, 32 checks     SIGNOFF PASS, 32 checks
record check (2%)           pass at both levels         pass at both levels
cau_part, --release         SIGNOFF PASS, 30 checks     SIGNOFF PASS, 30 checks
cau_top, --release          SIGNOFF PASS, 32 checks     SIGNOFF PASS, 32 checks
project's checks            all pass but one, listed    all pass but one, listed
make signoff exit status    2                           2
=========================== =========================== ===========================

The second run is the release: between the two, only records,
documents, the drop-case scripts and the keys of the hand-off rules
changed, and its project's checks include the drop cases of
ir-handoff-1, which it reproduced to the last digit (1.723% on VDD in the
functional case). It took longer than the first for that workload
simulation.

Both runs rebuilt layouts byte for byte equal to the ones signed off in
part-signoff-3 and top-signoff-3 (the same md5 of 6_final.def at both
levels), and the rebuilt check found the hand-off LEF and Liberty equal to
the committed views/. The figures match the record exactly: setup
+29.6 ps and hold +5.3 ps in the partition, setup +69.4 ps and hold
+7.5 ps at the top, 199.2 mW.

``make signoff`` exits with status 2 because its last step, the project's
checks, includes the timing model check, which misses at the slow corner
on two read-data outputs (hrdata[0] and hrdata[16], 6.4 ps early against a
5 ps tolerance; checks-final-3). That miss stays listed in the README.
Every other check passed, among them the shift simulation through all
eight chains, MBIST from the TAP, the reset check, flat timing in all four
modes, the drop cases and the hand-off SDC check.

.. code-block:: text

   SIGNOFF PASS cau_part: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cau_top: 32 passed; not applicable: antenna, faults
   timing_model_slow: FAIL, exit 1 (check_timing_model: FAIL: 2 miss(es) at slow)

After the first run, a new clone over the same build folder found nothing
to rebuild: ``make -q route-part abstract-part final-top eco-top`` exited
0. The hand-off views' rules still named their scripts by date and would
have run again; 726835d keys them to content as well, after which only
the two phony listing targets of ``make handoff`` remain to run.
