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

**Status: the signed-off release is 1.2, at commit 32354df. The top at
the tip is being laid out again for release 1.3, and until that layout is
signed off every figure below is release 1.2's.** Release 1.2 is the
partition's scan_en buffered by a layout ECO, with the top of release 1.1.
The ECO'd partition is judged by its own configuration,
signoff/cau_part_eco.toml, against the routed partition of 1.0, and the
top of 1.1, with the ECO'd partition merged into its four instances, by
signoff/cau_top_eco.toml of that commit against the routed top of 1.0.
A clean clone of 32354df with an empty build folder ran `make signoff
SIGNOFF_ARGS=--release` to exit status 0 in 1 h 38 min: SIGNOFF PASS for
the partition (31 checks) and the top (32 checks), every project check
passing, and every layout byte for byte equal to the working build's
(runs/release-3.rst).
What is still open is listed at the end. Each figure below names the run
that made it and that run's commit.

At the tip, the aff_ready change of release 1.1 is folded into rtl/ and
tb/, and its ECO stage on the 1.0 top is retired (runs/rtl-freeze.rst).
`make signoff` builds the partition from rtl/ and runs the release 1.2
scan_en ECO on it, then builds the top from rtl/ on that partition's
views, runs the top's hold ECO stage and judges the result by
signoff/cau_top.toml.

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
* the sign-off records of release 1.2 in runs/ (release-3).

## Targets and results

| target | limit | partition | top | run @ commit |
|---|---|---|---|---|
| setup at SS, 5% OCV, extracted | >= 0 | +29.6 ps | +92.6 ps | release-3 @ 32354df |
| hold at FF and SS, every mode | >= 0 | +5.3 ps | +7.5 ps | release-3 @ 32354df |
| flat timing, four modes at SS and FF, every path, hand-off constraints | >= 0, no port-to-port path | | whole unit: setup +26.9 ps (func, SS), hold +4.8 ps (shift, FF); no port-to-port path | release-3 @ 32354df |
| scan_en into every SE pin, capture | >= 0 | own sign-off: setup +7.00 ns (SS), hold +0.997 ns (FF); flat: hold +1.05 ns (u_part3, FF), setup +7.54 ns (u_part0, SS) | top's pins, flat: setup +5.96 ns (SS), hold +8.74 ns (SS) | release-3 @ 32354df |
| timing models against the routed block, every port, three corners | hold within 5 ps, setup within 5 ps and 1% | func, shift and capture pass | func, shift and capture pass | release-3 @ 32354df |
| capture cycle, captured bits equal to the reference | every bit | | 63,904 of 63,904, none left out | release-3 @ 32354df |
| throughput | >= 409.6 Mpixel/s | | 450.0 Mpixel/s | release-3 @ 32354df (bench) |
| latency | <= 16 cycles | | 14 cycles | release-3 @ 32354df (bench) |
| core-domain skew, func, flat | <= 100 ps | | whole unit: 57.8 ps (SS), 41.9 ps (FF) | release-3 @ 32354df |
| skew within each shift group, flat | <= 100 ps | at most 26.0 ps | 49.1 ps (scan_clk_top, SS) | release-3 @ 32354df |
| shift-edge separation at the flops | >= 1.5 ns | | 1.81 ns (SS), 1.90 ns (FF) | release-3 @ 32354df |
| partition insertion at SS | <= 250 ps | 152 to 206 ps | | release-3 @ 32354df |
| hold cells (every cell inserted for hold) | < 10% of cell area | 4.03% | 6.96% | release-3 @ 32354df |
| SLVT share | <= 35% of cells | 8.69% | 5.01% | release-3 @ 32354df |
| partition utilization (core outside the macros) | 53% +- 0.5 | 52.9% | | release-3 @ 32354df |
| outline | 13,650 / 85,100 um2 | 153.684 x 88.56 um (13,610 um2) | 340.384 x 249 um (84,756 um2, 1.37:1) | release-3 @ 32354df |
| top channels | <= 12 um | | 11.0 um across, 10.94 um up and down | top-signoff-3 @ 68c5529 (outline unchanged) |
| static drop, sign-off (1.0x workload) | 0.5% / 2.5% | 0.236% | 1.73% | release-3 @ 32354df |
| static drop, functional case (1.25x peak), top + partition | 2.5% + 0.5% = 3% per rail | 0.324% (VDD) | 1.399% (VDD), sum 1.723% | release-3 @ 32354df |
| static drop, five shift cases, worst | 2.5% + 0.5% = 3% per rail | 0.174% (VDD) | 0.246% (VDD), sum 0.421% (shift_part0) | release-3 @ 32354df |
| power, workload at TT | | 40.0 mW | 199.2 mW (all levels) | release-3 @ 32354df |
| cells | 50,000 / 34,000 | 16,941 | 16,035 of its own, synthesized from the ECO's RTL | release-3 @ 32354df (size) |
| ECO size | partition at most 1 added, 0 removed, 0 moved, 10 nets; top at most 8, 2, 0, 40 | 1 added, 0 removed, 0 moved, 2 nets rerouted | 4 added, 2 removed, 0 moved, 15 nets rerouted | release-3 @ 32354df |
| DRC, LVS | no marker | pass | pass | release-3 @ 32354df |

