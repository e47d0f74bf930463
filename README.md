# Cost-aggregation unit

The cost-aggregation unit (CAU) of a stereo depth SoC aggregates one propagation pass of a
64-disparity cost volume at a time, in ASAP7 at 900 MHz. Each pixel's 512-bit cost vector enters on
the west edge and leaves 14 core cycles later on the east edge as a weighted sum of its own cost and
its left, upper and upper-left neighbours' aggregated costs, with weights normalized from learned
affinities. Four identical hardened partitions (`cau_part`, 16 disparities and five 256x128 SRAMs
each) stand around a band of top logic (`cau_top`) that holds the input spine, the affinity buffer
(five 256x64 SRAMs) and normalizer, the output gather, the AHB-Lite registers, the memory BIST
controller and an IEEE 1149.1 TAP. Scan shift and capture use five staggered clocks.

![The 1.7 top: four partitions around the band of top logic and SRAMs](doc/images/cau_top_17_layout.png)

**Status: release 1.7 (049d9ae) is the release delivered**, made from a clean clone with SIGNOFF
PASS under the release bars at both levels (runs/release-9.rst), and again from a clean clone of
02e6c62 with the bench as it is now, every layout equal (runs/release-10.rst). It is revision 2 of
the unit, which doc/interface.rst specifies, made as a functional ECO of 19 cells on the routed 1.6 top
(eco/resets_eco.tsv, runs/reset-repair-2.rst) that brings the top's reset behaviour to the
interface's rules. Every 1.6 cell keeps its place, so the top keeps 1.6's margins and hold cells. It
misses the same four of the project's own bars as 1.6, which stand in signoff/pending: hold under
the coupling estimate, four glitch nets, the routing rule check and the windowed estimate's tool
row. The top's RTL of revision 2 is rtl/ with the patches in eco/ applied (`make eco-src`, into
build/eco/src); rtl/ as committed holds the partition and revision 1 of the top, which built
releases 1.0 to 1.3. Releases 1.0 to 1.7 are described in doc/releases.rst, each rebuilt from its
own commit.

![The 1.7 top with the ECO's cells and new nets marked](doc/images/cau_top_17_eco.png)

## Targets and results

The 1.7 column gives the working build of 049d9ae (runs/reset-repair-2.rst), whose layouts the
clean-clone runs of release-9 and release-10 rebuilt; the 1.6 column gives release-8.

| target | limit | partition | top, release 1.7 | top, release 1.6 |
|---|---|---|---|---|
| sign-off, release bars | SIGNOFF PASS | pass (31 checks) | pass (32 checks) | pass (32 checks) |
| setup at SS, 5% OCV, extracted | >= 0 (top: +30 ps) | +29.6 ps | +123.2 ps | +123.2 ps |
| hold at FF and SS, every mode | >= 0 (top: +5 ps) | +5.3 ps | +9.0 ps | +9.0 ps |
| flat timing, four modes at SS and FF | setup >= +20 ps, hold >= +4.8 ps, no port-to-port path | | setup +26.8 ps, hold +5.3 ps | setup +26.8 ps, hold +5.3 ps |
| agg_data output hold at FF, flat | >= +10 ps, both references | | +40.9 and +20.8 ps | +40.0 and +42.1 ps |
| scan_en at the partitions' pins, capture, flat | 1.0 to 12.0 ns, SS and FF | | 1.08 ns (u_part3, FF) to 11.80 ns (u_part0, SS) | 1.08 to 11.80 ns |
| coupling estimate, every path with a top-level net, four modes, SS and FF | setup and hold >= 0 ps | | setup met; hold -33.1 ps (func FF, 596 ends): open | setup met; hold -33.0 ps (func FF): open |
| glitch, clock, reset, test and TAP nets | <= 25% of VDD | pass (worst 20.7%) | 4 nets above, worst 34.9%: open | 4 nets above, worst 34.9%: open |
| routing rules as planned | no rule given up, every planned net ruled, coupling share within its class | | 19 faults: open | 19 faults: open |
| windowed estimate | >= 0 ps | not made | not made: tool row | not made: tool row |
| scan shift, capture, MBIST from the TAP, reset check | every chain, every bit, no unknown control | | 8 chains of 1,996 to 2,000 flops; 63,908 bits; pass; pass | the same |
| throughput, latency | >= 409.6 Mpixel/s, <= 16 cycles | | 450.0 Mpixel/s, 14 cycles (bench) | the same |
| core skew, shift-group skew, flat | <= 100 ps | | 54.6 ps (SS), 48.9 ps (scan_clk_top, SS) | 54.5 ps, 48.8 ps |
| shift-edge separation at the flops | >= 1.5 ns | | 1.83 ns (SS) | 1.83 ns |
| top cells, cell area, power at TT (goals) | <= 27,000, <= 4,300 um2, <= 199.0 mW | 40.0 mW | 23,600; 3,840 um2; 196.83 mW | 23,581; 3,838 um2; 196.83 mW |
| repair cells, hold cells at the top | <= 7,000; <= 2,000 and 4% of cell area | 1,470 hold, 4.03% | 4,451; 1,717, 3.21% | 4,448; 1,717, 3.21% |
| ECO size (goals) | 19 cells added, none removed, moved or resized; <= 124 nets wired again | | 19, 0, 0, 0; 124 | |
| spare cells, SLVT share | about 1% of the top's cells; <= 35% | 8.69% SLVT | 235 spares, none used; 0.96% SLVT | 235; 0.96% |
| partition utilization | 53% +- 0.5 | 52.9% | | |
| outline, pins | as release 1.2 | unchanged LEF | LEF equal to 1.6's, frozen against the 1.6 DEF | frozen against the 1.2 pin DEF |

## Using it


You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the sign-off command
`signoff`, and the synthesis, layout, simulation and equivalence tools listed in tools/README.rst,
which says which tool runs each step. tools/ also holds the flow's tool-specific parts (synthesis
script, make rules, hooks). `signoff` is the project's sign-off, and only its SIGNOFF PASS counts as
signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the testbench with its coverage and mutants on rtl/ at both levels and on revision 2's patched RTL, the partition through global placement with its checks and equivalence, the early constraint checks and the project's own checks on their bad cases |
| `make route-part`, `make eco-scan-en-part`, `make final-top`, `make eco-top`, `make power-recovery-top` | each level to GDS, the release 1.2 ECO stage on the routed partition with its views and GDS, on which the top is placed, and the top's hold ECO and power recovery stages on its routed database |
| `make signoff` | both levels from a clean checkout to GDS: the partition's two ECO stages, the 1.6 top stage on the synthesis of revision 2 before the reset repairs with its hold ECO, the reset repairs' ECO on it, the top's hand-off in build/handoff-1.7, the whole sign-off at each (`SIGNOFF_ARGS=--release` for the release bars) and the project's checks (`make final-checks-17`) |
| `make eco-rst-part`, `make synth-16`, `make final-top-16`, `make eco-top-16` | the partition's rst_n ECO, the synthesis of revision 2 before the reset repairs, the 1.6 top to GDS from it, and its hold ECO |
| `make eco-resets-top`, `make picture-17` | the reset repairs as a functional ECO on the 1.6 top from eco/resets_eco.tsv, into build/cau_top_16/eco_resets, with its netlist held against the repaired synthesis, and the 1.7 pictures |
| `make rule_check`, `make picture-16` | the routing rule check on the signed-off top, and the 1.6 pictures |
| `make eco-src`, `make synth-eco` | the patches in eco/ applied to a copy of rtl/ and tb/ in build/eco/src, and the synthesis of that copy's top |
| `make eco-rev2-top` | the release 1.4 metal-only ECO on the routed 1.3 top, from eco/rev2_map.tsv, into build/cau_top/eco_rev2 |
| `make bench-eco`, `make coverage-eco`, `make mutants-eco` | the patched testbench, its coverage and mutants on revision 2's patched RTL |
| `make eco-si-top`, `make eco-si-sizes` | the release 1.5 signal-integrity ECO on the 1.4 top from eco/si_fixes.tsv, into build/cau_top/eco_si, and the driver sizes that the coupling estimate asks for |
| `make crosstalk`, `make crosstalk_split`, `make crosstalk-windowed`, `make glitch` | the 2x/0x coupling estimate with its bar, its clock and data split, the windowed estimate and the glitch estimate |
| `make mask-diff`, `make mask-diff-si` | the 1.3 and 1.4 GDS compared layer by layer, and 1.4 against 1.5 for the record |
| `make handoff`, `make views` | the hand-off views into build/handoff, and their LEF and Liberty into views/ |
| `make final-checks` | the project's checks on the 1.5 layouts (`make final-checks-17` for 1.7) |
| `make bench`, `make picture` | the testbench on rtl/ at both levels (the partition, and revision 1 of the top), and the layout pictures |

