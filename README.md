# Cost-aggregation unit

The cost-aggregation unit (CAU) of a stereo depth SoC aggregates one propagation pass of a
64-disparity cost volume at a time, in ASAP7 at 900 MHz. Each pixel's 512-bit cost vector enters on
the west edge and leaves 14 core cycles later on the east edge as a weighted sum of its own cost and
its left, upper and upper-left neighbours' aggregated costs, with weights normalized from learned
affinities. Four identical hardened partitions (`cau_part`, 16 disparities and five 256x128 SRAMs
each) stand around a band of top logic (`cau_top`) that holds the input spine, the affinity buffer
(five 256x64 SRAMs) and normalizer, the output gather, the AHB-Lite registers, the memory BIST
controller and an IEEE 1149.1 TAP. Scan shift and capture use five staggered clocks.

![The 1.6 top: four partitions around the band of top logic and SRAMs](doc/images/cau_top_16_layout.png)

**Status: release 1.5 (dc4e979) is the latest release. Release 1.6 is built and signed off on the
working build, and its clean-clone release run has not been made yet, so it is not released.**
Release 1.6 lays the top out again from the synthesis of revision 2, with the clock trees, the reset
and scan_en branches and the long nets planned for coupling from the clock tree stage on
(runs/si-layout-plan.rst, runs/top-layout-2.rst), on a partition whose rst_n input buffer a layout
ECO moved to its pin (runs/part-rst-1.rst). On the working build, SIGNOFF PASS with `--release` at
both levels is recorded in runs/checks-16-1.rst, with every project check but four: hold under the
coupling estimate, four glitch nets, the routing rule check and the windowed estimate's tool row,
which stand in signoff/pending. 1.6 closes setup under the estimate (every path with a top-level net
meets it, against -26.1 ps in 1.5), the partition's glitch bar and the core reset's branches (44.6% to
8.5% of VDD), and it does not close hold under the estimate (-33.0 ps flat, was -35.7 ps) or the
glitch bar at the top. Releases 1.0 (726835d), 1.1 (db56286), 1.2 (32354df), 1.3 (565949e), 1.4
(872423b) and 1.5 (dc4e979) are described in doc/releases.rst, each rebuilt from its own commit. The
figures below are those of the 1.6 layouts of 7269f8f, each with the run that made it.

## Targets and results