The whole unit holds 120,778 placed instances after routing, fill and
decap left out, in release 1.2: four partitions of 20,593 (19,650 cells
with 938 taps, and 5 SRAMs), one more than in 1.0 and 1.1 for the scan_en
buffer, and the top's own 38,406 (35,843 cells with 2,558 taps, and 5
SRAMs), against the requirements' "about 117,000" (make
cell_census_final in release-3; census-1 for the classes). The top
doubles from its 16,000 synthesized cells mainly by the slew and load
buffers on the two 512-bit streams (10,771 cells), and then by hold cells
on cost_data (2,775). The plan's 25,000 cells a partition was corrected
after the first synthesis at LANES = 8, the largest legal value, to the
16,941 that synthesis gives (runs/synth-1.rst).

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
| `make route-part`, `make final-top`, `make eco-top` | each level to GDS, and the top's hold ECO stage |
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
* The partition's scan_en budget (1.0 ns to 12.0 ns) rests on the top's
  tree as routed in 1.1. The late arrival came to 11.50 ns at u_part0 in
  the strictest reading, so the budget keeps 0.5 ns of it, and 7.0 ns of
  setup slack remains inside the partition (runs/models-2.rst).
* The models' setup arc of scan_en from tck subtracts the block's tck
  latency while the block's bound ignores it, so it reads about 170 ps
  looser than the block's bound, against 8.86 ns of slack. The hand-off
  drops only setup and hold tables that the block does not time, not
  delay arcs (runs/models-2.rst).
* The flat timing judges the hand-off constraints, whose port budgets
  count from the top's registers as in the top's sign-off. Against the
  mean over every register of the unit, partitions included, the output
  hold of agg_data[78] at FF has no margin left (-0.0 ps with the
  reference register that the flat mean picks after the ECO), so the
  top's agg_data outputs want more hold margin in its next layout
  (runs/part-eco-1.rst).
* Hold margins are the 10 ps hold uncertainty plus +5.3 ps in the
  partition and +7.5 ps at the top. In the partition they are set by
  scan-data hops from the free to the gated branch of its tree, and at
  the top by AHB-Lite write data into the registers (shift and capture)
  and scan-data hops in the normalizer and the gather (func). Flat, the
  worst hold is +4.8 ps (shift, FF).
* The partition keeps four mutants that its bench does not catch: the
  clock inverted at two clock gates and write_pending stuck at 1 in the
  row buffer (two draws). Each differs from the design only while scan_en
  is high in a mission mode, which the specification excludes; the
  argument is in runs/mutants-1.rst, and the mutants check passes its
  bars at 93% and 90%.
* About 10,800 slew and load buffers on the two 512-bit streams double
  the top's cells; the census found most of them meeting no limit, and
  whether the top meets its limits without them was not tried, since that
  needs a new layout (runs/census-1.rst).
* The clock report of the top (`make clock_report_final`) gives 92.5 ps
  of core skew at SS where the flat timing gives 57.8 ps. It takes the
  latest late arrival less the earliest early one, over the lockup
  latches and SRAMs as well, and the partitions' models reproduce the
  flat figure of that measure to 0.4 ps; the skew target is judged by the
  flat timing (runs/models-1.rst).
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
