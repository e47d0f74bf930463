eco-rev2-1: revision 2 as a metal-only ECO on the 1.3 top
==========================================================

The stage of eco/eco_top.mk (``make eco-rev2-top``) ran on the routed 1.3
top (power recovery DEF md5 379f8ab6, rebuilt byte for byte from the
committed scripts) as the plan (eco-rev2-plan) describes. It takes 31 s
after the 1.3 top, and the GDS merge 11 s of that. The 1.4 top's DEF is
711270504669c92b2e1dd42e20fb2d3b.

Stage log
---------

::

  eco_rev2: 58 pins in the map
  eco_rev2: 42 nets touched
  eco_cones: every endpoint of the new netlist has the same logic in the old one
  eco_rev2_route: 24401 nets held as special wiring, 460549 shapes
  eco_rev2_route: 69 violations excused as scratch artefacts, 0 left
  eco_rev2_route: routed 35 nets
  eco_rev2_final: 85111 instances and 24423 nets
  eco_rev2_chain: spare_ahb_dff_1 inserted in chain 0 after u_ahb_regs.underrun$_SDFF_PP0_,
    238 later flops flipped, chain 0 now 810 flops

The 69 excused violations lie between a branch and the net that it joins,
which are one net in the patched DEF, or at the line ends that the anchor
cuts into a net's held wire, where the wire runs on unbroken in the patched
DEF. The sign-off's routing and DRC checks judge the patched layout as a
whole.

What the trials decided
-----------------------

The scripts were tried on the 1.3 database before the plan was committed.

* Routing on M2 to M4 alone left the two new nets on the adjacent B pins of
  ``_16726_`` at one line end's spacing after 30 rounds, in every order of
  the pins and with STATUS select 3 taken from either of its two nets.
  Allowing M1 closed it in two rounds.
* _07535_, pruned, left a line end at a corner of _07534_ on M2. It is
  routed again whole on M1 to M4.
* Moving phase_size_error onto the AO21's A2 pin put the branch's M1 over
  the cell's own metal, since the net's nearest wire ran on the next track.
  phase_valid serves the same function there and routed clean.
* Swapping the two AO32 gates of bits 0 and 1 would have pruned M5 wiring
  of line0's net. The prune step refuses that, and the plan kept the
  rewiring that needs no M5 change.
* A first splice let other new nets pass through the stretch of a held net
  that the anchor left open, and the extraction found two shorts. The held
  wire is now split only under the anchor pin itself, which no other net
  can cross.

Sign-off
--------

``signoff run signoff/cau_top_eco.toml --record`` on the working build: 30
checks passed, and levels failed because the partition's own run predated
a rebuild of its GDS, which also left the partitions' power at their
Liberty figure (the top's power_mw read 36.5 mW, against 196.5 mW with the
partitions' own runs). The release run judges both levels from one build.

=============================== ========================= =====================
figure                          1.3 top (release-4)       1.4 top
=============================== ========================= =====================
cells added, removed, moved     (start)                   0, 0, 0, 0 resized
nets wired again                                          42 (at most 43)
placed cells                    22,693                    22,693
cell area                       3,712.7 um2               3,712.7 um2
setup, SS, every mode           +54.3 ps                  +54.3 ps
hold, FF, every mode            +8.57 ps                  +8.53 ps
core skew, sign-off             46.9 ps                   46.9 ps
wire on M1 / M2 / M3 / M4       0 / 68,857 / 47,562 /     0.4 / 68,851 /
                                103,002 um                47,633 / 103,079 um
wire on M5 / M6 / M7            30,152 / 92,888 / 36,372  unchanged
=============================== ========================= =====================

[frozen] passed on base_layers, ports, pins, pin_order, outline,
clock_tree (REFUSED's flop the only change, as excepted) and the layers M5
to M9 with V4 to V8. equiv and rtl prove the routed netlist equal to the
patched RTL's synthesis and to the patched RTL, and gatesim ran the patched
bench on the final netlist.

Masks
-----

``make mask-diff`` compares the 1.3 and 1.4 GDS layer by layer in the
flattened top cell. Every base layer, M5 to M9 and V4 to V8 are unchanged.

====== ====== ============= ============= =========
layer  GDS    shapes in 1.3 shapes in 1.4 changed
====== ====== ============= ============= =========
M1     19/0   4,201,904     4,201,954     194
V1     21/0   5,022,829     5,022,859     174
M2     20/0   2,344,306     2,344,475     519
V2     25/0   1,077,670     1,077,764     210
M3     30/0   1,661,643     1,661,985     524
V3     35/0   435,252       435,424       188
M4     40/0   779,141       779,357       236
====== ====== ============= ============= =========

Spares
------

15 spares are used (13 gates and the flop of the ahb cluster, one AO22 of
the tap cluster) and 220 are left. No gate of the 1.3 netlist lost its
loads (``make dead-gates``: 0 of 22,333 on either top), so none joined the
list. views/cau_top/spare_cells.tsv marks the used ones.

Hand-off
--------

The LEF written from the 1.4 database holds the 1.3 LEF's 1,221 pins with
the same shapes and the same obstructions. The order of its pins differs,
with the supply pins first, because the database is read back from the
spliced DEF. The timing models are written again from the 1.4 netlist.

Not done or open
----------------

* The scratch session's excused violations rest on the rule that a branch
  and its net are one net, which the sign-off's routing and DRC checks then
  confirm on the whole layout. The scratch session is no check of its own.
* The capture simulation holds rst_fabric_n high, so REFUSED's reset is
  covered by the reset check alone (checks-rev2-1).