| target | limit | partition | top | run |
|---|---|---|---|---|
| sign-off, release bars | SIGNOFF PASS | pass (31 checks) | pass (32 checks) | checks-16-1 |
| setup at SS, 5% OCV, extracted | >= 0 (top: +30 ps) | +29.6 ps | +123.2 ps | checks-16-1 |
| hold at FF and SS, every mode | >= 0 (top: +5 ps) | +5.3 ps | +9.0 ps | checks-16-1 |
| flat timing, four modes at SS and FF | setup >= +20 ps, hold >= +4.8 ps, no port-to-port path | | setup +26.8 ps, hold +5.3 ps (both inside a partition) | checks-16-1 |
| agg_data output hold at FF, flat | >= +10 ps, both references | | +40.0 and +42.1 ps | checks-16-1 |
| scan_en at the partitions' pins, capture, flat | 1.0 to 12.0 ns, SS and FF | | 1.08 ns (u_part3, FF) to 11.80 ns (u_part0, SS) | checks-16-1 |
| coupling estimate, every path with a top-level net, four modes, SS and FF | setup and hold >= 0 ps | | setup met (worst 0.00 ps, a lockup latch that borrows); hold -33.0 ps flat (func FF, 595 ends): open | checks-16-1 |
| glitch, clock, reset, test and TAP nets | <= 25% of VDD | pass (worst 20.7%, net201) | 4 scan_en nets above, worst 34.9%: open | checks-16-1 |
| routing rules as planned | no rule given up, every planned net ruled, coupling share within its class | | 19 faults: open | checks-16-1 |
| windowed estimate | >= 0 ps | not made | not made: tool row | checks-16-1 |
| scan shift, capture, MBIST from the TAP, reset check | every chain, every bit, no unknown control | | 8 chains of 1,996 to 2,000 flops; 63,908 bits; pass; pass | checks-16-1 |
| throughput, latency | >= 409.6 Mpixel/s, <= 16 cycles | | 450.0 Mpixel/s, 14 cycles | checks-16-1 (bench) |
| core skew, shift-group skew, flat | <= 100 ps | | 54.5 ps (SS), 48.8 ps (scan_clk_top, SS) | checks-16-1 |
| shift-edge separation at the flops | >= 1.5 ns | | 1.83 ns (SS) | checks-16-1 |
| top cells, cell area, power at TT (goals) | <= 27,000, <= 4,300 um2, <= 199.0 mW | 40.0 mW | 23,581; 3,838 um2; 196.83 mW (all levels) | checks-16-1 |
| repair cells, hold cells at the top | <= 7,000; <= 2,000 and 4% of cell area | 1,470 hold, 4.03% | 4,448; 1,717, 3.21% | checks-16-1 (census) |
| spare cells, SLVT share | about 1% of the top's cells; <= 35% | 8.69% SLVT | 235 spares, none used; 0.96% SLVT | checks-16-1 (census) |
| partition utilization | 53% +- 0.5 | 52.9% | | checks-16-1 |
| outline, pins | as release 1.2 | unchanged LEF | frozen against the 1.2 pin DEF | checks-16-1 |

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
| `make signoff` | release 1.6: both levels from a clean checkout to GDS, the partition's two ECO stages, the 1.6 top with its hold ECO, their hand-off in build/handoff-1.6, the whole sign-off at each (`SIGNOFF_ARGS=--release` for the release bars) and the project's checks (`make final-checks-16`) |
| `make eco-rst-part`, `make final-top-16`, `make eco-top-16` | the partition's rst_n ECO, the 1.6 top to GDS, and its hold ECO |
| `make rule_check`, `make picture-16` | the routing rule check on the 1.6 top, and its layout pictures |
| `make eco-src`, `make synth-eco` | the patches in eco/ applied to a copy of rtl/ and tb/ in build/eco/src, and the synthesis of that copy's top |
| `make eco-rev2-top` | the release 1.4 metal-only ECO on the routed 1.3 top, from eco/rev2_map.tsv, into build/cau_top/eco_rev2 |
| `make bench-eco`, `make coverage-eco`, `make mutants-eco` | the patched testbench, its coverage and mutants on the patched RTL |
| `make eco-si-top`, `make eco-si-sizes` | the release 1.5 signal-integrity ECO on the 1.4 top from eco/si_fixes.tsv, into build/cau_top/eco_si, and the driver sizes that the coupling estimate asks for |
| `make crosstalk`, `make crosstalk_split`, `make crosstalk-windowed`, `make glitch` | the 2x/0x coupling estimate with its bar, its clock and data split, the windowed estimate and the glitch estimate |
| `make mask-diff`, `make mask-diff-si` | the 1.3 and 1.4 GDS compared layer by layer, and 1.4 against 1.5 for the record |
| `make handoff`, `make views` | the hand-off views into build/handoff, and their LEF and Liberty into views/ |
| `make final-checks` | the project's checks on the 1.5 layouts (`make final-checks-16` for 1.6) |
| `make bench`, `make picture` | the testbench on the RTL at both levels, and the layout pictures |

`build/` holds every result and is not committed. Each stage is keyed to the content of its inputs
(runs/stamps-1.rst), so a new checkout over a kept build folder reruns only what changed. doc/ holds
the specification, the interface, the integration notes with the hand-off views, power integrity,
the design review and the [release notes](doc/releases.rst), which also give release 1.3's figures
against 1.2 and its cell counts.

## Open items

The detail of each is in doc/open_items.rst.

* Release 1.6 is signed off on the working build, and its clean-clone release run has not been made.
* Hold under the coupling estimate fails by up to 33.0 ps flat at FF, which the plan showed the kept
  hold-cell bars cannot close.
* Four scan_en branches peak above 25% of VDD (worst 34.9%), one of them a ruled net that the router
  wrote wholly as taper.
* The routing rule check fails on 17 ruled nets above their class's coupling share and on two nets
  written as taper.
* The buses carry a driver floor without a rule, since the band over the SRAM row has one layer along
  it, and the estimates move by 10 to 20 ps between layouts.
* The windowed estimate cannot be made: the router's crosstalk terms do not read the extraction's
  couplings (tool row).
* The sign-off holds nets under a rule to the LEF's spacing only, so the rule check and the
  extraction are what judge the rules.
* No locked limit was found to misstate the requirements.
