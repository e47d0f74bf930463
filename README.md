# Cost-aggregation unit

The cost-aggregation unit (CAU) of a stereo depth SoC aggregates one propagation pass of a
64-disparity cost volume at a time, in ASAP7 at 900 MHz. Each pixel's 512-bit cost vector enters on
the west edge and leaves 14 core cycles later on the east edge as a weighted sum of its own cost and
its left, upper and upper-left neighbours' aggregated costs, with weights normalized from learned
affinities. Four identical hardened partitions (`cau_part`, 16 disparities and five 256x128 SRAMs
each) stand around a band of top logic (`cau_top`) that holds the input spine, the affinity buffer
(five 256x64 SRAMs) and normalizer, the output gather, the AHB-Lite registers, the memory BIST
controller and an IEEE 1149.1 TAP. Scan shift and capture use five staggered clocks.

![Signed-off top: four partitions around the band of top logic and SRAMs](doc/images/cau_top_layout.png)

**Status: release 1.5 (dc4e979), a signal-integrity ECO on the release 1.4 top, signed off by the
sign-off command at both levels but not on the project's crosstalk and glitch bars.** The ECO sizes
30 drivers in place and routes 47 victims again under a rule of twice the spacing on M4 to M7, with
no cell added and every clock net as 1.4 routed it (runs/si-eco-plan.rst, runs/si-eco-1.rst). Under
the coupling estimate (couplings twice on the late side and not at all on the early side) the top's
setup failures fell from -114.7 ps to -26.1 ps on eight ends, but hold still fails (-35.7 ps),
because its loss is on the clock trees, and six nets still peak above 25% of VDD in the glitch
estimate. The router's own windowed crosstalk terms cannot read the extraction's couplings. A clean
clone of dc4e979 ran `make signoff SIGNOFF_ARGS=--release` in 3 h 34 min (runs/release-7.rst):
SIGNOFF PASS for the partition (31 checks) and the top (32 checks), every layout equal to the
working build's, and every project check passing but the crosstalk estimate, the windowed estimate
with its bad cases and the glitch estimate, which stand in signoff/pending. The run exits non-zero
on those alone. The commit holds the layout of 95dd85a; later commits change records and
documents only. The partition is that of release 1.2 in all four instances, and the register slave
and the TAP are revision 2 (doc/interface.rst, section Revisions). Earlier releases are 1.0
(726835d), 1.1 (db56286), 1.2 (32354df), 1.3 (565949e) and 1.4 (872423b), each described in
doc/releases.rst. What is still open is listed at the end. Each figure below names the run that
made it and that run's commit.

![Release 1.5: the cells that the signal-integrity ECO sizes and the nets that it routes again, marked](doc/images/cau_top_eco_si.png)

## Targets and results

