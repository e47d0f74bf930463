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

**Status: release 1.3 is signed off at commit 565949e.** Its top was laid out again from the RTL,
with the router's repair planned, delay cells for hold and spare cells, on the release 1.2 partition
in all four instances. A clean clone of 565949e with an empty build folder and the locked limits
beside it ran `make signoff SIGNOFF_ARGS=--release` to exit status 0: SIGNOFF PASS for the partition
(31 checks) and the top (32 checks), and every project check passing (runs/release-4.rst). What is
still open is listed at the end. Each figure below names the run that made it and that run's commit.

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
| `make handoff`, `make views` | the hand-off views into build/handoff, and their LEF and Liberty into views/ |
| `make final-checks` | the project's own checks on the signed-off layouts, the scan shift and capture simulations among them |
| `make bench`, `make picture` | the testbench on the RTL at both levels, and the layout pictures |

`build/` holds every result and is not committed. Each stage is keyed to the content of its inputs
(runs/stamps-1.rst), so a new checkout over a kept build folder reruns only what changed. doc/ holds
the specification, the interface, the integration notes with the hand-off views, power integrity,
the design review and the [release notes](doc/releases.rst), which also give release 1.3's figures
against 1.2 and its cell counts.

## Open items and weaknesses

* The scan_en multicycle in capture rests on the scan protocol's dead cycles. The capture simulation
  asserts them for its own program and checks the captured values, but it runs without delays, so it
  checks function and the stagger order, not timing. The SRAMs' read words and the off-chain flops
  are set alike in both of its simulations, and only captures with the TAP in reset were run
  (runs/capture-sim-1.rst). The chain hops into the partitions have a multicycle of two core cycles
  in func and mbist, proved false there by the equivalence with scan_en at 0 (specification, Test).
* The partition's scan_en budget (1.0 to 12.0 ns) was set on the top's tree of release 1.1. The 1.3
  tree reaches the partition pins between 1.03 and 11.26 ns as the partitions' constraints count it,
  at SS and FF (flat timing in release-4), and 7.0 ns of setup slack remains inside the partition
  (runs/models-2.rst). The early end is met with 29 ps to spare (1,029 ps at u_part3, FF), as in
  release 1.2, and the tester's 1 ns minimum sets it.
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
  repairs name, are scan, and the top has 3,691 repair cells, 4,180 by name (runs/census-2.rst). The
  power recovery swapped 138 cells and saved 6 uW at TT. The top's SLVT share was 0.86% before it,
  and downsizing would save at most 0.085 mW, for nets routed again (runs/power-recovery-1.rst).
* The placed check of the top passes an unclocked flop only when the spare list holds it and its
  clock's tie, as for the 36 spare flops, and runs on the signed-off top in `make final-checks`.
  The frozen check's start DEF of the 1.2 top holds the four partition instances
  with its outline, rows and pins, since the sign-off refuses a start DEF without a cell.
* The partition keeps four mutants that its bench does not catch: the clock inverted at two clock
  gates, and write_pending stuck at 1 in the row buffer (two draws). Each differs from the design
  only while scan_en is high in a mission mode, which the specification excludes
  (runs/mutants-1.rst). The mutants check passes its bars at 93% and 90%.
* The top's clock report (`make clock_report_final`) gives 75.8 ps of core skew at SS where the flat
  timing gives 48.6 ps, because it takes the latest late arrival less the earliest early one over
  the lockup latches and SRAMs too (runs/models-1.rst). The flat timing judges the skew target.
* The SRAMs have a typical timing view only, derated by 10%, and the drop figures rest on the
  specification's estimated SRAM powers, so figures built on either are estimates. The sign-off's
  DRC samples a share of each die's windows.
* No locked limit was found to misstate the requirements.