The 1.3 to 1.5 targets above (`make final-top`, `make eco-top`, `make power-recovery-top`,
`make eco-rev2-top`, `make eco-si-top`, `make mask-diff`, `make mask-diff-si`, `make final-checks`)
stay for the record and run at dc4e979 (release 1.5, runs/release-7.rst). Since revision 2's sources
hold the reset repairs, the metal-only ECO of release 1.4 no longer matches them at later commits.
The 1.6 top's own sign-off (`make signoff-top-16`, `make final-checks-16`) runs at cac3016 (release
1.6, runs/release-8.rst), and the top laid out again on the repaired synthesis, with its second hold
ECO from the flat timing (`make eco-flat-top-16`, `make flat-ends-16`), runs at adaebd9
(runs/reset-repair-1.rst); it was not released.

`build/` holds every result and is not committed. Each stage is keyed to the content of its inputs
(runs/stamps-1.rst), so a new checkout over a kept build folder reruns only what changed. doc/ holds
the specification, the interface, the integration notes with the hand-off views, power integrity,
the design review and the [release notes](doc/releases.rst), which also give release 1.3's figures
against 1.2 and its cell counts.

## Open items

The detail of each is in doc/open_items.rst.

* Hold under the coupling estimate fails in 1.7 as in 1.6 (-33.1 ps flat at FF on 596 ends); setup
  under it is met.
* Glitch: four scan_en nets above 25% of VDD (worst 34.9%), as in 1.6. The ECO's reset leg through
  the channel between u_part0 and u_part1 read 27.7% on M5 and is held to M6 and M7.
* The routing rule check fails with the 19 faults of 1.6; the ECO's ruled nets pass.
* The buses carry a driver floor without a rule, since the band over the SRAM row has one layer along
  it, and the estimates move by 10 to 20 ps or more between layouts.
* The windowed estimate cannot be made: the router's crosstalk terms do not read the extraction's
  couplings (tool row, tried again on 1.7).
* The sign-off holds nets under a rule to the LEF's spacing only, so the rule check and the
  extraction are what judge the rules.
* The flat timing's agg_data output hold under its unit reference moved from +42.1 to +20.8 ps
  with the register that it takes as reference, though no agg_data path changed.
* No locked limit was found to misstate the requirements.