| target | limit | partition | top | run @ commit |
|---|---|---|---|---|
| signal-integrity ECO on the 1.4 top | no cell added, at most 40 sized and 40 moved, at most 250 nets routed again (goals); every clock net as 1.4 | | 0 added, 30 sized, 19 moved; 169 nets, 0 clock nets | si-eco-1 @ 95dd85a |
| masks that change | any layer (recorded only) | | base layers under the sized cells, M1 to M7 (make mask-diff-si) | si-eco-1 @ 95dd85a |
| setup at SS, 5% OCV, extracted | >= 0 (top: +30 ps kept) | +29.6 ps | +54.2 ps | release-7 @ dc4e979 |
| hold at FF and SS, every mode | >= 0 (top: +5 ps kept) | +5.3 ps | +8.6 ps | release-7 @ dc4e979 |
| flat timing, four modes at SS and FF, hand-off constraints | setup >= +20 ps, hold >= +4.8 ps, no port-to-port path | | whole unit: setup +26.9 ps (func, SS), hold +5.3 ps (FF); no port-to-port path | release-7 @ dc4e979 |
| agg_data output hold at FF, flat | >= +10 ps from the top's reference register and from the whole unit's | | +42.1 ps and +36.6 ps (agg_data[182]; see open items) | release-7 @ dc4e979 |
| scan_en at the partitions' pins, capture, flat | 1.0 to 12.0 ns, SS and FF | | 1.01 ns (u_part3, FF) to 11.20 ns (u_part0, SS) | release-7 @ dc4e979 |
| timing models against the routed block, every port, three corners | hold within 5 ps, setup within 5 ps and 1% | func, shift and capture pass | func, shift and capture pass | release-7 @ dc4e979 |
| scan shift through every chain, staggered clocks | every chain | | 8 chains of 1,996 to 2,000 flops; the top's segments 810, 810, 809, 810, 809, 810, 809, 810 | release-7 @ dc4e979 |
| capture cycle, captured bits equal to the reference | every bit | | 63,908 of 63,908 | release-7 @ dc4e979 |
| reset check, four states | no control output unknown | | pass, REFUSED known after each reset | release-7 @ dc4e979 |
| throughput | >= 409.6 Mpixel/s | | 450.0 Mpixel/s | release-7 @ dc4e979 (bench) |
| latency | <= 16 cycles | | 14 cycles | release-7 @ dc4e979 (bench) |
| core-domain skew, func, flat | <= 100 ps | | whole unit: 47.7 ps (SS), 30.3 ps (FF) | release-7 @ dc4e979 |
| skew within each shift group, flat | <= 100 ps | at most 26.0 ps | 47.7 ps (scan_clk_top, SS) | release-7 @ dc4e979 |
| shift-edge separation at the flops | >= 1.5 ns | | 1.85 ns (SS), 1.91 ns (FF) | release-7 @ dc4e979 |
| partition insertion at SS | <= 250 ps | 153 to 207 ps | | release-7 @ dc4e979 |
| top standard cells, spares included | <= 27,000 (goal) | | 22,693 | release-7 @ dc4e979 |
| top cell area | <= 4,300 um2 (goal) | | 3,714 um2 | release-7 @ dc4e979 |
| repair cells at the top, by the net each drives | <= 7,000 | | 3,691 | release-7 @ dc4e979 (census) |
| hold cells (every cell inserted for hold) | < 10% of cell area; top at most 2,000 and 4% | 1,470, 4.03% | 1,725, 3.34% | release-7 @ dc4e979 |
| spare cells at the top | about 1% of its cells | | 220 left of 235 (15 used by revision 2) | release-7 @ dc4e979 (census) |
| SLVT share | <= 35% of cells | 8.69% | 0.19% | release-7 @ dc4e979 |
| partition utilization (core outside the macros) | 53% +- 0.5 | 52.9% | | release-7 @ dc4e979 |
| outline | 13,650 / 85,100 um2 | 153.684 x 88.56 um (13,610 um2) | 340.384 x 249 um (84,756 um2, 1.37:1), pins as release 1.2 | release-7 @ dc4e979 (frozen) |
| top channels | <= 12 um | | 11.0 um across, 10.94 um up and down | release-7 @ dc4e979 (floorplan) |
| static drop, sign-off (1.0x workload) | 0.5% / 2.5% | 0.236% | 1.72% | release-7 @ dc4e979 |
| static drop, functional case (1.25x peak), top + partition | 2.5% + 0.5% = 3% per rail | 0.324% (VDD) | 1.392% (VDD), sum 1.716% | release-7 @ dc4e979 |
| static drop, five shift cases, worst | 2.5% + 0.5% = 3% per rail | 0.174% (VDD, shift_part0) | 0.453% (VSS), sum 0.456% (shift_top) | release-7 @ dc4e979 |
| power, workload at TT | <= 199.0 mW (goal) | 40.0 mW | 196.5 mW (all levels) | release-7 @ dc4e979 |
| cells | 50,000 / 34,000 | 16,941 | 16,070 of its own, synthesized | release-7 @ dc4e979 (size) |
| DRC, LVS | no marker | pass | pass | release-7 @ dc4e979 |
| crosstalk, 2x late and 0x early, every path with a top-level net | setup and hold >= 0 ps, four modes at SS and FF, top and flat | | setup -26.1 ps (8 ends, func SS, flat; was -114.7), hold -35.7 ps (func FF, flat; was -34.3): fails, pending | release-7 @ dc4e979 |
| crosstalk, windowed, every path | >= 0 ps, top, partition and flat | not made | not made: the router's terms ignore the SPEF's couplings (tool row, pending; tried again on 1.5) | crosstalk-windowed-1 @ 324282c, release-7 @ dc4e979 |
| glitch, clock, reset, test and TAP nets | <= 25% of VDD | under 25% in the partition with the top's drivers | 6 nets above, worst 44.6% (was 26 nets, 43.0%): fails, pending | release-7 @ dc4e979 |

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the sign-off command
`signoff`, and the synthesis, layout, simulation and equivalence tools listed in tools/README.rst,
which says which tool runs each step. tools/ also holds the flow's tool-specific parts (synthesis
script, make rules, hooks). `signoff` is the project's sign-off, and only its SIGNOFF PASS counts as
signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the testbench on the RTL at both levels, coverage, mutants, the partition through global placement with its checks and equivalence, the early constraint checks and the project's own checks on their bad cases |
| `make route-part`, `make eco-scan-en-part`, `make final-top`, `make eco-top`, `make power-recovery-top` | each level to GDS, the release 1.2 ECO stage on the routed partition with its views and GDS, on which the top is placed, and the top's hold ECO and power recovery stages on its routed database |
| `make signoff` | both levels from a clean checkout to GDS, the ECO stages, the hand-off views, the whole sign-off at each (`SIGNOFF_ARGS=--release` for the release bars), and the project's own checks on the signed-off layouts |
| `make eco-src`, `make synth-eco` | the patches in eco/ applied to a copy of rtl/ and tb/ in build/eco/src, and the synthesis of that copy's top |
| `make eco-rev2-top` | the release 1.4 metal-only ECO on the routed 1.3 top, from eco/rev2_map.tsv, into build/cau_top/eco_rev2 |
| `make bench-eco`, `make coverage-eco`, `make mutants-eco` | the patched testbench, its coverage and mutants on the patched RTL |
| `make eco-si-top`, `make eco-si-sizes` | the release 1.5 signal-integrity ECO on the 1.4 top from eco/si_fixes.tsv, into build/cau_top/eco_si, and the driver sizes that the coupling estimate asks for |
| `make crosstalk`, `make crosstalk_split`, `make crosstalk-windowed`, `make glitch` | the 2x/0x coupling estimate with its bar, its clock and data split, the windowed estimate and the glitch estimate |
| `make mask-diff`, `make mask-diff-si` | the 1.3 and 1.4 GDS compared layer by layer, and 1.4 against 1.5 for the record |
| `make handoff`, `make views` | the hand-off views into build/handoff, and their LEF and Liberty into views/ |
| `make final-checks` | the project's own checks on the signed-off layouts, the scan shift and capture simulations among them |
| `make bench`, `make picture` | the testbench on the RTL at both levels, and the layout pictures |

