Power integrity
===============

The cost-aggregation unit takes its supply from a 50 um bump array over
the whole outline, with VDD and VSS bumps in a checkerboard on M9. The
top's grid on M7 to M9 carries the current from the bumps to the cells of
the band and the channels, to the five affinity SRAMs and to the M6
supply pins of the four partitions. Inside each partition, M1 rails and
M5 and M6 straps carry it on to the lanes and the five row-buffer SRAMs.
This guide gives the static drop of each rail in the functional case and
in the five shift cases, the power that each case draws, and the model
that the drop was solved on.

Limits
------

The static drop of each rail may be at most 3% of the supply. The drop
of the top and the drop inside a partition add at a partition's cells,
so the limit is shared out as 2.5% for the top, from the bumps to the
partition pins, and 0.5% inside a partition. Every percentage here is
of the 0.7 V typical supply, the corner at which the power is taken.

Results
-------

Every figure below comes from run release-4 at commit 565949e, on the
1.3 top. The 1.4 top, a metal-only change of 15 spare cells, gives the same
figures to 0.01 mW and 0.001% in make final-checks at commit 872423b
(shift_top VSS 0.453% against 0.454%). The
power column is the total that the top draws from its bumps in the case.
The partition column is the partition's own case: func in the functional
case, its own shift edge (shift_own) in shift_part0 to shift_part3, and
idle in shift_top. All figures are estimates (see the assumptions below).

=========== ==== ======== ========= =========== ======== ======
case        rail power    top       partition   sum      result
                 (mW)     (2.5%)    (0.5%)      (3%)
=========== ==== ======== ========= =========== ======== ======
func        VDD  169.33   1.392%    0.324%      1.716%   pass
func        VSS  169.33   1.397%    0.299%      1.696%   pass
shift_top   VDD  19.15    0.377%    0.003%      0.380%   pass
shift_top   VSS  19.15    0.454%    0.003%      0.457%   pass
shift_part0 VDD  10.35    0.246%    0.174%      0.421%   pass
shift_part0 VSS  10.35    0.235%    0.160%      0.395%   pass
shift_part1 VDD  10.35    0.239%    0.174%      0.413%   pass
shift_part1 VSS  10.35    0.238%    0.160%      0.398%   pass
shift_part2 VDD  10.35    0.241%    0.174%      0.415%   pass
shift_part2 VSS  10.35    0.243%    0.160%      0.403%   pass
shift_part3 VDD  10.35    0.232%    0.174%      0.407%   pass
shift_part3 VSS  10.35    0.246%    0.160%      0.406%   pass
=========== ==== ======== ========= =========== ======== ======

The functional case on VDD is the worst, at 1.716% of the 3% allowed.
The worst shift case is shift_top on VSS, at 0.457%.

Functional case
---------------

The functional case is 1.25 times the peak power of the sustained
workload. The workload is the testbench's workload run: one pass of
1280 x 16 pixels with random costs and affinities, a cost beat every two
core cycles and the affinity source stalled at random. Its peak was
found from the power of the design in windows of the run:

1. The workload runs on the final netlists of the top (after its hold
   ECO and power recovery) and of the partition, and every net of the top and of the four
   partition instances is dumped.
2. The dump is cut into windows of 100 core cycles (111.1 ns). The toggles
   of each level are counted in every window that lies wholly within the
   stream, from the first cost beat to the last aggregated beat.
3. The three windows with the most toggles, the stream and the whole run
   are each given to the timer as the activity of every net, and the
   Liberty power of every cell is found at the typical corner.
4. The window whose cells draw the most power is the peak.

The table gives the Liberty power of the standard cells in each interval
that the timer was given. The four partitions differ by at most 0.06 mW
in any interval, so their mean stands for them.

================= ==================== ======== ========== ======== ========
interval          time (ns)            top      each       all      to the
                                       cells    partition  cells    average
                                       (mW)     (mW, mean) (mW)
================= ==================== ======== ========== ======== ========
whole run         0 to 47,521.1        10.88    7.03       38.99    1.000
stream            1,826.9 to 47,388.8  11.19    7.28       40.31    1.034
window 278 (peak) 30,888.6 to 30,999.7 11.65    7.69       42.42    1.088
window 249        27,666.4 to 27,777.5 11.56    7.70       42.36    1.086
window 364        40,444.0 to 40,555.2 11.58    7.67       42.27    1.084
================= ==================== ======== ========== ======== ========

The peak-to-average factor of a level is the ratio of its cell power in
the peak window to its cell power over the whole run. The functional
case takes the sign-off's instance powers of each level's own whole run
on the same layouts, which are averages over the whole run, and
multiplies them by that level's factor: 1.070 for the top's own cells
and 1.095 for a partition (u_part1, the busiest in the peak window). At
the top each partition is one block that draws its cells at its own
factor, plus its SRAMs. The SRAMs are taken as active at the
specification's powers, 4 mW for each 256x128 and 2.5 mW for each
256x64. Every power, SRAMs included, is then multiplied by 1.25.

The window length is an assumption of this analysis. The toggles vary
little from window to window (the busiest window of the stream holds
1.090 times the mean), so the length moves the result little.

