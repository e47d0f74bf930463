Release notes
=============

The cost-aggregation unit is released as one hardened top, ``cau_top``,
with four instances of the hardened partition ``cau_part``. Each release
is a commit, and each stays buildable from its own checkout. A release
that changes a signed-off layout by an ECO keeps the earlier RTL and
scripts, so ``make signoff`` at its commit rebuilds the earlier layout
and then runs the ECO stages on it.

======= ========= ======== ============================================== ============
release commit    revision change                                         record
======= ========= ======== ============================================== ============
1.0     726835d   1        first layout of both levels                    release-1
1.1     db56286   1        aff_ready from a register, as a functional ECO release-2
                           on the 1.0 top, scan_en timed in capture, and
                           timing models for shift and capture
1.2     32354df   1        a buffer at the partition's scan_en pin, as an release-3
                           ECO on the 1.0 partition, and capture models
                           with scan_en free
1.3     565949e   1        a new layout of the top on the 1.2 partition   release-4
1.4     872423b   2        revision 2 of the register slave and the TAP,  release-5
                           as a metal-only ECO on the 1.3 top
1.5     dc4e979   2        a signal-integrity ECO on the 1.4 top, open    release-7
                           on its crosstalk and glitch bars
1.6     cac3016   2        the top laid out again for coupling, and the   release-8
                           partition's rst_n by layout ECO
1.7     049d9ae   2        the two reset repairs of revision 2, as a      release-9, release-10
                           functional ECO on the 1.6 top
======= ========= ======== ============================================== ============

The record column names the run record of each release's clean-clone
run. The revision is the one that the ID register and the TAP's IDCODE
report. Which release is delivered is stated in the "Cost-aggregation
unit interface", section Revisions.

Release 1.7
-----------

Release 1.7 repairs two faults of revision 2 in the top (eco/resets.patch,
runs/reset-repair-1.rst) and carries the repairs into the routed 1.6 top
as a functional ECO of 19 cells (eco/resets_eco.tsv, ``make
eco-resets-top``, runs/reset-repair-2.rst). Every 1.6 cell keeps its place,
and the router wires again the nets whose pins changed, those over the new
cells and the neighbours that it moved aside, 124 in all. The partition is
1.6's. ID and IDCODE stay those of revision 2. ``make signoff`` at the
release commit builds the 1.6 top from the synthesis of revision 2 before
the repairs (``make synth-16``), byte-equal to release 1.6's, and the ECO
stage on it.

The two repairs: the fabric side stops taking STARTs and affinity beats
at the first clk_fabric edge that samples rst_core_n low, where 1.6 took
them until the core side's crossing reset had crossed back; and
Test-Logic-Reset entered by TMS stops a running BIST and clears
MBIST_CTRL, where 1.6 reset only the IR.

1.7 has its own committed views (views/1.7) and hand-off folder
(build/handoff-1.7). The top's LEF and the partition's views equal 1.6's;
the top's timing views gain setup and hold arcs of rst_core_n against
clk_fabric.

Figures of the working build (runs/reset-repair-2.rst), whose layouts
the release run rebuilt (runs/release-9.rst), against release 1.6
(runs/release-8.rst):

=================================== ===================== =====================
figure                              1.6 top               1.7 top
=================================== ===================== =====================
cells added, moved, nets rerouted   -                     19, 0, 124
estimate, setup flat, func SS       met on every barred   met on every barred
                                    end                   end
estimate, hold flat, func FF        -33.0 ps (595 barred) -33.1 ps (596 barred)
glitch, nets above 25% of VDD       4, worst 34.9%        4, worst 34.9%
routing rule check                  19 faults             19 faults
windowed estimate                   not made              not made
setup at SS / hold at FF, top       +123.2 / +9.0 ps      +123.2 / +9.0 ps
setup / hold, flat, four modes      +26.8 / +5.3 ps       +26.8 / +5.3 ps
agg_data output hold, both refs     +40.0 / +42.1 ps      +40.9 / +20.8 ps
scan_en at u_part* pins             1.08 to 11.80 ns      1.08 to 11.80 ns
placed cells, top                   23,581                23,600
hold cells, top (share of area)     1,717 (3.21%)         1,717 (3.21%)
repair cells, top                   4,448                 4,451
cell area, top                      3,838 um2             3,840 um2
power, workload at TT               196.83 mW             196.83 mW
=================================== ===================== =====================

