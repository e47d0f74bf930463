# Cost-aggregation unit

The cost-aggregation unit (CAU) of a stereo depth SoC aggregates one
propagation pass of a 64-disparity cost volume at a time, in ASAP7 at
900 MHz. Each pixel's 512-bit cost vector enters on the west edge and
leaves 14 core cycles later on the east edge as a weighted sum of its own
cost and its left, upper and upper-left neighbours' aggregated costs,
with weights normalized from learned affinities. Four identical hardened
partitions (`cau_part`, 16 disparities and five 256x128 SRAMs each) stand
around a band of top logic (`cau_top`) that holds the input spine, the
affinity buffer (five 256x64 SRAMs) and normalizer, the output gather,
the AHB-Lite registers, the memory BIST controller and an IEEE 1149.1
TAP. Scan shift and capture use five staggered clocks.

![Signed-off top: four partitions around the band of top logic and SRAMs](doc/images/cau_top_layout.png)

**Status: release 1.3 is signed off at commit 565949e.** Its top was
laid out again from the RTL, with the router's repair planned, delay cells
for hold and spare cells, on the release 1.2 partition in all four
instances. A clean clone of 565949e with an empty build folder and the
locked limits beside it ran `make signoff SIGNOFF_ARGS=--release` to exit
status 0: SIGNOFF PASS for the partition (31 checks) and the top (32
checks), and every project check passing (runs/release-4.rst). What is
still open is listed at the end. Each figure below names the run that
made it and that run's commit.

## Release 1.3

Release 1.3 replaces the top's layout. The RTL is that of release 1.1
with its aff_ready change folded into rtl/ and tb/ (runs/rtl-freeze.rst),
and the partition, its views and its GDS are those of release 1.2. The
top keeps the outline, the partition and SRAM positions and every pin of
1.2, which its sign-off checks against the 1.2 top's pins, so its LEF is
a drop-in.

