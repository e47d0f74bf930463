reset-repair-2: the reset repairs as a functional ECO on the 1.6 top
=====================================================================

The reset repairs of revision 2 (eco/resets.patch, runs/reset-repair-1.rst)
were first carried by laying the top out again on the repaired synthesis.
That placement needed 2,414 hold cells against the project's bars of 2,000
and 4% of cell area, and its coupling and glitch figures were worse than
1.6's. This records the other way: the same repairs as a functional ECO on
the routed 1.6 top after its hold ECO, which keeps every 1.6 cell where it
is. Every figure below comes from the working build of c30083b to 049d9ae
on 2026-12-25, unless a line says otherwise.

The 1.6 top rebuilt
-------------------

The 1.6 top stage is seeded again from revision 2 before the repairs: make
synth-16 synthesizes a copy of the sources with every patch in eco/ but
eco/resets.patch and eco/resets_tb.patch (build/eco/src-16). On the working
build the chain came out byte-equal to release-8's:

=====================================  ==========  ==========
file                                   release-8   working
=====================================  ==========  ==========
synthesis (cau_top_16/cau_top.v)       2aab7353    2aab7353
routed top (6_final.def)               9a2c72dc    9a2c72dc
after its hold ECO (eco_hold)          28428f13    28428f13
=====================================  ==========  ==========

The plan
--------

The synthesis of the sources before and after the repairs differs at 16
register inputs (flow/cau_top/eco_cones.py on both netlists): the D inputs
of fabric_cross_rst_n and u_aff_fifo.aff_ready, of MBIST_CTRL's eight
registers and its toggle, and of u_trst_sync's first stage, and the four
inputs of the new register u_tap.tap_rst_n. eco/resets_eco.tsv carries them
into the 1.6 netlist with 19 cells:

* rst_core_n's input buffer (buf5401, at the west pin) drives a new branch
  of three BUFx6f, along the band to the logic between the second and
  third SRAMs, north through the channel between u_part0 and u_part1 and
  into the north strip, to two AND2s that put the pin on the next value of
  fabric_cross_rst_n and aff_ready. The band has rows only beside and
  between the SRAMs and the channel has none, so a first aim at the
  channel's mouth was legalized 73 um away, and the second buffer now
  stands between the SRAMs; no leg is over 120 um. The leg through the
  channel is held to M6 and M7 (see Glitch below).
* u_tap.tap_rst_n is a DFFASRHQNx1 beside the TAP state on the same tck
  leaf, with D the OR4 of the state's next value (Test-Logic-Reset is
  0000), reset by trst_n's copy that resets the state and set pin tied
  high, as the repaired synthesis has it. An INVx5 of its QN drives
  u_trst_sync in place of trst_n's copy.
* An AND4 of the state's QN outputs, inverted by an INVx3, drives nine
  AND2s at the D inputs of MBIST_CTRL and its toggle.

The stage
---------

make eco-resets-top (flow/cau_top_16/eco_resets.tcl) cleared 935 fill and
decap cells within 3 um of the new cells' aims, added the cells, moved 70
pins onto 19 new and 24 existing nets, and legalized the new cells alone:
each stands within 2.92 um of its aim. Four new nets fall into classes of
the routing plan: the two long reset legs (107.8 and 117.1 um) into the
reset tree, which gave them QUIET_S3 on M4 to M7 with their BUFx6f
drivers at its floor, and tap_rst_n (136.1 um) and the state decode (135.0
um) into the long nets, whose floor INVx5 and INVx3 meet. The stage routed
again the 43 nets whose pins changed and the 29 whose M1 or M2 wiring lay
over a new cell; the detailed router ended with no violation and no
antenna fault, in about two minutes. Each layout was the same in a trial
on release-8's database and in the working build's chain (first 4cf41c46,
final ab241f1d).

The changed netlist matches the synthesis of the repaired sources at every
register input and output port (eco_cones.py with scan_en at 0, make
eco-resets-top). The sign-off proves it (equiv and rtl below).

First layout and its sign-off
-----------------------------

A trial sign-off (--only, on the first layout) passed every check that it
ran but the goals: 112 nets were wired again against a first goal of 80
taken from the stage's own 72. 93 nets of the 1.6 top differed and 19 were
new; 49 of the 53 others that the stage ripped up came back different, and
the detailed router moved 44 neighbours. The goal was raised to 112 with
that reason, and ``signoff run signoff/cau_top_17.toml --record`` passed
(31 checks, 3d4fe41).