The agg_data figure under the unit reference moved with the register that
the flat timing takes as that reference (doc/open_items.rst).

Release 1.6
-----------

Release 1.6 lays the top out again from the synthesis of revision 2
(``make final-top-16`` and its hold ECO, ``make eco-top-16``) on the
partition of a new layout ECO (``make eco-rst-part``), which moves rst_n's
input buffer from 73 um up the core to the pin. Its plan, committed before
any layout run, is runs/si-layout-plan.rst. The top's clock trunk and
branch nets take three times the spacing and its leaves twice, from the
clock tree stage on; the reset tree and the reset and scan_en branches
into the partitions take three times, and every planned class and every
net over 40 um has a driver floor. The buses carry no rule, because the
band over the SRAM row has only M6 along it (runs/top-layout-2.rst).

1.6 has its own committed views (views/1.6) and hand-off folder
(build/handoff-1.6) for both levels, so the 1.2 to 1.5 configurations on
main still check their own committed views against their own rebuilds.
``make signoff`` at the release commit builds release 1.6 only, and
releases 1.0 to 1.5 are rebuilt from their own release commits. The 1.3 to 1.5 top stages
and their configurations stay on main unchanged.

Figures of the release run (runs/release-8.rst), which equal those of
the working build (runs/checks-16-1.rst), against release 1.5
(runs/release-7.rst):

=================================== ===================== =====================
figure                              1.5 top               1.6 top
=================================== ===================== =====================
estimate, setup flat, func SS       -26.1 ps (8 barred)   met on every barred end
estimate, setup top, func SS        -9.9 ps               +0.00 ps (a lockup
                                                          latch that borrows),
                                                          then +35.6 ps
estimate, hold flat, func FF        -35.7 ps (794 barred) -33.0 ps (595 barred)
estimate, hold top, func FF         -25.6 ps              -28.0 ps
glitch, nets above 25% of VDD       6, worst 44.6%        4, worst 34.9%
glitch, partition alone             39.2% (rst_n)         20.7% (net201)
windowed estimate                   not made              not made
setup at SS / hold at FF, top       +54.2 / +8.6 ps       +123.2 / +9.0 ps
setup / hold, flat, four modes      +26.9 / +5.3 ps       +26.8 / +5.3 ps
agg_data output hold, both refs     +42.1 / +36.6 ps      +40.0 / +42.1 ps
scan_en at u_part* pins             1.01 to 11.20 ns      1.08 to 11.80 ns
placed cells, top                   22,693                23,581
hold cells, top (share of area)     1,725 (3.34%)         1,717 (3.21%)
repair cells, top                   3,691                 4,448
cell area, top                      3,714 um2             3,838 um2
power, workload at TT               196.49 mW             196.83 mW
=================================== ===================== =====================

Release 1.5
-----------

Release 1.5 is the 1.4 top after a signal-integrity ECO
(``make eco-si-top``, eco/si_fixes.tsv). Its diagnosis (crosstalk-3)
found setup lost on long data wires behind small repeaters and hold lost
on the clock trees. The stage sizes 30 drivers in place, 9 on the failing
setup paths and 21 that hold glitch victims, and routes 47 victims again
under SI_2S (twice the spacing) on M4 to M7, in a session that holds every
other net. It adds no cell and leaves every clock net as 1.4 routed it.
The plan is runs/si-eco-plan.rst and its attempts si-eco-1. Release 1.5
misses three of the project's own bars, which stand in signoff/pending:
hold under the coupling estimate, the windowed estimate, which the
router's timer cannot make, and six glitch victims.

=================================== ===================== =====================
figure                              1.4 top               1.5 top
=================================== ===================== =====================
cells added, resized, moved                               0, 30, 19
nets routed again, with the rule                          169, 47
clock nets routed again                                   0
estimate, setup flat, func SS       -114.7 ps (111 ends)  -26.1 ps (100 ends,
                                                          92 inside partitions)
estimate, setup top, func SS        -53.2 ps              -9.9 ps
estimate, hold flat, func FF        -34.3 ps (778 ends)   -35.7 ps (914 ends)
estimate, hold top, func FF         -27.8 ps              -25.7 ps
windowed estimate                   not made              not made
glitch, nets above 25% of VDD       26, worst 43.0%       6, worst 44.6%
setup at SS / hold at FF, top       +54.3 / +8.5 ps       +54.2 / +8.6 ps
power, workload at TT               196.49 mW             196.49 mW
cell area, top                      3,712.7 um2           3,714.4 um2
=================================== ===================== =====================

