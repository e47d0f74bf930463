stamps-1: stages keyed to the content of their inputs
======================================================

Every rule of the flow named its committed inputs as prerequisites, so
make compared their dates with those of the stage's outputs. A new
checkout over a kept build folder, or a touch of the sources, gave every
input a new date and reran synthesis and both layouts from the start.

At f24e5df each stage names a stamp under build/stamps instead of its
committed inputs. When make reads the rule, scripts/content_stamp lists
the sha256 and path of every input and rewrites the stamp only if that
list differs from the one it holds, so the stamp's date moves on a real
change of content and on nothing else. Outputs of earlier stages stay
date prerequisites, because a checkout never touches build/. The stamps
are made while make reads the Makefile, not by a forced rule, because a
forced rule leaves make -q reporting every stage out of date and make -n
listing every stage after it.

The build ran at f24e5df in an empty build folder with FLOW_CORES=4 and
SYNTH_THREADS=4: both syntheses and the partition's placement (33 s),
the partition's abstract at 3_3_place_gp, the top's placement and the
partition's routing (98 s), the partition's abstract at 6_final, the top
through final-top (154 s), then eco-top and top-bumps (17 s). The same
folder was then linked into a new clone of the branch, and into a clone
of 7c040ee for the date-keyed rules. Each case ran make -q and
make -n --trace on synth-part, synth-top, place-part, route-part,
place-top, cts-top, grt-top, route-top, final-top, eco-top and top-bumps.

============================================ ================================ ================================================
case                                         keyed to dates (7c040ee)         keyed to content (f24e5df)
============================================ ================================ ================================================
new clone over the kept build folder         15 of 15 rules, make -q exits 1  none, make -q exits 0, 0 files written
touch of every committed file                15 of 15 rules, make -q exits 1  none, make -q exits 0, 0 files written
0.95 written as 0.950 in the top's derates   not run                          11 top rules (157 s), 0 partition files written
blank line added to the partition's pdn.tcl  not run                          place-part, route-part (76 s), 0 top files written
blank line added to one RTL file             not run                          both levels from synthesis, by make -n
============================================ ================================ ================================================

The derate edit changes the text of constraints/cau_top/environment.sdc
but not its value. The stamps name the file that changed and make gives
the reason for each rerun:

.. code-block:: text

   content_stamp: build/stamps/synth-top.stamp: changed: constraints/cau_top/environment.sdc
   content_stamp: build/stamps/seed-top.stamp: changed: constraints/cau_top/environment.sdc
   content_stamp: build/stamps/place-top.stamp: changed: constraints/cau_top/environment.sdc
   flow/cau_part/Makefile.part.mk:51: update target 'build/synth/cau_top/cau_top.v' due to: build/stamps/synth-top.stamp
   flow/cau_top/Makefile.top.mk:39: update target '.../3_5_place_dp.odb' due to: .../1_2_yosys.v build/stamps/place-top.stamp
   make: Nothing to be done for 'place-part'.
   make: Nothing to be done for 'route-part'.

The three edits were then undone and the stages they touched ran again
(258 s), after which make -q in the first worktree also found nothing to
do. A stamp whose input cannot be read stops make with
"stamp synth-top could not be made".

The seeded constraint file (1_2_yosys.sdc of each level) sources the
constraints by the absolute path of the checkout that last ran the seed
rule, and a checkout elsewhere with the same content does not rerun that
rule. After this run both seeded files source /tmp/stamps-clone, so a
later placement reads that checkout's constraints until the seed rule
runs again. The first make over a folder built before f24e5df has no
stamps yet and reruns every stage once. The edits in the table ran only
with the content-keyed rules, and the layouts that they rebuilt were not
compared with the first build.

When the stamps were merged (2b973cc) the seeded constraint file was
changed to source the file that the flow is given (CAU_SDC), so it no
longer names a checkout, and the partition's views became a file target
keyed like the other stages.