| figure | 1.2 | 1.3 target | 1.3 | where judged |
|---|---|---|---|---|
| top standard cells, spares included | 35,841 | at most 27,000 | 22,693 | sign-off goal placed_cells |
| top cell area | 5,108 um2 | at most 4,300 um2 | 3,713 um2 | sign-off goal cell_area_um2 |
| power, sign-off workload at TT | 199.2 mW | at most 199.0 mW | 196.5 mW | sign-off goal power_mw |
| repair cells | 14,600 | at most 7,000 | 4,180 | census |
| hold cells at the top | 4,213 (6.96%) | at most 2,000 and 4% | 1,725 (3.34%) | census and shares |
| agg_data output hold at FF | +22.6 / -0.0 ps | at least +10 ps under both | +38.8 ps (top's registers), +19.3 ps (whole unit) | flat timing |

* The router's repair cured nets into and over the partitions against
  switching neighbours by default, which no limit asks for; turned off, the
  repair cells fell from 14,600 to 4,180 (runs/top-layout-1.rst,
  tools/README.rst). On the new placement only two nets needed a repeater
  at the plan's spacing, and the setup repair later took both out again
  (runs/top-layout-1.rst).
* Hold is repaired on the global routes with the kit's delay cells, and a
  trim stage takes back what the repair puts past its margin. A scripted
  ECO on the routed top lifts every register input to 9 ps and the
  agg_data outputs to 56 ps of the top's own output hold, which keeps 10 ps
  from the whole unit's mean register.
* 235 spare and tie cells in seven clusters (doc/integration.rst, Spare
  cells), and a power recovery stage that swapped 138 cells to a slower
  flavour (runs/power-recovery-1.rst).

## Release 1.2

Release 1.2 closes three gaps of the hand-off of release 1.1. The RTL and
the top's layout stay as in 1.1.

* The partition's scan_en input has a buffer at its pin
  (runs/part-eco-1.rst). A scripted ECO stage on the routed 1.0 partition
  (flow/cau_part/eco/scan_en.tcl, make eco-scan-en-part) adds one
  BUFx4_ASAP7_75t_R 2.5 um from the pin and routes the port's net and the
  buffer's net again, with every other cell, wire and the clock tree left
  where they were. Its targets (1 cell added, none removed or moved, at
  most 10 nets rerouted) were set before the run, and it came out at 1
  added and 2 nets rerouted. The abstract is unchanged, so the top keeps
  its 1.1 database, and make eco-part-top merges the ECO'd partition's GDS
  into all four instances. The partition's capture constraints now let
  scan_en switch, with a budget of 1.0 ns to 12.0 ns at its pin and the
  dead-cycle multicycle, and its capture models carry scan_en setup and
  hold arcs at every corner (runs/models-2.rst).
* The top's capture models carried a hold arc of scan_en against tck
  that the block does not time, because the model writer leaves out the
  false hold path of that crossing. The hand-off now drops every setup
  and hold table that the routed block does not time and lists it in the
  model's header. Every model of both levels passes the model check, with
  its tolerances and bad cases kept (runs/models-2.rst).
* A capture-cycle simulation of the final netlists plays the scan
  protocol: shift, dead cycle with scan_en falling, one capture cycle with
  the five staggered edges, dead cycle with scan_en rising, and shift out.
  Every captured bit is compared with the synthesized netlists loaded by
  name, and assertions fail the run when the program breaks the protocol
  (make capture_sim_final, runs/capture-sim-1.rst). It is the assertion
  behind the scan_en multicycle of both levels' capture constraints.
* The flat timing reads the hand-off constraints, whose port budgets
  count from the registers that the top's sign-off takes. Read flat, the
  source constraints took the mean clock arrival over the partitions'
  registers too, and the ECO's 0.03 ps change of their latencies moved
  the output hold of agg_data[78] by 16 ps (runs/part-eco-1.rst).

Release 1.0 is commit 726835d, release 1.1 is commit db56286 and release
1.2 is commit 32354df, the commit of its clean-clone run. Each release
stays buildable from its commit. `make signoff` at release 1.2 rebuilds
the 1.0 partition and the 1.0 top from rtl/, runs the 1.1 ECO on the top
and the 1.2 ECO on the partition, and merges them.

The sign-off of each release compared the lock of its time. The lock now
also holds the testbench with the aff_ready change, so beside today's lock
the partition's sign-off of these commits fails its lock check on
tb/cau_tb.sv, and make stops there. To rebuild a release, check out its
commit with no lock beside it, where the lock check is not applicable, or
with the lock of its time.

## Release 1.1

Release 1.1 answers the hand-off review of release 1.0:

* aff_ready comes from a clk_fabric register. The change is a functional
  ECO on the routed top of 1.0 (runs/eco-ready-1.rst): rtl/ keeps the 1.0
  sources, eco/aff_ready.patch and eco/aff_ready_tb.patch change a copy,
  and make synthesizes it, copies the changed register's new input gate
  into the routed 1.0 top, removes the two dead gates and routes the
  changed nets. The ECO added 4 cells, removed 2 and rerouted 15 nets;
  the unit has no path from an input port to an output port, and the flat
  timing fails on any. The interface document gives aff_ready's behaviour
  around a fabric reset.
* scan_en is timed in capture against a scan protocol with one dead cycle
  before and after the capture cycle ("Integration notes", Scan protocol;
  runs/scan-en-1.rst), at the top and flat.
* Timing models for shift and capture at both levels, the slow model's
  read-data miss found and fixed at its cause, and the clock report's
  skew explained (runs/models-1.rst).
* A census of every cell of both levels (runs/census-1.rst), a hold share
  that counts every hold cell, and a partition utilization check that can
  fail.
* The mutant survivors of both levels and of the ECO listed with their
  fate (runs/mutants-1.rst).

Release 1.0 (726835d) was rebuilt byte for byte and signed off at both
levels in a clean clone (runs/release-1.rst), and release 1.1 (db56286)
in runs/release-2.rst.

## Hand-off

* views/: the LEF abstracts (the top's supply pins on M9) and the Liberty
  models of cau_top and cau_part at slow, typical and fast, one for the
  functional and memory test modes and one each for shift and capture;
* `make handoff` (build/handoff): the merged GDS with the partitions, the
  final netlists, SPEF per corner of both levels, and the constraints of
  func, mbist, shift and capture at each corner with every figure
  resolved, which need no file of the project;
* the documents: the specification, the interface, "Integration notes"
  (doc/integration.rst) and "Power integrity" (doc/power_integrity.rst);
* the spare cells' list, views/cau_top/spare_cells.tsv;
* the sign-off records of release 1.3 in runs/ (release-4).

## Targets and results

| target | limit | partition | top | run @ commit |
|---|---|---|---|---|
| setup at SS, 5% OCV, extracted | >= 0 (top: +30 ps kept by the power recovery) | +29.6 ps | +54.3 ps | release-4 @ 565949e |
| hold at FF and SS, every mode | >= 0 (top: +5 ps kept) | +5.3 ps | +8.6 ps | release-4 @ 565949e |
| flat timing, four modes at SS and FF, hand-off constraints | setup >= +20 ps, hold >= +4.8 ps, no port-to-port path | | whole unit: setup +26.9 ps (func, SS), hold +5.3 ps (FF); no port-to-port path | release-4 @ 565949e |
| agg_data output hold at FF, flat | >= +10 ps from the top's reference register and from the whole unit's | | +38.8 ps and +19.3 ps (agg_data[182]) | release-4 @ 565949e |
| scan_en at the partitions' pins, capture, flat | 1.0 to 12.0 ns, SS and FF | | 1.03 ns (u_part3, FF) to 11.26 ns (u_part0, SS) | release-4 @ 565949e |
| scan_en into every SE pin, capture | >= 0 | own sign-off: setup +7.00 ns (SS), hold +0.997 ns (FF) | flat, top's pins: setup +5.14 ns (SS), hold +8.67 ns (SS); partitions' pins: hold +1.04 ns (u_part3, FF) | release-4 @ 565949e |
| timing models against the routed block, every port, three corners | hold within 5 ps, setup within 5 ps and 1% | func, shift and capture pass | func, shift and capture pass | release-4 @ 565949e |
| capture cycle, captured bits equal to the reference | every bit | | 63,904 of 63,904, none left out | release-4 @ 565949e |
| throughput | >= 409.6 Mpixel/s | | 450.0 Mpixel/s | release-4 @ 565949e (bench) |
| latency | <= 16 cycles | | 14 cycles | release-4 @ 565949e (bench) |
| core-domain skew, func, flat | <= 100 ps | | whole unit: 48.6 ps (SS), 31.1 ps (FF) | release-4 @ 565949e |
| skew within each shift group, flat | <= 100 ps | at most 26.0 ps | 48.6 ps (scan_clk_top, SS) | release-4 @ 565949e |
| shift-edge separation at the flops | >= 1.5 ns | | 1.84 ns (SS), 1.91 ns (FF) | release-4 @ 565949e |
| partition insertion at SS | <= 250 ps | 153 to 207 ps | | release-4 @ 565949e |
| top standard cells, spares included | <= 27,000 (goal) | | 22,693 | release-4 @ 565949e |
| top cell area | <= 4,300 um2 (goal) | | 3,713 um2 | release-4 @ 565949e |
| repair cells at the top | <= 7,000 | | 4,180 | release-4 @ 565949e (census) |
| hold cells (every cell inserted for hold) | < 10% of cell area; top at most 2,000 and 4% | 1,470, 4.03% | 1,725, 3.34% | release-4 @ 565949e |
| spare cells at the top | about 1% of its cells | | 235 (1.04%), 24.9 um2 | release-4 @ 565949e (census) |
| SLVT share | <= 35% of cells | 8.69% | 0.19% | release-4 @ 565949e |
| partition utilization (core outside the macros) | 53% +- 0.5 | 52.9% | | release-4 @ 565949e |
| outline | 13,650 / 85,100 um2 | 153.684 x 88.56 um (13,610 um2) | 340.384 x 249 um (84,756 um2, 1.37:1), pins as release 1.2 | release-4 @ 565949e (frozen) |
| top channels | <= 12 um | | 11.0 um across, 10.94 um up and down | release-4 @ 565949e (floorplan) |
| static drop, sign-off (1.0x workload) | 0.5% / 2.5% | 0.236% | 1.72% | release-4 @ 565949e |
| static drop, functional case (1.25x peak), top + partition | 2.5% + 0.5% = 3% per rail | 0.324% (VDD) | 1.392% (VDD), sum 1.716% | release-4 @ 565949e |
| static drop, five shift cases, worst | 2.5% + 0.5% = 3% per rail | 0.174% (VDD, shift_part0) | 0.454% (VSS), sum 0.457% (shift_top) | release-4 @ 565949e |
| power, workload at TT | <= 199.0 mW (goal) | 40.0 mW | 196.5 mW (all levels) | release-4 @ 565949e |
| cells | 50,000 / 34,000 | 16,941 | 16,035 of its own, synthesized | release-4 @ 565949e (size) |
| DRC, LVS | no marker | pass | pass | release-4 @ 565949e |

The whole unit holds 107,628 placed instances after routing, fill and
decap left out, in release 1.3: four partitions of 20,593 (19,650 cells
with 938 taps, and 5 SRAMs) and the top's own 25,256 (22,693 cells with
2,558 taps, and 5 SRAMs), against the requirements' "about
117,000" (make cell_census_final in release-4). The top's cells are
15,837 of synthesized logic, 602 clock cells, 114 scan cells, 1,725 hold
cells, 4,180 repair cells and 235 spare cells. Release 1.2's top held
35,841 cells, twice its logic, mainly from the router's cures against
switching neighbours (runs/census-1.rst, runs/top-layout-1.rst). The
plan's 25,000 cells a partition was corrected after the first synthesis
at LANES = 8, the largest legal value, to the 16,941 that synthesis gives
(runs/synth-1.rst).

The SRAMs have a typical timing view only, derated by 10%, and the drop
figures use the specification's estimated SRAM powers, so figures that
rest on them are estimates. The drop of every case and rail, with the
drop maps, is in "Power integrity" (doc/power_integrity.rst), and the
partition's layout is drawn in doc/images/cau_part_layout.png. The
sign-off's DRC samples a share of the windows of each die.

## Using it

You need the tools listed in tools/README.rst, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command
`signoff`. `signoff` is the project's sign-off, and only its SIGNOFF
PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the testbench on the RTL at both levels, coverage, mutants, the partition through global placement with its checks and equivalence, the early constraint checks and the project's own checks on their bad cases |
| `make route-part`, `make final-top`, `make eco-top`, `make power-recovery-top` | each level to GDS, and the top's hold ECO and power recovery stages on its routed database |
| `make eco-scan-en-part` | the release 1.2 ECO stage on the routed partition, with its views and GDS, on which the top is placed |
| `make signoff` | both levels from a clean checkout to GDS, the ECO stages, the hand-off views, the whole sign-off at each (`SIGNOFF_ARGS=--release` for the release bars), and the project's own checks on the signed-off layouts |
| `make handoff`, `make views` | the hand-off views into build/handoff, and their LEF and Liberty into views/ |
| `make final-checks` | the project's own checks on the signed-off layouts, the scan shift and capture simulations among them |
| `make bench` | the testbench on the RTL at both levels |
| `make picture` | the layout pictures |

`build/` holds every result and is not committed. Each stage is keyed to
the content of its inputs (runs/stamps-1.rst), so a new checkout over a
kept build folder reruns only what changed. The tool-specific parts of
the flow (synthesis script, make rules, hooks) are in tools/.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, in the order of rtl/files.f |
| tb/ | the top-level testbench and the project's SRAM and cell models |
| model/ | the Python reference model and the vector generator |
| tests/cases/ | test inputs that the project writes |
| constraints/ | SDC by level and mode |
| flow/ | layout settings and scripts by level, with the partition's ECO stage in flow/cau_part/eco/ |
| tools/ | the tool-specific scripts and make rules, and the tools' versions |
| scripts/ | the project's own checks and the hand-off views |
| eco/ | the make rules of the partition's scan_en ECO stage |
| signoff/ | the sign-off configurations (cau_part_eco.toml for the ECO'd partition, cau_part.toml for the routed partition before it, cau_top.toml for the top, which the bench, coverage, mutants and early checks also use), the locked limits and the pending list |
| views/ | the hand-off LEF and Liberty of both levels, written by make views |
| doc/ | the specification, the interface, the integration notes, power integrity and the design review |
| runs/ | the table of runs and a record of each run that decided something |

## Open items and weaknesses

* The scan_en multicycle in capture stands on the scan protocol's dead
  cycles. The capture simulation asserts them for its own program and
  checks the captured values, but it runs without delays, so it checks
  function and the stagger order, not timing; the SRAMs' read words and
  the off-chain flops are set alike in both of its simulations, and only
  captures with the TAP in reset were run (runs/capture-sim-1.rst).
* The partition's scan_en budget (1.0 ns to 12.0 ns) was set on the
  top's tree of release 1.1. The 1.3 tree reaches the partition pins
  between 1.03 and 11.26 ns as the partitions' constraints count it, at
  SS and FF (flat timing in release-4), and 7.0 ns of setup slack remains
  inside the partition (runs/models-2.rst).
* The models' setup arc of scan_en from tck subtracts the block's tck
  latency while the block's bound ignores it, so it reads about 170 ps
  looser than the block's bound, against 8.86 ns of slack. The hand-off
  drops only setup and hold tables that the block does not time, not
  delay arcs (runs/models-2.rst).
* Hold margins are the 10 ps hold uncertainty plus +5.3 ps in the
  partition and +8.6 ps at the top. In the partition they are set by
  scan-data hops from the free to the gated branch of its tree. Flat, the
  worst hold is +5.3 ps (FF, every mode), inside a partition.
* The cost input and agg_data output registers are clocked at the mean
  arrival. Leading the input registers' clock only moved their hold into
  the spine's next stage, and leading the spine's three stages together
  slowed the whole tree (runs/top-layout-1.rst), so each cost_data bit
  keeps one or two delay cells.
* The repair plan counted 299 repeaters on the 1.2 top's routes. On the
  new placement the placer spreads the register stages along the buses,
  and only two point-to-point nets exceed the plan's 215 um spacing. The
  repeater stage placed two, and the setup repair after the clock tree
  took both out again as buffers that did not pay, so the signed-off top
  holds none (runs/top-layout-1.rst).
* The top's scan_en tree (490 buffers) is built by the slew repair and
  named by it, so the census counts it as repair, where release 1.2's 371
  scan_en buffers counted as scan cells.
* The power recovery swapped 138 cells and saved 6 uW at TT: the top's
  SLVT share was 0.86% before it, and downsizing would save at most
  0.085 mW, for nets routed again (runs/power-recovery-1.rst).
* The placed check of the top (`make check-top-placed`, not in CI) counts
  the 36 spare flops, whose clock pins are tied low, as unclocked
  registers and fails on them; the spare check of the flow and its bad
  cases stand in for it there.
* The scan_en window at the partitions' pins is met with 29 ps to spare at
  its early end (1,029 ps at u_part3, FF), which the tester's 1 ns
  minimum sets, as in release 1.2.
* The frozen check's start DEF of the 1.2 top holds its outline, rows and
  pins and the four partition instances, since the sign-off refuses a
  start DEF without a cell.
* The partition keeps four mutants that its bench does not catch: the
  clock inverted at two clock gates and write_pending stuck at 1 in the
  row buffer (two draws). Each differs from the design only while scan_en
  is high in a mission mode, which the specification excludes; the
  argument is in runs/mutants-1.rst, and the mutants check passes its
  bars at 93% and 90%.
* The clock report of the top (`make clock_report_final`) gives 75.8 ps
  of core skew at SS where the flat timing gives 48.6 ps. It takes the
  latest late arrival less the earliest early one, over the lockup
  latches and SRAMs as well; the skew target is judged by the flat timing
  (runs/models-1.rst for the measure).
* The timing model check compares every port and the clock tree arcs,
  but not tck's negative-unate clock tree arcs nor the pulse-width and
  period arcs (runs/models-1.rst).
* The sign-off's DRC samples a share of each die's windows.
* The chain hops into the partitions have a multicycle of two core cycles
  in func and mbist, proved false there by the equivalence with scan_en
  at 0 (specification, Test).
* The SRAMs have a typical timing view only, and the drop figures rest on
  the specification's estimated SRAM powers.
* No locked limit was found to misstate the requirements.