`build/` holds every result and is not committed. Each stage is keyed to the content of its inputs
(runs/stamps-1.rst), so a new checkout over a kept build folder reruns only what changed. doc/ holds
the specification, the interface, the integration notes with the hand-off views, power integrity,
the design review and the [release notes](doc/releases.rst), which also give release 1.3's figures
against 1.2 and its cell counts.

## Open items and weaknesses

* Crosstalk is estimated, not signed off, and release 1.5 misses the project's crosstalk and
  glitch bars (signoff/pending). Under the 2x/0x estimate, hold fails in every mode and corner,
  worst -35.7 ps flat (func, FF), from the partitions' out_cost into u_gather, on scan hops, at the
  affinity and AHB-Lite inputs and at the affinity SRAMs' pins. crosstalk-3 puts that loss on the
  clock trees, and routing the top's clock nets again under the wider spacing moved their latencies
  and broke 1x hold (-19.0 and -6.8 ps), so they keep their 1.4 wiring. Setup fails on eight ends:
  u_part3's lockup latches to scan_out[7] and [4] (-26.1 and -17.6 ps, behind the partition's
  DLLx1) and u_aff_buffer.upper_valid into u_normalizer.magnitude_tag (-8.2 ps). The lane paths
  inside the partitions (-11.5 ps) have no bar and were not changed (runs/si-eco-1.rst).
* The ECO made two things worse under the estimate. The scan_out[7] path met it in 1.4 and fails in
  1.5, because two nets that the stage routes again without the rule (net6045, net5476) came back
  with about 4 fF more coupling each; of the 122 nets so routed, 50 gained coupling. And the clock
  nets, which keep their wiring, gained new neighbours (coupling 528 to 566 fF), so hold fails on
  more ends (func FF flat: 658 to 794 barred). An attempt made after the release run had started
  (3h: the routed nets kept one more spacing off the held clock wiring) read setup -19.4 ps, hold
  -31.8 ps on 657 ends and 3 glitch nets, and is not in release 1.5, since it needs its own sign-off
  and release run (runs/si-eco-1.rst, doc/design_review.rst R44 and R45).
* The windowed estimate (`make crosstalk-windowed`) fails as a tool row: the router's crosstalk
  terms give the same slack with every coupling of the read SPEF grounded, and with the coupling
  terms on they also raise the hold requirement of port-fed registers (runs/crosstalk-windowed-1.rst).
* Six nets peak above 25% of VDD in the glitch estimate: the core reset's branches into the
  partitions' rst_n (44.6%, set by the partition's own 13.5 fF stub, which a partition ECO would
  have to space), two scan_en branches (27.3% and 26.3%), a reset branch (25.6%) and a gather clock
  root (25.3%). The estimate sums every aggressor at once and leaves out the receivers' noise
  immunity (runs/glitch-1.rst).
* The signal-integrity ECO's record was written after its attempts had run, not before. The stage
  routes the neighbours whose M1 and M2 wiring lies over a sized cell again whole (95 nets).
* The ECO's scratch routing excuses, before the splice, the router's markers between a branch and
  the net that it joins and at the line ends that an anchor cuts into a held wire. The sign-off's
  routing and DRC checks of the spliced layout are what judge them. The scratch session needed M1
  for two new nets on adjacent pins, and _07535_, which lost a pin, is routed again whole on M1 to
  M4 (runs/eco-rev2-1.rst).
