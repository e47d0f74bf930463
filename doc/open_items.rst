Open items and weaknesses
=========================

This list goes with the README's status. It names what release 1.7
leaves open, and the weaknesses of the checks and the layouts that a
user of the block should know. Each item names the record with its
detail. 1.7 is the 1.6 top with the reset repairs as a functional ECO, so
the items of 1.6 below hold for it, with its own figures where they
differ.

Release 1.7
-----------

* The ECO added one net above the glitch bar in its first layout: the
  reset leg through the channel between u_part0 and u_part1 peaked at
  27.7% of VDD on M5, and a BUFx12f driver took it to 27.0% only, since
  the narrow wire's resistance sets it. Held to M6 and M7 it drops under
  the five worst reset nets (19.1% and below), and the glitch estimate
  names the same four scan_en nets as in 1.6 (runs/reset-repair-2.rst).
* The detailed router moved 56 neighbouring nets aside, three of them
  clock nets; the sign-off's clock, slack and skew figures are those of
  1.6 within 0.1 ps.
* The flat timing's agg_data output hold under the unit reference reads
  +20.76 ps at FF, against +42.1 ps in 1.6, though no agg_data path
  changed. The check takes the register nearest the unit's mean clock
  arrival as that reference: a top register in 1.6
  (u_weight_queue.g_entry[7]), a register of u_part3 in 1.7. The figure
  thus moves with that choice by about 20 ps. The hand-off reference
  reads +40.88 ps, and both are over the +10 ps bar.
* The fabric side takes rst_core_n at a clk_fabric edge with no
  synchronizer, so an edge that meets the pin's fall can go metastable.
  It resolves within the cycle, and the fabric side then stops at that
  edge or the next, still before the core side's reset; the sign-off
  lists the crossing as scheme other, which it takes on the reason alone.
* A START whose data phase ends at the first clk_fabric edge that samples
  either reset low is accepted and lost, and reads back REFUSED 0. Read
  CORE_READY and BUSY besides REFUSED after a START near a reset.
* A TMS reset clears done as trst_n does, so done 0 with no fail bits does
  not tell a stopped run from one that never started.
* The bench's START check during a core reset places the data phase 4.5
  to 8.5 ns after the fall, which is after the fourth clk_core edge only
  at the 900 MHz that every bench run uses.
* The top laid out again on the repaired synthesis (commits d96e6df to
  adaebd9) stays in the tree unreleased: it needed 2,414 hold cells
  against the bars of 2,000 and 4% (runs/reset-repair-1.rst).
* An ID or IDCODE read does not tell a 1.7 part from one of releases 1.4
  to 1.6, which are not delivered.
* ``make bench`` runs the top's bench on rtl/ as committed, which is
  revision 1 of the top and is not delivered; revision 2 has its own
  bench, coverage and mutants (``make bench-eco``).
* Only revision 2's bench reads IDCODE straight after a TMS reset. The
  top's bench on rtl/ (the locked bench) passes with the instruction
  register's Test-Logic-Reset branch emptied (runs/bench-tap-1.rst).

Release 1.6, and 1.7 with it
----------------------------

* Hold under the coupling estimate (couplings twice on the late side and
  not at all on the early side) fails in every mode and corner, worst
  -33.0 ps flat at FF on 595 ends (1.7: -33.08 ps on 596), mostly the
  partitions' out_cost into u_gather, the affinity SRAMs' pins and the
  BIST flags. Setup under the estimate is met on every path with a
  top-level net. The plan showed beforehand that the kept hold-cell bars
  leave no room to close hold, and the clock rules took the loss from
  -48.7 to about -31 ps (runs/si-layout-plan.rst, runs/top-layout-2.rst).
* Four scan_en branches of the top peak at 25.8 to 34.9% of VDD in the
  glitch estimate. The worst, net1851, is under SIG_S2 in name only: the
  router wrote all of its 97 um as taper and printed no message that it
  gave the rule up. The other three are under 60 um, so they carry no
  rule, and run beside the agg_data outputs.
* The routing rule check fails on 19 faults: 13 clock nets, two reset
  nets and two scan_en nets above their class's coupling share (worst
  0.59 against 0.45), and two scan_en nets written wholly as taper. The
  clock classes hold 21.6% (trunk and branch) and 25.0% (leaves) of their
  wire as coupling in mean, against about 25% in 1.5.
* The buses into and out of the partitions carry no rule, against the
  plan, since M6 is the only layer along the band over the SRAM row and
  global routing gave up 1,403 rules with them. They and every net over
  40 um have a driver floor instead (runs/top-layout-2.rst).
* The estimates move by 10 to 20 ps between layouts that differ in a few
  dozen nets, and every choice of the class table was made on one
  placement. shift and capture were read under the estimate on the 1.6
  build alone, not on the runs that chose the table.
* The windowed estimate stays a tool row: on the 1.6 top the router's
  crosstalk terms are again blind to the extraction's couplings, and the
  two cases that need them (coupled, quiet) fail
  (runs/crosstalk-windowed-1.rst). It was tried again in release-8, on
  the top laid out again and on the 1.7 top, with the same result in 24
  runs each.
* The bad cases that edit REFUSED's spare cells (the scan multiplexer's
  selects swapped, its reset term cut, its register's name) belong to the
  metal-only ECO of releases 1.4 and 1.5. On the 1.6 top, whose revision
  2 is synthesized, the scan shift, capture and reset checks are shown to
  fail by their small cases in ``make own-checks`` only. The spare,
  placed, census and share checks take the 1.6 top as a top with no spare
  in use.
* scan_en reaches the partitions' pins between 1.08 ns (u_part3, FF) and
  11.80 ns (u_part0, SS), within the 1.0 to 12.0 ns budget. The late end
  has 200 ps to spare, where 1.5 had 800 ps.

Carried over from earlier releases
----------------------------------

* The scan_en multicycle in capture rests on the scan protocol's dead
  cycles. The capture simulation asserts them for its own program and
  checks the captured values, but runs without delays
  (runs/capture-sim-1.rst). The chain hops into the partitions have a
  multicycle of two core cycles in func and mbist, proved false there by
  the equivalence with scan_en at 0.
* The models' setup arc of scan_en from tck subtracts the block's tck
  latency, so it reads about 170 ps looser than the block's bound, against
  8.86 ns of slack. The timing model check does not compare tck's
  negative-unate clock tree arcs or the pulse-width and period arcs
  (runs/models-1.rst, runs/models-2.rst).
* Hold margins inside the partition are the 10 ps uncertainty plus
  +5.3 ps, set by scan-data hops from the free to the gated branch of its
  tree. Flat, the worst hold is that of the partition.
* The partition keeps four mutants that its bench does not catch, each of
  which differs from the design only while scan_en is high in a mission
  mode (runs/mutants-1.rst).
* The top's clock report gives more core skew than the flat timing,
  because it takes the latest late arrival less the earliest early one
  over the lockup latches and SRAMs too. The flat timing judges the skew
  target.
* The SRAMs have a typical timing view only, derated by 10%, and the drop
  figures rest on the specification's estimated SRAM powers. The
  sign-off's DRC samples a share of each die's windows.
* The partition's rst_n net201 was checked under its rule by its
  extracted coupling share only; the router wrote 1 um of it as taper at
  its pins (runs/part-rst-1.rst).
* No locked limit was found to misstate the requirements.
