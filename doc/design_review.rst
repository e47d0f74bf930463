Design review
=============

The plan was reviewed from the requirements and the plan alone, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that
covers it. Runs of the testbench are named by their plusargs. Rows R13 to
R16 come from a second reading of the plan, rows R17 to R19 from the
hand-off of release 1.1, and rows R20 to R29 from the new top layout of
release 1.3. Rows R25 to R29 are the review of that layout's work order
(its items W1 to W5). Rows R36 to R40 are the review of the
signal-integrity ECO's work order (its items S1 to S5), and R41 to R46 come
from that ECO's runs. Rows R47 to R51 are the review of the work order of
release 1.6 (its items T1 to T5), and R52 to R57 come from its runs.
Rows R58 to R60 come from the reset repairs, R61 from the runs of
release 1.7, and R62 from a reading of the interface against revision 1.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Beats 3 cycles apart are legal. With one shared loop register per
       lane, disparity d0 of the next pixel reads d1's result as its left
       neighbour, and the error runs down the line.
     - high
     - Each disparity's loop result has its own register, cleared at line
       start; the lane's phase starts with each beat.
     - bench run with random gaps of 2 to 7 cycles, latency checked on
       every beat
   * - R2
     - A reset of one domain alone leaves the other domain's START toggle
       and FIFO pointers, so a pass arms by itself or old FIFO words are
       read again.
     - high
     - Every structure that spans both domains is held in reset while
       either reset is asserted, through synchronized copies; minimum
       reset lengths count both synchronizers.
     - bench run with each reset alone in mid-traffic at its minimum
       length, in each cycle of a transfer, from a random start state
   * - R3
     - trst_n low with tck stopped leaves the TAP and MBIST_CTRL in their
       power-up state, and a random run bit can start BIST in function.
     - high
     - TAP and MBIST_CTRL use asynchronous-reset flops on trst_n, off the
       chains; a synchronized copy stops BIST; BIST starts on Update-DR
       only.
     - bench run with trst_n pulsed with tck stopped and in mid-BIST; the
       four-state reset simulation
   * - R4
     - An AHB write in the first fabric cycle after reset ends is lost
       while the slave is held by a release synchronizer.
     - high
     - rst_fabric_n is released synchronously by the SoC, timed as a fabric
       input and used directly; only its copy into clk_core is
       synchronized.
     - bench run with an access in the first cycle after each reset, for
       AHB-Lite, the affinity stream and the cost stream
   * - R5
     - Shift edges 1.6 ns apart with 100 ps skew and 5% OCV come out
       1.47 ns apart at the flops, and falling edges land 0.2 ns from
       another group's rising edge.
     - high
     - Rising edges at 0, 2, 4, 6 and 8 ns with 50% duty: every falling
       edge is 1 ns from any rising edge, with 500 ps left per step.
     - project script for shift-edge separation at SS and FF; staggered
       shift simulation through every chain
   * - R6
     - The top's shift group spans the core and fabric trees, which
       nothing balances: 150 to 200 ps apart, over the 100 ps group limit.
     - medium
     - The fabric tree is built to the core tree's insertion, and the top
       group's skew is judged as one group in shift.
     - project skew script per shift group at both corners; shift hold at
       FF
   * - R7
     - The kit's SRAM models OR a write into the old word, so March C-
       fails on every macro and the buffers read the OR of old lines.
     - high
     - The project's own models of both macros (overwrite, read data after
       the edge, unknown after an idle cycle) are used in every
       simulation.
     - bench MBIST run passing on 25 macros, the same run with a planted
       fault, and multi-line passes checked against the model
   * - R8
     - An affinity buffer that fills no faster than it drains underruns
       for the rest of the pass after any stall.
     - high
     - Reads take the port first and writes use every free cycle; the
       buffer refills about twice as fast as it drains; LINE0_READY tells
       the SoC when to start.
     - bench run with a stalled affinity source, ending with the right
       UNDERRUN_COUNT and recovery within two lines
   * - R9
     - A STATUS read right after START returns idle when BUSY comes back
       through two handshakes, and a driver issues the next START
       mid-pass.
     - medium
     - BUSY is set on the fabric side when START is accepted and cleared by
       the core's done token; START while BUSY gets ERROR.
     - bench run reading STATUS right after START and writing START while
       BUSY
   * - R10
     - LANES = 4 gives 225 Mpixel/s against the 409.6 that four passes at
       100 frame/s need.
     - medium
     - LANES = 8 is kept; an off-estimate cell count corrects the planned
       size, not the function.
     - first synthesis cell count in the run records; the workload's
       FIGURE mpixels_per_s
   * - R11
     - 256x64 SRAMs turned on their side put their M4 supply stripes
       parallel to M5 and M7, which the top's grid never crosses.
     - medium
     - The band keeps its SRAMs upright (R0 or MY), with the top's own M1
       rails and M5 and M6 straps over them.
     - first placed top: orientation in the floorplan check script; grid
       connection of every SRAM supply pin in the sign-off
   * - R12
     - With a VDD/VSS checkerboard each rail's bumps are 71 um apart, and
       the top's mesh drop roughly doubles against a per-rail array.
     - medium
     - Drop budget 2.5% at the top and 0.5% in a partition; bumps modelled
       as feed points under a 20 um pad on M9.
     - sign-off drop at both levels; the project's IR script for the
       functional case and the five shift cases
   * - R13
     - The affinity stream has no pass boundary. Late beats of one pass
       are taken into a free slot after BUSY clears, and the next pass
       uses them for its first pixels, with every weight shifted and
       UNDERRUN_COUNT 0.
     - high
     - aff_ready stays low until START is accepted, and a pass takes
       exactly N*ceil(L/2) beats; a late beat of an underrun pixel is
       discarded; the pass ends only after its last affinity beat.
     - bench underrun run followed by a second pass, and the register run
       checking that aff_ready is low before START and after the pass's
       last beat
   * - R14
     - Capture timed with the five scan clocks aligned hides hold races
       between groups: a tester channel 150 ps late on scan_clk_p0 lets
       u_part0 capture the spine register's new value.
     - high
     - Capture uses the same staggered waveforms as shift (0, 2, 4, 6 and
       8 ns). A core path of 1.11 ns fits the 2 ns step, and no hold race
       remains between groups.
     - capture constraints with the staggered clocks; capture hold at FF
       in the sign-off
   * - R15
     - No clock insertion budget: a partition with a 300 ps tree signs off
       alone and leaves too little for the top's route to the east
       registers within the 100 ps skew limit.
     - medium
     - Port delays count from the mean clock arrival at the port
       registers. The partition's insertion is held to 250 ps at SS, and
       the top's tree is balanced to it.
     - project insertion and skew script on the routed partition and the
       flat top
   * - R16
     - An asynchronously asserted core reset reaching synchronous D-pin
       logic can put agg_valid into a metastable state, and registers see
       the reset a cycle apart.
     - medium
     - rst_core_n passes both edges through an ordinary two-stage
       synchronizer on clk_core, and the reset's minimum length counts it.
     - bench reset run (reset in mid-traffic); the reset crossing in the
       sign-off's crossing check
   * - R17
     - The partition's scan_en pin drives four SE pins and an inverter with
       no buffer, so its own capture constraints hold scan_en at 0 and its
       capture model has no scan_en arc. An integrator who times the unit
       from the views cannot close scan_en at the partition boundary.
     - medium
     - A buffer at the pin, added by a layout ECO on the routed partition
       of release 1.0 (one cell, two nets routed again). The partition's
       capture constraints let scan_en switch, with a budget of 1.0 ns to
       12.0 ns at its pin and the dead-cycle multicycle, and its capture
       models carry scan_en setup and hold arcs at every corner.
     - the partition's sign-off (frozen, goals, electrical, slack in
       capture) and the model check of its capture models at three
       corners
   * - R18
     - The top's capture models carry a hold arc of scan_en against tck,
       which the block does not time, because the model writer leaves out
       the false hold path of that crossing. A model user would see a hold
       check that no silicon has.
     - low
     - The hand-off drops every setup and hold table for which the routed
       block times no path, and lists it in the model's header.
     - the model check on every model of both levels, and its bad case of
       a model that keeps such an arc
   * - R19
     - The scan_en multicycle in capture rests on the dead cycles of the
       scan protocol, and no bench or script plays a capture cycle.
     - medium
     - A capture-cycle simulation of the final netlists, top and four
       partitions with the five staggered clocks, compared bit by bit with
       the synthesized netlists loaded by name. Assertions fail the run
       when scan_en changes outside a dead cycle or a scan clock rises
       within the protocol's window of a change.
     - make capture_sim_final in make signoff, and make capture_sim_cases
       on a program that breaks the protocol and on a wrong expected bit
   * - R20
     - The router's repair cures nets into and over hardened blocks, and
       long nets, against switching neighbours by default. On the 1.2 top
       it put 9,771 buffers into 8,100 nets for one slew violation, and
       the top grew to twice its logic.
     - high
     - The cures are turned off for the top (tools/README.rst, Repair
       settings of the top); the sign-off times no crosstalk, and slew,
       load and timing are still repaired.
     - top-layout-1 (runs a to m), census on the final top in release-4
   * - R21
     - Every cost input needs 40 to 50 ps of hold at FF, because its
       budget counts from a reference register and a port path gets no
       common-path credit. Plain buffers padded it with five cells a bit.
     - medium
     - The top's hold repair takes the kit's delay cells, and a trim stage
       takes back what the repair puts past its margin. Leading the input
       registers' clock was tried and left out: the spine's stages carry
       no logic to absorb the skew.
     - top-layout-1 (runs b, d, i, k, l), census and shares in release-4
   * - R22
     - The hold repair of the global routes started from the reference
       register chosen after the tree, whose arrival the routes moved.
     - low
     - The constraints are read again before the repair, so that the port
       budgets count from the register nearest the mean on those wires.
     - top-layout-1 (run g)
   * - R23
     - A later metal-only fix needs spare gates near the logic that it
       mends.
     - medium
     - 235 spare and tie cells in seven clusters over the top logic, fixed,
       tied and off the chains, listed in the integration notes.
     - the spare cells check in the flow and its bad cases, census class
       in release-4
   * - R24
     - Leakage of cells that have slack is spent for nothing.
     - low
     - A power recovery stage swaps cells to a slower flavour where every
       mode keeps its margins, and leaves the trees alone.
     - power-recovery-1, the stage's log in release-4
   * - R25
     - Census classes, hold share and flat margins written as sign-off
       goals: the sign-off measures no such figure, so its goals check
       fails (W1).
     - high
     - Goals only on the sign-off's own figures (placed_cells,
       cell_area_um2, power_mw); the rest are bars of the census, shares
       and flat timing, each with a bad case.
     - the 1.3 top's sign-off goals and the checks' bars in release-4,
       their bad cases in checks-bars-1
   * - R26
     - A target missed after three attempts stands in the pending list,
       and a pending row keeps the release bars from passing, so the
       clean-clone release run cannot exit 0 (W2).
     - high
     - Targets set where the planned budget reaches them; a missed one
       would be released without the release bars and recorded as open.
       Predictions stand beside the measured figures, not as bars.
     - release-4
   * - R27
     - Predicting the power saving from the removed buffers' whole
       instance power counts their output nets' switching, which the
       driver before them still pays, and leaves out the planned repeaters
       (W3).
     - medium
     - The prediction takes internal and leakage power and the input pin's
       load of each removed cell, less the repeaters' power.
     - repair-plan, and the power table of release-4
   * - R28
     - Folding the aff_ready patches into rtl/ and tb/ makes the ECO copy's
       patch step fail in bench, coverage and mutants, and an empty ECO
       cone fails the 1.1 configuration's frozen exceptions (W4).
     - high
     - The fold commit retires the 1.1 top ECO stage and its configuration
       at the tip, and the bench runs on design.json.
     - make ci in a clean clone of the fold commit (rtl-freeze)
   * - R29
     - A new scan_en tree, or power recovery on it, moves scan_en's
       arrival at a partition pin past the 12.0 ns budget that the
       unchanged partition was signed off with, while the top's sign-off
       still passes on the model's slack (W5).
     - high
     - The power recovery leaves the clock and scan_en trees alone, and
       the flat run reports every u_part* scan_en pin at SS and FF against
       1.0 to 12.0 ns.
     - the flat capture runs in release-4, and the window's bad cases in
       checks-bars-1
   * - R30
     - The ECO stages of 1.1 and 1.2 destroy and route again every net
       that they touch, a clock net on M4 to M7, and the detailed router
       moves neighbouring wires, so a branch to REFUSED's clock pin would
       change M5 and its vias (E1).
     - high
     - Only the new nets and a branch for each net that gains a pin are
       routed, in a scratch session from the DEF in which every other net
       is held as special wiring. The branches are spliced into the 1.3
       DEF, so the nets keep their wiring. Only M1 to M4 are used.
     - the frozen check of the 1.4 sign-off (base layers, M5 to M9 and V4
       to V8 unchanged) and the mask comparison in eco-rev2-1
   * - R31
     - The change needs about 14 logic cells, every logic spare of the ahb
       cluster, with nothing left for an inverted net, a logic 1 or a hold
       buffer, and the next clusters are 140 to 165 um away (E2).
     - high
     - The plan counts the cells before the targets are set, takes the
       inverted scan_en from the scan_en tree, and moves the ID term
       between bits 0 and 1 by rewiring three AO32 gates. No far cell is
       needed, and the fallback is named.
     - eco-rev2-plan; the frozen figures and the spare list of eco-rev2-1
   * - R32
     - REFUSED cleared with DROPPED and UNDERRUN by the core side's reset
       loses a START refused while rst_core_n alone is low, or in the
       first cycle after rst_fabric_n rises (E3).
     - medium
     - Only rst_fabric_n and a W1C clear REFUSED, and a refusal during
       rst_core_n sets it. The interface's rst_core_n row says so.
     - bench-rev2-1 (the reset runs), and the reset check on the 1.4
       netlist in checks-rev2-1
   * - R33
     - A W1C of REFUSED in the same cycle as a new refusal cannot happen,
       since each is the data phase of its own write, so a bench cannot
       make the case and a mutant that lets the clear win cannot be caught
       (E4).
     - medium
     - No rule for that case. The bench writes a refusal right after a W1C
       of REFUSED and a W1C right after a refusal.
     - bench-rev2-1, with the mutants of the changed modules
   * - R34
     - Coupling scaled alike on every net also slows the capture clock at
       2x and speeds it at 0x, which flatters setup and hold, and a Miller
       factor of 0 to 2 assumes comparable slews (E5).
     - medium
     - The late parasitics carry the coupling twice and the early ones not
       at all, and the result is called an estimate.
     - crosstalk-1 (1.3 top) and crosstalk-2 (1.4 top)
   * - R35
     - Two different new nets on the adjacent B pins of one AO32 cannot be
       reached on M2 to M4 when every neighbour is held: the router leaves
       their landing vias at a line end's spacing.
     - medium
     - The scratch session may use M1. A net that loses a pin and whose
       pruned end lands at a neighbour's corner is routed again whole, on
       M1 to M4 alone.
     - eco-rev2-plan and eco-rev2-1
   * - R36
     - The windowed estimate's bad case multiplied one victim's coupling,
       which the timer counts as grounded load, so the path failed under
       the plain reading as well, and the case passed whether or not the
       windows worked (S1).
     - high
     - The bad case moves part of the victim's ground capacitance into
       coupling with each net's total kept, and a second case moves the
       aggressor's window away. Both show that the router's terms do not
       read the couplings, so the check fails and is pending as a tool row.
     - crosstalk-windowed-1 (make crosstalk_windowed_cases)
   * - R37
     - The router's sign-off aim brings a data factor, a stacked-input term
       and no credit between unlike edges that cost about 40 ps on the
       partition's lane paths with no coupling at all (S2).
     - high
     - Fitted terms off and crosstalk terms on. With the terms off the
       run reproduced crosstalk-2's 1x column to 0.01 ps before any
       windowed figure was read.
     - crosstalk-windowed-1 (calibration table)
   * - R38
     - The clock_tree key compares cells, places and sinks, not wires, and
       placement was not kept, so a wider-spacing reroute could push clock
       trunks while the frozen check passed (S3).
     - medium
     - The stage's sign-off keeps placement with the 19 moved sized cells
       under except. Clock nets are held as special wiring while the stage
       routes, and the stage fails unless every net outside the plan,
       the 599 clock nets among them, equals the 1.4 DEF.
     - si-eco-1 (the wiring comparison of make eco-si-top) and the
       stage's sign-off in release-6
   * - R39
     - The crosstalk and glitch bars are the project's own checks, which
       the sign-off never sees, so a missed bar cannot give SIGNOFF OPEN
       with exit 0 (S4).
     - medium
     - A missed bar keeps failing and printing its figure in make
       signoff, stands in signoff/pending under its own key, and the
       release record names it. The windowed estimate fails as a tool row.
     - release-6 and signoff/pending
   * - R40
     - The router's cures against switching neighbours are one
       design-wide switch that cost 9,771 buffers on the 1.2 top, over the
       placed-cell and hold-cell budgets (S5).
     - medium
     - They stay off. The ECO sizes drivers and spaces victims on named
       nets only, and adds no cell.
     - si-eco-plan and si-eco-1
   * - R41
     - The 1.4 coupling record stopped at its failing-path table, and its
       endpoint counts were the 1.3 run's.
     - low
     - crosstalk-2 was completed from the 1.4 run, with the failing ends
       in runs/crosstalk-2-failing.tsv, before the ECO.
     - crosstalk-2
   * - R42
     - Whole clock trees routed again under the wider-spacing rule halve
       their coupling but move the branches' latencies, and 1x hold fell
       to -19.0 ps (M2 to M7) and -6.8 ps (M4 to M7) flat at FF.
     - high
     - The clock nets keep their 1.4 wiring, and hold under the estimate
       stays open.
     - si-eco-1, attempts 2a and 2b
   * - R43
     - Victims routed again under the rule on M2 to M7 fell onto M2, and
       a sized driver that could not fit beside its place was legalized
       34 um away, each making its path slower than before.
     - medium
     - Victims are held to M4 to M7, and sizes that move a cell far are
       taken back (rebuffer3878 kept at BUFx6f).
     - si-eco-1, attempts 1a and 3c
   * - R44
     - Nets that the stage routes again without the rule (nets of sized
       drivers and neighbours over sized cells) can come back with more
       coupling: 50 of 122 gained over 0.5 fF, and the lockup latch path
       to scan_out[7], which met the estimate in 1.4, fails by -26.1 ps.
     - medium
     - Open. The rule on all of them (3f) or on net6045 alone (3g) did
       not help; the stage does not compare a rerouted net's coupling
       with 1.4. Listed in the README.
     - si-eco-1 (section Nets routed again without the rule), release-7
   * - R45
     - The clock nets keep their 1.4 wiring, but the nets routed again
       now run beside some of them: the clock nets' coupling rose from
       528 to 566 fF, and hold under the estimate fails on more ends in
       groups the plan did not touch (func FF flat 658 to 794).
     - medium
     - Open. Keeping the routed nets one more spacing off the held clock
       wiring (3h) cured part of it (-31.8 ps, 657 ends) and is not in
       release 1.5; it needs its own sign-off and release run.
     - si-eco-1, attempt 3h; release-7
   * - R46
     - The whole unit's reference register for the agg_data output hold
       is the register nearest the mean clock arrival, and the ECO moved
       it from a partition flop to a top flop: the same path reads
       +19.3 ps on 1.4 and +36.6 ps on 1.5.
     - low
     - Both figures keep the +10 ps bar. The choice of register was not
       made steadier; the change is recorded.
     - release-7
   * - R47
     - The estimate's hold bar cannot close by the clock rule alone, and
       the gather inputs, affinity stream and SRAM pins lose as much on
       data as on the clock; a +5 ps hold margin in the repair took
       10,255 hold cells against bars of 2,000 and 27,000 placed cells
       (T1).
     - high
     - The plan budgets each hold group before any layout run and says
       that the estimate's hold bar stays open: closing it would take
       about 2,000 more hold cells. The hold repair keeps the 1.3 margins.
     - si-layout-plan (Hold budget); checks-16-1 (-33.0 ps flat, 1,717
       hold cells)
   * - R48
     - The tree builder gives no rule where fixed wires leave no room, the
       global router can drop a rule and leave it bound, and in 1.5 4 of
       47 ruled nets came back with more coupling (T2).
     - high
     - The plan counts tracks by region; the rule check fails on a rule
       given up in the logs, a planned net without its rule, off its
       layers or written mostly as taper, and a ruled net above its
       class's coupling share, each with a bad case.
     - rule_check and rule_check_cases in final-checks-16; checks-16-1
   * - R49
     - Parasitics estimated before detailed routing hold no couplings, so
       the estimates cannot judge placement or global route, and the
       glitch estimate reads 0% on such a SPEF and passes (T3).
     - medium
     - The rules were judged at global route by overflow and 1x timing,
       and by the estimates on extracted, routed layouts only. The glitch
       estimate fails on a SPEF without couplings.
     - top-layout-2; glitch_cases and glitch_small_cases (no_coupling)
   * - R50
     - Stronger, spaced scan_en drivers make scan_en earlier at FF,
       against the partition's 1.0 ns budget (T4).
     - medium
     - The plan predicted the window. The 1.6 top reaches the u_part*
       pins between 1.08 ns (u_part3, FF) and 11.80 ns (u_part0, SS),
       with no delay cell needed.
     - flat_timing in checks-16-1
   * - R51
     - The partition ECO changes rst_n's pin capacitance by far more than
       the views' 1% tolerance, so the earlier configurations that check
       the committed views would fail (T5).
     - medium
     - Release 1.6 has its own committed views (views/1.6) and hand-off
       folder (build/handoff-1.6) for both levels, so the 1.2 and 1.5
       configurations still check their own.
     - doc/releases.rst; the 1.6 sign-off's rebuilt check
   * - R52
     - The plan's count of free tracks took M2 and M4 over the SRAM row as
       free, but the SRAMs block M1 to M4 and the partitions M1 to M6, so
       M6 is the only layer along the band there. A rule of twice the
       spacing on the buses made global routing give up 1,403 rules.
     - high
     - The buses keep a driver floor without a rule, and every net over
       40 um gets a floor. Setup under the estimate closes without the
       bus rules.
     - top-layout-2 (runs a to g)
   * - R53
     - The work order says that no net of the 1.4 top carries a rule, but
       the tree builder gave its default rule (twice the spacing) to 240
       of its 599 clock nets, whose coupling share (24.8%) was the same as
       the unruled ones' (26.0%).
     - low
     - Recorded in the plan. The 1.6 tree is built without the builder's
       rule and takes the plan's rules level by level.
     - si-layout-plan (Starting point)
   * - R54
     - The global router counts twice and three times a layer's spacing
       as the same two tracks, so a plan that prices a rule by its spacing
       overstates the cost of three times.
     - low
     - The trunk and branch nets take three times the spacing.
     - top-layout-2 (runs i and j)
   * - R55
     - The estimate's figures move by 10 to 20 ps between layouts that
       differ in a few dozen nets, because the tree, the repairs and the
       hold cells change after each table change.
     - medium
     - Only effects that held across several runs were taken, and the
       record names the single placement that every run shared.
     - top-layout-2
   * - R56
     - The router wrote two scan_en nets under SIG_S2 wholly as taper,
       without a message that it gave the rule up, and one of them is the
       worst glitch net (34.9%).
     - medium
     - Open. The rule check fails on them; a scripted ECO on the routed
       top would route them again.
     - checks-16-1; rule-check and glitch in signoff/pending
   * - R57
     - The crosstalk summary read an end printed at -0.00 ps as met, so
       the split's shift run at FF counted 302 failing ends and listed
       301, and failed on its own consistency check.
     - low
     - The sign of the printed slack decides.
     - crosstalk_split in checks-16-1
   * - R58
     - rst_core_n falls between clk_core edges; a START whose data phase
       ends 4.5 to 8.5 ns later, and an affinity beat at up to 10.5 ns,
       are still taken, although the pass control and the FIFO reader
       have been in reset since the third clk_core edge. The START reads
       back OKAY, BUSY 1 and REFUSED 0 and is lost.
     - high
     - The fabric crossing register and aff_ready take rst_core_n at the
       next clk_fabric edge, before the core side enters reset, and leave
       reset through the synchronizer as before.
     - reset runs of the bench; reset-repair-1
   * - R59
     - Five tck cycles with TMS high put the TAP in Test-Logic-Reset with
       a BIST running; the run goes on, holds the affinity SRAMs, and a
       pass started then uses the default weights.
     - high
     - A TAP register low in Test-Logic-Reset stops the BIST through the
       synchronizer and clears MBIST_CTRL as trst_n does.
     - mbist run of the bench; reset-repair-1
   * - R60
     - The top laid out again for the two repairs, with the 1.6 scripts,
       misses the flat hold bar on 219 ends, scan_en's window at u_part3
       and the hold-cell bar, which the 1.6 layout meets, because the
       placement moved with the netlist.
     - high
     - The repairs reach the routed 1.6 top as a functional ECO of 19
       cells instead (release 1.7), which keeps 1.6's placement, hold
       cells and margins. The layout from the repaired synthesis, with a
       second hold ECO that closed its flat timing, stays unreleased.
     - reset-repair-1, reset-repair-2
   * - R61
     - The ECO's reset leg through the channel between u_part0 and
       u_part1 (117 um, QUIET_S3) peaks at 27.7% of VDD in the glitch
       estimate, above the 25% bar, since the router took M5, whose
       narrow wire's resistance sets the peak; a BUFx12f driver only
       takes it to 27.0%.
     - medium
     - The plan holds that leg to M6 and M7, within its class's layers,
       and it falls under 19.1%.
     - reset-repair-2
   * - R62
     - The interface said that revision 1 differs from revision 2 only in
       the CTRL write and STATUS, so its reset and TAP rules held for
       revision 1, which keeps both faults of R58 and R59 (rtl/ as
       committed). Releases 1.4 to 1.6 of revision 2 keep them too.
     - high
     - Only release 1.7 is delivered. The interface specifies revision 2
       alone and says so in its section Revisions.
     - the interface
