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

**Status: release 1.1, the aff_ready ECO on the signed-off top of
release 1.0.** The partition is unchanged from 1.0 and gave SIGNOFF PASS
in a whole run (29 checks, part-signoff-4); the ECO'd top is judged by
its own configuration, signoff/cau_top_eco.toml, against the routed
database of 1.0, and gave SIGNOFF PASS with the release bars (31
checks) in the clean clone's build of runs/release-2.rst at fd6c39f. That
clone's make signoff stopped once, at 72a2280, on the top's committed
views, which were written after the clone was taken; the top's run and
the project's checks were then run again in it at fd6c39f. What is still open is
listed at the end. Each figure below names the run that made it and that
run's commit.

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

Release 1.0 is commit 726835d, which a clean clone rebuilt byte for byte
and signed off at both levels (runs/release-1.rst); it stays buildable
from that commit. `make signoff` at release 1.1 rebuilds the 1.0 top from
rtl/ and runs the ECO stage on it. The hand-off contains:

* views/: the LEF abstracts (the top's supply pins on M9) and the Liberty
  models of cau_top and cau_part at slow, typical and fast, one for the
  functional and memory test modes and one each for shift and capture;
* `make handoff` (build/handoff): the merged GDS with the partitions, the
  final netlists, SPEF per corner of both levels, and the constraints of
  func, mbist, shift and capture at each corner with every figure
  resolved, which need no file of the project;
* the documents: the specification, the interface, "Integration notes"
  (doc/integration.rst) and "Power integrity" (doc/power_integrity.rst);
* the sign-off records part-signoff-4, top-signoff-4 and release-2.

## Targets and results

| target | limit | partition | top | run @ commit |
|---|---|---|---|---|
| setup at SS, 5% OCV, extracted | >= 0 | +29.6 ps | +92.6 ps | part-signoff-4 @ 308b2be, top-signoff-4 @ b92436e, release-2 @ fd6c39f |
| hold at FF and SS, every mode | >= 0 | +5.3 ps | +7.5 ps | part-signoff-4 @ 308b2be, top-signoff-4 @ b92436e, release-2 @ fd6c39f |
| flat timing, four modes at SS and FF, every path | >= 0, no port-to-port path | | whole unit: setup +26.9 ps (func, SS), hold +5.1 ps (shift, FF); no port-to-port path | release-2 @ fd6c39f |
| scan_en into every SE pin, capture, flat | >= 0 | hold +1.04 ns (u_part3, FF), setup +7.57 ns (u_part0, SS) | top's pins: setup +5.96 ns (SS), hold +8.74 ns (SS) | release-2 @ fd6c39f; scan-en-1 |
| throughput | >= 409.6 Mpixel/s | | 450.0 Mpixel/s | top-signoff-4 bench @ b92436e |
| latency | <= 16 cycles | | 14 cycles | top-signoff-4 bench @ b92436e |
| core-domain skew, func, flat | <= 100 ps | | whole unit: 57.8 ps (SS), 41.9 ps (FF) | release-2 @ fd6c39f |
| skew within each shift group, flat | <= 100 ps | at most 26.0 ps | 49.1 ps (scan_clk_top, SS) | release-2 @ fd6c39f |
| shift-edge separation at the flops | >= 1.5 ns | | 1.81 ns (SS), 1.90 ns (FF) | release-2 @ fd6c39f |
| partition insertion at SS | <= 250 ps | 152 to 206 ps | | release-2 @ fd6c39f |
| hold cells (every cell inserted for hold) | < 10% of cell area | 4.03% | 6.96% | release-2 @ fd6c39f |
| SLVT share | <= 35% of cells | 8.69% | 5.01% | release-2 @ fd6c39f |
| partition utilization (core outside the macros) | 53% +- 0.5 | 52.9% | | release-2 @ fd6c39f |
| outline | 13,650 / 85,100 um2 | 153.684 x 88.56 um (13,610 um2) | 340.384 x 249 um (84,756 um2, 1.37:1) | part-signoff-4 @ 308b2be, top-signoff-4 @ b92436e |
| top channels | <= 12 um | | 11.0 um across, 10.94 um up and down | top-signoff-3 @ 68c5529 (outline unchanged) |
| static drop, sign-off (1.0x workload) | 0.5% / 2.5% | 0.236% | 1.73% | part-signoff-4 @ 308b2be, top-signoff-4 @ b92436e |
| static drop, functional case (1.25x peak), top + partition | 2.5% + 0.5% = 3% per rail | 0.296% (VDD) | 1.398% (VDD), sum 1.694% | ir_cases on the working build @ 75f93d2 |
| static drop, five shift cases, worst (shift_part0) | 2.5% + 0.5% = 3% per rail | 0.174% (VDD) | 0.246% (VDD), sum 0.421% | ir_cases on the working build @ 75f93d2 |
| power, workload at TT | | 40.0 mW | 199.2 mW (all levels) | part-signoff-4 @ 308b2be, top-signoff-4 @ b92436e |
| cells | 50,000 / 34,000 | 16,941 | 16,035 of its own, synthesized from the ECO's RTL | part-signoff-4, top-signoff-4 size |
| ECO size | at most 8 added, 2 removed, 0 moved, 40 nets | | 4 added, 2 removed, 0 moved, 15 nets rerouted | top-signoff-4 @ b92436e |
| DRC, LVS | no marker | pass | pass | part-signoff-4 @ 308b2be, top-signoff-4 @ b92436e |

The whole unit holds 120,772 placed instances after routing, fill and
decap left out, in release 1.0, and 120,774 in release 1.1, whose ECO adds
four cells to the top and removes two: four partitions of 20,592 (19,649
cells with 938 taps, and 5 SRAMs) and the top's own 38,406 (35,843 cells
with 2,558 taps, and 5 SRAMs), against the requirements' "about 117,000"
(census-1, and make cell_census_final in release-2). Of the unit's
114,439 standard cells, 83,350 are synthesized logic, 19,228 timing and
electrical repair buffers, 10,096 hold cells, 1,216 clock buffers and
gates and 549 scan additions. The top doubles from its 16,000 synthesized
cells mainly by the slew and load buffers on the two 512-bit streams
(10,771 cells), and then by hold cells on cost_data (2,775). The plan's
25,000 cells a partition was corrected after the first synthesis at
LANES = 8, the largest legal value, to the 16,941 that synthesis gives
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
| `make ci` | the test command: model tests, the testbench on the RTL of 1.0 at both levels and on the ECO's RTL, coverage, mutants, the partition through global placement with its checks and equivalence, the early constraint checks and the project's own checks on their bad cases |
| `make route-part`, `make final-top`, `make eco-top` | each level of release 1.0 to GDS, and the top's hold ECO stage |
| `make synth-eco`, `make eco-ready-top` | the ECO's patched RTL synthesized, and the release 1.1 ECO stage on the routed 1.0 top |
| `make signoff` | both levels from a clean checkout to GDS, the ECO stages, the hand-off views, the whole sign-off at each (`SIGNOFF_ARGS=--release` for the release bars), and the project's own checks on the signed-off layouts |
| `make handoff`, `make views` | the hand-off views into build/handoff, and their LEF and Liberty into views/ |
| `make final-checks` | the project's own checks on the signed-off layouts |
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
| flow/ | layout settings and scripts by level |
| tools/ | the tool-specific scripts and make rules, and the tools' versions |
| scripts/ | the project's own checks and the hand-off views |
| eco/ | the release 1.1 ECO: RTL and testbench patches, its endpoints, design description and make rules |
| signoff/ | the sign-off configurations (cau_top_eco.toml for the release 1.1 top), the locked limits and the pending list |
| views/ | the hand-off LEF and Liberty of both levels, written by make views |
| doc/ | the specification, the interface, the integration notes, power integrity and the design review |
| runs/ | the table of runs and a record of each run that decided something |