Glitch
------

The project's glitch estimate on that layout named five nets above 25% of
VDD: the four scan_en nets of 1.6 and eco_rst_core_2, the reset leg through
the channel, at 27.67% (FF, coupling share 40.9%, BUFx6f). The router had
taken M5 for 97 of its 117 um. A trial with a BUFx12f driver read 27.03%:
the peak is set by the narrow wire's resistance, not the driver's. A
trial that held the leg to M6 and M7, within its class's M4 to M7, took
101 um to M7 and 17 um to M6, and the leg fell below the five worst reset
nets (19.09% and below); the estimate named the same four scan_en nets as
in 1.6. eco/resets_eco.tsv now carries that hold (e01d387), and the
router moved 12 more neighbours for it.

The sign-off
------------

signoff run signoff/cau_top_17.toml --record on the final layout (597e5da
records it), [frozen] against the 1.6 top after its hold ECO:

.. code-block:: text

   SIGNOFF PASS cau_top_17: 31 passed; not applicable: antenna, faults, record

================================  ==============  ==============
figure                            1.6 (release-8) 1.7 (working)
================================  ==============  ==============
setup at SS                       +123.2 ps       +123.2 ps
hold, every mode and corner       +9.0 ps         +9.0 ps
placed cells                      23,581          23,600
cell area                         3,838 um2       3,840 um2
power at TT                       196.83 mW       196.83 mW
drop                              1.72%           1.72%
clock skew (sign-off)             57.6 ps         57.7 ps
wire length                       388,674 um      389,235 um
cells added, removed, moved       -               19, 0, 0
nets wired again                  -               124
================================  ==============  ==============

124 nets: 19 new, 49 that the stage routes again, and 56 neighbours that
the router moved aside, three of them clock nets (clknet_0__07512_,
clknet_leaf_3__07511_, clknet_leaf_45__08191_).

The project's checks
--------------------

make final-checks-17's targets on the working build of the final layout,
in three groups, the one that reads the sign-off's parasitics after the
sign-off run; the routing rule check on the ECO's DEF (049d9ae):

* scan shift: 8 chains of 1,996 to 2,000 flops; capture: 63,908 bits of 4
  patterns equal the repaired synthesis; MBIST from the TAP: IDCODE and 3
  BIST runs; the four-state reset check: pass. Their bad cases fail.
* flat timing, 8 runs: setup +26.82 ps (func SS), hold +5.31 ps (FF);
  agg_data output hold at FF +40.88 ps (hand-off reference) and +20.76 ps
  (unit reference, now a register of u_part3, where release-8 took
  u_weight_queue.g_entry[7] and read +42.08 ps); no port-to-port path;
  scan_en at the partitions' pins from 1.08 ns (u_part3, FF) to 11.80 ns
  (u_part0, SS); core skew 54.6 ps (SS), shift-group skew 48.9 ps,
  shift-edge separation 1.83 ns (SS).
* cell census: 86,254 instances, none left over; 1,717 hold cells (bar
  2,000), 4,451 repair cells, the ECO's 15 gates as logic and its three
  buffers as repair; shares: hold cells 3.21% (bar 4%), SLVT 0.96%.
* spare cells: 235 in place and unused; placed checks, floorplan, clock
  report, hand-off constraints and the 18 timing models: pass, with their
  bad cases failing.
* coupling estimate: setup met on every barred end; hold -33.08 ps flat
  at func FF on 596 ends, -28.03 ps in shift and capture at FF (760 ends);
  fails, as in 1.6 (pending key crosstalk). Its clock and data split
  passes.
* windowed estimate: the terms are blind to coupling in 24 runs, and the
  coupled and quiet cases do not fail as they must; tried again, still a
  tool row.
* glitch: the partition passes (worst 20.7%); flat, the four scan_en nets
  of 1.6 stand above 25% (net1851 34.94%, net3777 31.32%, net6045
  26.32%, net1391 25.85%); the ECO's legs read 22.06% (eco_rst_core_1)
  and under 19.1% (eco_rst_core_2).
* routing rule check: the 19 faults of 1.6 (2 in the DEF, 17 in the
  extraction); reset_tree's 22 nets include both legs, eco_rst_core_1 at a
  coupling share of 0.376 against 0.45.
* drop cases: 18 drops within the limits of each level.

Every target failed only on the four pending keys (crosstalk,
crosstalk-windowed with its cases, glitch, rule-check).