* The 1.4 LEF has the same pins, shapes and obstructions as the 1.3 LEF, with the pins in another
  order, since the ECO's database is read back from its DEF.
* The changed-module mutant draws of the patched bench run from a committed configuration
  (`make mutants-eco-changed`, 10 minutes, outside the sign-off): 28 of 30 and 19 of 20, and 27 of
  30 and 20 of 20 with seed 2. The capture simulation holds rst_fabric_n high, so REFUSED's reset is
  checked by the reset check alone. The bench patch's pass-end check now runs each pass end twice
  from one clock phase and needs exactly one STATUS read with BUSY 0 in each pair, shown on the RTL
  only (runs/bench-rev2-2.rst).
* The scan_en multicycle in capture rests on the scan protocol's dead cycles. The capture simulation
  asserts them for its own program and checks the captured values, but it runs without delays, so it
  checks function and the stagger order, not timing. The SRAMs' read words and the off-chain flops
  are set alike in both of its simulations, and only captures with the TAP in reset were run
  (runs/capture-sim-1.rst). The chain hops into the partitions have a multicycle of two core cycles
  in func and mbist, proved false there by the equivalence with scan_en at 0 (specification, Test).
* The partition's scan_en budget (1.0 to 12.0 ns) was set on the top's tree of release 1.1. The 1.3
  tree reaches the partition pins between 1.03 and 11.26 ns as the partitions' constraints count it,
  at SS and FF (flat timing in release-4), and 7.0 ns of setup slack remains inside the partition
  (runs/models-2.rst). The early end is met with 13 ps to spare on the 1.5 top (1,013 ps at u_part3,
  FF; 1,029 ps in 1.4 and 1.2, release-7), and the tester's 1 ns minimum sets it.
* The models' setup arc of scan_en from tck subtracts the block's tck latency, which the block's
  bound ignores, so it reads about 170 ps looser than that bound, against 8.86 ns of slack. The
  hand-off drops only the setup and hold tables that the block does not time, not delay arcs
  (runs/models-2.rst). The timing model check compares every port and the clock tree arcs, but not
  tck's negative-unate clock tree arcs or the pulse-width and period arcs (runs/models-1.rst).
* Hold margins are the 10 ps hold uncertainty plus +5.3 ps in the partition, set by scan-data hops
  from the free to the gated branch of its tree, and +8.6 ps at the top. Flat, the worst hold is
  +5.3 ps (FF, every mode), inside a partition. The cost input and agg_data output registers are
  clocked at the mean arrival, so each cost_data bit keeps one or two delay cells. Leading the input
  registers' clock only moved their hold into the spine's next stage, and leading the spine's three
  stages together slowed the whole tree (runs/top-layout-1.rst).
* The repair plan counted 299 repeaters on the 1.2 top's routes. On the new placement the placer
  spreads the register stages along the buses, and only two point-to-point nets exceed the plan's
  215 um spacing. The repeater stage placed two, and the setup repair after the clock tree took both
  out again as buffers that did not pay, so the signed-off top holds none (runs/top-layout-1.rst).
* The census counts a buffer by the tree that it drives, so the top's 490 scan_en buffers, which the
  repairs name, are scan, and the top has 3,691 repair cells, 4,180 by name (runs/census-2.rst).
  The 15 spares that revision 2 uses count as logic. The
  power recovery swapped 138 cells and saved 6 uW at TT. The top's SLVT share was 0.86% before it,
  and downsizing would save at most 0.085 mW, for nets routed again (runs/power-recovery-1.rst).
* The placed check of the top passes an unclocked flop only when the spare list holds it as a spare
  with its clock's tie, as for the 35 spare flops left, and runs in `make final-checks`.
* The partition keeps four mutants that its bench does not catch: the clock inverted at two clock
  gates, and write_pending stuck at 1 in the row buffer (two draws). Each differs from the design
  only while scan_en is high in a mission mode, which the specification excludes
  (runs/mutants-1.rst). The mutants check passes its bars at 93% and 90%.
* The top's clock report (`make clock_report_final`) gives 69.6 ps of core skew at SS where the flat
  timing gives 47.7 ps (release-7), because it takes the latest late arrival less the earliest early one over
  the lockup latches and SRAMs too (runs/models-1.rst). The flat timing judges the skew target.
* The agg_data output hold from the whole unit's reference reads +36.6 ps on 1.5 and +19.3 ps on
  1.4 on the same path, because that reference is the register nearest the mean clock arrival, and
  the ECO moved it from a partition flop to a top flop (runs/release-7.rst, R46).
* The SRAMs have a typical timing view only, derated by 10%, and the drop figures rest on the
  specification's estimated SRAM powers, so figures built on either are estimates. The sign-off's
  DRC samples a share of each die's windows.
* No locked limit was found to misstate the requirements.