Shift cases
-----------

Each shift case takes the shift edge of one group alone: shift_top for
scan_clk_top, and shift_part0 to shift_part3 for scan_clk_p0 to
scan_clk_p3 of u_part0 to u_part3. The group's scan flops and lockup
latches, the buffers and inverters on its chains and its clock tree are
taken at 50% toggle on the 10 ns shift period, and their dynamic power
is multiplied by 10 / 1.5, so that the charge of one edge is drawn
within its 1.5 ns window. Every other cell draws its leakage, and every
SRAM draws 0.2 mW as an idle macro.

================= ========= ======== ====== ========== ==========
group             flops and chain    clock  edge power case total
                  latches   buffers  tree   (mW)       at the top
                                     cells             (mW)
================= ========= ======== ====== ========== ==========
scan_clk_top      6,582     682      562    13.59      18.70
scan_clk_p0 to p3 2,385     858      149    5.26       10.38
================= ========= ======== ====== ========== ==========

The partition's own case (shift_own) draws 6.27 mW, its edge power plus
the leakage of its other cells and 1.0 mW for its five idle SRAMs.

A shifting partition is solved in its own grid with that power
(partition case shift_own), and at the top as one block that draws its
total. In shift_top the partitions stand idle (partition case idle).

Drop maps
---------

Each map shows the case's worse rail at the top (left) and inside the
partition (right), each on its own scale. Standard cells are drawn as
tiles at the worst drop within them. Each partition and each SRAM is
filled at the drop of its own supply node, so at the top a partition
shows the drop at its pins.

.. figure:: images/ir_func.png
   :width: 100%

   Functional case. Generated by scripts/ir_map (``make ir_maps``) from
   run release-4.

.. figure:: images/ir_shift.png
   :width: 100%

   Worst shift case (shift_top, VSS). Generated by scripts/ir_map
   (``make ir_maps``) from run release-4.

Model
-----

=============== ==========================================================
item            model
=============== ==========================================================
layouts         the routed partition, and the top after its hold ECO, as
                DEF
solver          OpenROAD's static grid analysis (analyze_power_grid), one
                run for each rail and case, with no Liberty read, so that
                only the powers given are drawn
resistance      the platform's wire and via values for M1 to M7 and V1 to
                V8, and the extraction rules' values for M8 and M9
bumps           signoff/cau_top.bumps.toml, with 360 VDD and 340 VSS feed
                points on the M9 straps under the 20 um pads of the
                50 um array, each an ideal source at 0.7 V (VDD) or 0 V
                (VSS)
partition       solved alone, fed at its own M6 supply pins as ideal
                sources
top             each partition is one block that draws its case's total
                at its supply pins
macros          4 mW for an active 256x128, 2.5 mW for an active 256x64,
                0.2 mW for an idle macro
cells           Liberty at the typical corner (0.7 V, 25 C), with the
                extracted parasitics
=============== ==========================================================

The drop at a partition's cells is the top's drop at the partition pins
plus the partition's own drop, so the sum of the two is held to 3%. The
sum takes the worst point of each level, which need not lie over the
same partition cell, so it errs high.

Assumptions and what was not run
--------------------------------

* Every figure is an estimate. The SRAM models carry no power, so the
  SRAMs take the specification's estimates, and the cells' power rests on
  the typical Liberty.
* The workload simulation has no delays, so glitches are not counted.
  Every net is taken at a duty of one half.
* The shift cases take the 50% toggle as stated, not from a simulation of
  shift. The top's group takes every clock tree cell of the top, those
  that feed the partitions' clock pins included, so shift_top errs high
  and the partition cases leave those few cells out at the top.
* Taken as shares of the slow corner's 0.63 V, the same drops in
  millivolts would be 1.11 times larger. The functional case on VDD
  would then be 1.554% at the top, 0.360% in the partition and 1.914% in
  all, still within every limit.
* Only the static drop is solved. The dynamic drop, decoupling and
  current density were not analysed.
* The sign-off's own ir check judges 1.0 times the workload's average
  power against its own bar, and adds its macro powers to the SRAM
  models' Liberty power. Its figures stand in the sign-off's reports and
  are not the hand-off figures.

Running it
----------

``make ir_cases`` runs the workload on the final netlists (``ir_peak``)
and then solves every case. It uses four threads at most, takes about
25 minutes, and holds a dump of about 5 GB under ``build/checks`` while
it counts. Pass ``IR_RUN=NAME`` to name the run in the table. The table
of figures, with the layouts, the bump file and the macro powers it
used, is written to ``build/checks/ir_cases/figures.tsv``, and the check
fails when any drop is over its limit. ``make ir_maps`` then draws the
two maps with KLayout's Python. ``make ir_cases_cases`` shows the check
failing on a bump file without VSS and on a dump whose cost stream never
starts.

Run release-4 ran the check in make final-checks on the signed-off
layouts, with the sign-off's instance power of each level's whole run on
the same layouts (``IR_PART_POWER`` and ``IR_TOP_POWER``). Without those
files the functional case takes the cells' Liberty power in the peak
window itself, and the table says so.
