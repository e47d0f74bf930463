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
database of 1.0 (top-signoff-4). The clean-clone release run of
runs/release-2.rst is the sign-off of record. What is still open is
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
| setup at SS, 5% OCV, extracted | >= 0 | +29.6 ps | +69.4 ps | part-signoff-3 @ 0d1e6c7, top-signoff-3 @ 68c5529 |
| hold at FF and SS, every mode | >= 0 | +5.3 ps | +7.5 ps | part-signoff-3 @ 0d1e6c7, top-signoff-3 @ 68c5529 |
| flat timing, four modes at SS and FF | >= 0 | | whole unit: setup +26.9 ps, hold +0.0 ps (func, FF) | flat-timing-2 @ 1f3178c |
| scan_en into every SE pin, capture, at SS and FF | >= 0 | setup +7.54 ns, hold +0.97 ns | top's pins: setup +5.96 ns, hold +8.75 ns; flat: setup +5.96 ns (top, SS), hold +1.04 ns (u_part3, FF) | scan-en-1 @ d4252e1 |
| throughput | >= 409.6 Mpixel/s | | 450.0 Mpixel/s | top-signoff-3 bench @ 68c5529 |
| latency | <= 16 cycles | | 14 cycles | top-signoff-3 bench @ 68c5529 |
| core-domain skew, func, flat | <= 100 ps | | whole unit: 57.8 ps (SS), 41.9 ps (FF) | flat-timing-2 @ 1f3178c |
| skew within each shift group, flat | <= 100 ps | at most 26.0 ps | 49.1 ps (scan_clk_top, SS) | flat-timing-2 @ 1f3178c |
| shift-edge separation at the flops | >= 1.5 ns | | 1.81 ns (SS), 1.90 ns (FF) | flat-timing-2 @ 1f3178c |
| partition insertion at SS | <= 250 ps | 152 to 206 ps | | flat-timing-2 @ 1f3178c |
| hold cells (every cell inserted for hold) | < 10% of cell area | 4.03% | 6.95% | census-1 @ 34bc1d4 |
| SLVT share | <= 35% of cells | 8.69% | 5.01% | checks-final-3 @ 1b3f8ea |
| partition utilization | 53% +- 0.5 | 52.9% | | checks-final-3 @ 1b3f8ea |
| outline | 13,650 / 85,100 um2 | 153.684 x 88.56 um (13,610 um2) | 340.384 x 249 um (84,756 um2, 1.37:1) | part-signoff-3 @ 0d1e6c7, top-signoff-3 @ 68c5529 |
| top channels | <= 12 um | | 11.0 um across, 10.94 um up and down | top-signoff-3 @ 68c5529 |
| static drop, sign-off (1.0x workload) | 0.5% / 2.5% | 0.236% | 1.73% | part-signoff-3 @ 0d1e6c7, top-signoff-3 @ 68c5529 |
| static drop, functional case (1.25x peak), top + partition | 2.5% + 0.5% = 3% per rail | 0.324% (VDD) | 1.399% (VDD), sum 1.723% | ir-handoff-1 @ 30b9644 |
| static drop, five shift cases, worst (shift_part0) | 2.5% + 0.5% = 3% per rail | 0.174% (VDD) | 0.246% (VDD), sum 0.421% | ir-handoff-1 @ 30b9644 |
| power, workload at TT | | 40.0 mW | 199.2 mW (all levels) | part-signoff-3 @ 0d1e6c7, top-signoff-3 @ 68c5529 |
| cells | 50,000 / 34,000 | 16,941 | 15,998 of its own | part-signoff-3, top-signoff-3 size |
| DRC, LVS | no marker | pass | pass | part-signoff-3 @ 0d1e6c7, top-signoff-3 @ 68c5529 |

The whole unit holds 120,772 placed instances after routing, fill and
decap left out: four partitions of 20,592 (19,649 cells with 938 taps,
and 5 SRAMs) and the top's own 38,404 (35,841 cells with 2,558 taps, and
5 SRAMs), against the requirements' "about 117,000". The plan's
25,000 cells a partition was corrected after the first synthesis at
LANES = 8, the largest legal value, to the 16,941 that synthesis gives
(runs/synth-1.rst). The tree, scan, taps and repair bring the routed
partition to 20,592.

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
| `make signoff` | both levels from a clean checkout to GDS, the hand-off views, the whole sign-off at each, and the project's own checks on the signed-off layouts |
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
| signoff/ | the sign-off configurations, the locked limits and the pending list |
| views/ | the hand-off LEF and Liberty of both levels, written by make views |
| doc/ | the specification, the interface, the integration notes, power integrity and the design review |
| runs/ | the table of runs and a record of each run that decided something |

## Open items and weaknesses

* The capture models follow the capture constraints as they stand, which
  hold scan_en at 0, so scan_en has no arc in them. When the constraints
  leave it free, `make handoff` and `make views` write them again with its
  arcs.
* The timing models are written on the layouts of release 1.0. Release
  1.1's top gets its models from the same rules, with
  `HANDOFF_TOP_LAYOUT` set to its layout.
* Hold margins are the 10 ps hold uncertainty plus +5.3 ps in the
  partition and +7.5 ps at the top. In the partition they are set by
  scan-data hops from the free to the gated branch of its tree, and at
  the top by scan-data hops in the normalizer and the gather (func) and
  AHB-Lite write data into the registers (shift and capture). Flat, the
  worst hold at FF rounds to 0.0 ps on agg_data[78], a port whose budget
  counts from a clock pin, where the router's timer gives no
  reconvergence credit.
* The only port-to-port path, rst_fabric_n to aff_ready, is not judged by
  the flat timing for that reason; the sign-off times it (+69.4 ps).
* The clock report of the top (`make clock_report_final`) gives 92.5 ps
  of core skew at SS where the flat timing gives 57.8 ps. It takes the
  latest late arrival less the earliest early one, over the lockup
  latches and SRAMs as well, and the partitions' models reproduce the
  flat figure of that measure to 0.4 ps; the skew target is judged by the
  flat timing (runs/models-1.rst).
* The sign-off's DRC samples a share of each die's windows.
* The partition's scan_en pin drives four scan flops and an inverter with
  no buffer. Now that scan_en is timed in capture, the sign-off's
  electrical check fails on it (port_buffers), and the miss is listed in
  signoff/pending. A buffer there needs a layout change of the partition
  (runs/scan-en-1.rst).
* scan_en has a multicycle in capture that stands on the dead cycles of the
  scan protocol ("Integration notes", Scan protocol). No testbench plays a
  capture cycle, so nothing checks a test program against it.
* The hand-off constraints in build/handoff were written before scan_en
  was timed, and have not been rebuilt since.
* The chain hops into the partitions have a multicycle of two core cycles
  in func and mbist, proved false there by the equivalence with scan_en
  at 0 (specification, Test).