## Open items and weaknesses

* make signoff has not yet run from start to end at one commit of
  release 1.1 with exit status 0: the clean clone stopped at 72a2280 on
  the top's views, which were committed at fd6c39f, and after the top's
  rerun passed the rest of the project's checks (drop cases, clock
  report, hand-off SDC and timing model checks) had not finished when
  this README was written (runs/release-2.rst).
* The partition's sign-off holds scan_en at 0 in capture. Its scan_en pin
  drives four scan flops and an inverter with no buffer, which the
  sign-off's rule of a buffer at every switching port fails once scan_en
  switches there, and a buffer would change the partition's layout, which
  this release keeps. The partitions' SE pins are timed from the top's
  port in the flat timing only, and the partition's capture model has no
  scan_en arc (runs/scan-en-1.rst).
* The scan_en timing in capture stands on the scan protocol's dead
  cycles, which the top's constraints express as a multicycle from the
  tester's virtual clock. No testbench plays a capture cycle, so no test
  program is checked against the protocol ("Integration notes", Scan
  protocol).
* Hold margins are the 10 ps hold uncertainty plus +5.3 ps in the
  partition and +7.5 ps at the top. In the partition they are set by
  scan-data hops from the free to the gated branch of its tree, and at
  the top by AHB-Lite write data into the registers (shift and capture)
  and scan-data hops in the normalizer and the gather (func). Flat, the
  worst hold is +5.1 ps (shift, FF).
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