The estimates of both columns were read on the sign-off's extraction of
each layout, for 1.5 by make final-checks at 95dd85a (checks-si-1) and
again in the release run.

A clean clone of dc4e979, which holds the layout of 95dd85a, with an
empty build folder and the locked limits beside it, ran ``make signoff
SIGNOFF_ARGS=--release`` in 3 h 34 min (run release-7): SIGNOFF PASS
for the partition (31 checks) and the top (32 checks), every layout equal
to the working build's, and every project check passing but the
crosstalk estimate, the windowed estimate with its bad cases and the
glitch estimate, which signoff/pending lists. It exits with status 2 on
those alone. release-7 holds the before and after table by mode and
corner. An earlier clean-clone run (release-6, from 95dd85a) ended with
the session before the top's sign-off had finished.

Two side effects of the ECO are open (doc/design_review.rst, R44 and
R45): the lockup latch path to scan_out[7] met the estimate in 1.4 and
fails in 1.5, and hold under the estimate fails on more ends, because
nets that the stage routes again came back beside switching neighbours
and beside clock nets. A later attempt that keeps the routed nets one
more spacing off the clock wiring (si-eco-1, attempt 3h) improved every
estimate figure but setup at the top alone, and is not in 1.5.

Release 1.4
-----------

Release 1.4 carries revision 2 of the register slave and the TAP, as a
metal-only ECO on the signed-off release 1.3 top. rtl/ and tb/ stay as
released. The RTL change (eco/refused.patch) and the bench change
(eco/refused_tb.patch) are patches that make applies to a copy, and
``make signoff`` rebuilds the 1.2 partition and the 1.3 top before it runs
the ECO stage on the routed 1.3 database (``make eco-rev2-top``).

The stage moves the 58 pins of eco/rev2_map.tsv onto their new nets, so
that 15 spare cells form the new logic and three AO32 gates move the ID
term from bit 0 to bit 1. It prunes the wiring that the lost pins no
longer need, routes the new nets and one branch for each net that gains a
pin in a session in which every other net is held, and splices the result
into the 1.3 DEF. No cell is added, removed, moved or resized, 42 nets are
wired again, and only M1 to M4 with V1 to V3 change. The plan is
runs/eco-rev2-plan.rst and the run eco-rev2-1, the bench bench-rev2-1, the
project's checks checks-rev2-1 and the coupling estimate crosstalk-2.

=================================== ===================== =====================
figure                              1.3 top               1.4 top
=================================== ===================== =====================
cells added, removed, moved,        (start)               0, 0, 0, 0
resized
nets wired again                                          42 (at most 43)
masks changed                                             M1, V1, M2, V2, M3,
                                                          V3, M4 (2,045 shapes)
spares used and left                0 and 235             15 and 220
setup at SS / hold at FF, top       +54.3 / +8.6 ps       +54.3 / +8.5 ps
setup / hold, flat                  +26.9 / +5.3 ps       +26.9 / +5.3 ps
agg_data output hold, both refs     +38.8 / +19.3 ps      +38.2 / +19.3 ps
top chain segments                  809 and 810           810 on chains 0, 1,
                                                          3, 5, 7; 809 on 2, 4, 6
hold share, SLVT share, top         3.34%, 0.19%          3.34%, 0.19%
=================================== ===================== =====================

Release 1.3
-----------

Release 1.3 replaces the top's layout. The RTL is that of release 1.1
with its aff_ready change folded into rtl/ and tb/ (run rtl-freeze), and
the partition, its views and its GDS are those of release 1.2. The top
was laid out again from the RTL, with the router's repair planned, delay
cells for hold and spare cells, on the release 1.2 partition in all four
instances. It keeps the outline, the partition and SRAM positions and
every pin of 1.2, which its sign-off checks against the 1.2 top's pins,
so its LEF is a drop-in.

====================================== ============== ================== ================================ ==========================
figure                                 1.2            1.3 target         1.3                              where judged
====================================== ============== ================== ================================ ==========================
top standard cells, spares included    35,841         at most 27,000     22,693                           sign-off goal placed_cells
top cell area                          5,108 um2      at most 4,300 um2  3,713 um2                        sign-off goal cell_area_um2
power, sign-off workload at TT         199.2 mW       at most 199.0 mW   196.5 mW                         sign-off goal power_mw
repair cells                           14,600         at most 7,000      4,180                            census
hold cells at the top                  4,213 (6.96%)  at most 2,000      1,725 (3.34%)                    census and shares
                                                      and 4%
agg_data output hold at FF             +22.6 /        at least +10 ps    +38.8 ps (top's registers),      flat timing
                                       -0.0 ps        under both         +19.3 ps (whole unit)
====================================== ============== ================== ================================ ==========================

* The router's repair cured nets into and over the partitions against
  switching neighbours by default, which no limit asks for. With the
  cures turned off, the repair cells fell from 14,600 to 4,180 (run
  top-layout-1, and the tools' notes). On the new placement only two nets
  needed a repeater at the plan's spacing, and the setup repair later
  took both out again (run top-layout-1).
* Hold is repaired on the global routes with the kit's delay cells, and a
  trim stage takes back what the repair puts past its margin. A scripted
  ECO on the routed top lifts every register input to 9 ps and the
  agg_data outputs to 56 ps of the top's own output hold, which keeps
  10 ps from the whole unit's mean register.
* The top holds 235 spare and tie cells in seven clusters ("Integration
  notes", Spare cells), and a power recovery stage swapped 138 cells to a
  slower flavour (run power-recovery-1).

A clean clone of 565949e with an empty build folder and the locked
limits beside it ran ``make signoff SIGNOFF_ARGS=--release`` to exit
status 0, with SIGNOFF PASS for the partition (31 checks) and the top (32
checks) and every project check passing (run release-4). The hand-off of
1.3 is the views in views/, the spare cells' list
views/cau_top/spare_cells.tsv, the output of ``make handoff`` described in
the "Integration notes", and the sign-off records of run release-4.

The whole unit holds 107,628 placed instances after routing, fill and
decap left out: four partitions of 20,593 (19,650 cells with 938 taps,
and 5 SRAMs) and the top's own 25,256 (22,693 cells with 2,558 taps, and
5 SRAMs), against the requirements' "about 117,000" (make
cell_census_final in run release-4). The top's cells are 15,837 of
synthesized logic, 602 clock cells, 114 scan cells, 1,725 hold cells,
4,180 repair cells and 235 spare cells. Release 1.2's top held 35,841
cells, twice its logic, mainly from the router's cures against switching
neighbours (runs census-1 and top-layout-1). The plan's 25,000 cells a
partition was corrected after the first synthesis at LANES = 8, the
largest legal value, to the 16,941 that synthesis gives (run synth-1).
The partition's layout is drawn in doc/images/cau_part_layout.png.

Release 1.2
-----------

Release 1.2 closes three gaps of the hand-off of release 1.1. The RTL and
the top's layout stay as in 1.1.

* The partition's scan_en input has a buffer at its pin (run part-eco-1).
  A scripted ECO stage on the routed 1.0 partition
  (flow/cau_part/eco/scan_en.tcl, ``make eco-scan-en-part``) adds one
  BUFx4_ASAP7_75t_R 2.5 um from the pin and routes the port's net and the
  buffer's net again, with every other cell, wire and the clock tree left
  where they were. Its targets (1 cell added, none removed or moved, at
  most 10 nets rerouted) were set before the run, and it came out at 1
  added and 2 nets rerouted. The abstract is unchanged, so the top keeps
  its 1.1 database, and ``make eco-part-top`` merges the ECO'd
  partition's GDS into all four instances. The partition's capture
  constraints now let scan_en switch, with a budget of 1.0 ns to 12.0 ns
  at its pin and the dead-cycle multicycle, and its capture models carry
  scan_en setup and hold arcs at every corner (run models-2).
* The top's capture models carried a hold arc of scan_en against tck
  that the block does not time, because the model writer leaves out the
  false hold path of that crossing. The hand-off now drops every setup
  and hold table that the routed block does not time and lists it in the
  model's header. Every model of both levels passes the model check, with
  its tolerances and bad cases kept (run models-2).
* A capture-cycle simulation of the final netlists plays the scan
  protocol: shift, a dead cycle with scan_en falling, one capture cycle
  with the five staggered edges, a dead cycle with scan_en rising, and
  shift out. Every captured bit is compared with the synthesized
  netlists loaded by name, and assertions fail the run when the program
  breaks the protocol (``make capture_sim_final``, run capture-sim-1). It
  is the assertion behind the scan_en multicycle of both levels' capture
  constraints.
* The flat timing reads the hand-off constraints, whose port budgets
  count from the registers that the top's sign-off takes. Read flat, the
  source constraints took the mean clock arrival over the partitions'
  registers too, and the ECO's 0.03 ps change of their latencies moved
  the output hold of agg_data[78] by 16 ps (run part-eco-1).

Release 1.2 is 32354df, the commit of its clean-clone run (run
release-3). ``make signoff`` there rebuilds the 1.0 partition and the 1.0
top from rtl/, runs the 1.1 ECO on the top and the 1.2 ECO on the
partition, and merges them.

Release 1.1
-----------

Release 1.1 answers the hand-off review of release 1.0:

* aff_ready comes from a clk_fabric register. The change is a functional
  ECO on the routed top of 1.0 (run eco-ready-1). rtl/ keeps the 1.0
  sources, eco/aff_ready.patch and eco/aff_ready_tb.patch change a copy,
  and make synthesizes it, copies the changed register's new input gate
  into the routed 1.0 top, removes the two dead gates and routes the
  changed nets. The ECO added 4 cells, removed 2 and rerouted 15 nets.
  The unit has no path from an input port to an output port, and the flat
  timing fails on any. The interface gives aff_ready's behaviour around a
  fabric reset.
* scan_en is timed in capture against a scan protocol with one dead cycle
  before and after the capture cycle ("Integration notes", Scan protocol,
  and run scan-en-1), at the top and flat.
* Timing models for shift and capture at both levels, the slow model's
  read-data miss found and fixed at its cause, and the clock report's
  skew explained (run models-1).
* A census of every cell of both levels (run census-1), a hold share
  that counts every hold cell, and a partition utilization check that can
  fail.
* The mutant survivors of both levels and of the ECO, listed with their
  fate (run mutants-1).

Release 1.1 is commit db56286. Its clean-clone run (run release-2) took
72a2280, where the top failed only its rebuilt check because the
committed views of the top were still those of 1.0. With the views
committed at fd6c39f, the top's whole sign-off passed with the release
bars on the same build, so ``make signoff`` did not run from start to end
at one commit. A later clean-clone run of db56286 failed the model check
on the top's capture models, which release 1.2 fixed (run models-2).

Release 1.0
-----------

Release 1.0 is commit 726835d, the first layout of both levels. A clean
clone rebuilt both layouts byte for byte and gave SIGNOFF PASS at both
levels (run release-1). ``make signoff`` still exited with status 2,
because the timing model check missed at the slow corner on hrdata[0]
and hrdata[16], which release 1.1 found and fixed at its cause (run
models-1).

Rebuilding a release
--------------------

The sign-off of each release compared the lock of its time. The lock now
also holds the testbench with the aff_ready change, so beside today's
lock the partition's sign-off of the commits of releases 1.0 to 1.2 fails
its lock check on tb/cau_tb.sv, and make stops there. To rebuild one of
them, check out its commit with no lock beside it, where the lock check
is not applicable, or with the lock of its time.

Repository
----------

A checkout holds the folders below. Each release's eco/ holds the changes
of that release's ECOs.

============== ==========================================================
folder         contents
============== ==========================================================
rtl/           SystemVerilog RTL, one module per file, in the order of
               rtl/files.f
tb/            the top-level testbench and the project's SRAM and cell
               models
model/         the Python reference model and the vector generator
tests/cases/   test inputs that the project writes
constraints/   SDC by level and mode
flow/          layout settings and scripts by level, with the partition's
               ECO stage in flow/cau_part/eco/
tools/         the tool-specific scripts and make rules, and the tools'
               versions
scripts/       the project's own checks and the hand-off views
eco/           the make rules of the partition's scan_en ECO stage, and
               the RTL patch of revision 2 with the rules that apply it to
               a copy and synthesize that copy
signoff/       the sign-off configurations (cau_part_eco.toml for the
               ECO'd partition, cau_part.toml for the routed partition
               before it, cau_top.toml for the top, which the bench,
               coverage, mutants and early checks also use), the locked
               limits and the pending list
views/         the hand-off LEF and Liberty of both levels, written by
               ``make views``
doc/           the specification, the interface, the integration notes,
               power integrity, the design review and these notes
runs/          the table of runs and a record of each run that decided
               something
============== ==========================================================
