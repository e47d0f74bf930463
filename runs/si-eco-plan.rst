ECO plan: signal integrity on the 1.4 top
=========================================

The signed-off 1.4 top (build/cau_top/eco_rev2, DEF md5 71127050) fails
the coupling estimate of crosstalk-2 (couplings twice on the late side and
not at all on the early side) by -114.7 ps of setup and -34.3 ps of hold,
and 26 of its quiet nets peak above 25% of VDD in glitch-1. This plan fixes
what can be fixed on the routed top by sizing drivers and by routing victims
again under a rule of wider spacing. The partition keeps its 1.2 layout.

Note that this plan was not committed ahead of the stage's first runs. The
stage was written, run and measured in six attempts (runs/si-eco-1.rst)
before this record was written, and the plan below is the one that those
attempts left standing. The goals of signoff/cau_top_si.toml were set from
it before the stage's sign-off was first run.

Diagnosis
---------

crosstalk-3 splits the estimate into its clock and data parts:

============================  ========================  ========================
case, flat                    setup x1 / clock / data   hold x1 / clock / data
============================  ========================  ========================
func SS                       +26.9 / +0.9 / -71.2      +23.4 / -14.7 / +13.9
func FF                       +243.2 / +209.6 / +221.3  +5.3 / -24.1 / -3.5
shift FF                      +452.7 / +441.0 / +430.9  +5.3 / -22.7 / -5.7
============================  ========================  ========================

Setup is lost on the data nets. On the four barred groups (spine weights and
costs into the partitions, the core reset into the partitions, pass_active
into the affinity FIFO) 75% to 89% of each path's loss is data, on long top
wires whose capacitance is 73% to 87% coupling behind INVx1 to INVx2
repeaters. Hold is lost on the clock trees. The clock nets are coupled at
24% of their capacitance against 57% on data nets, at about the same share
on every level, but the launch clock of a top path passes 16 cells and 17
nets, and CRPR gives back only the shared part. Only the affinity stream
and the affinity SRAM pins lose as much on data as on the clock.

The router's own windowed terms cannot read the extraction's couplings
(crosstalk-windowed-1), so this plan works from the 2x/0x estimate alone.

Fixes
-----

============================  ===================================================  ======================================
class                         fix                                                  prediction
============================  ===================================================  ======================================
setup, long top data nets     Size the drivers on the failing barred paths. The    barred setup from -114.7 to about
                              sizes come from the estimate itself (make            -25 ps flat, top about -10 ps, with
                              eco-si-sizes, repair_timing -sequence size at SS,    the 1x figures kept
                              every other cell dont_touch): 9 cells.
setup, victims                Route 22 victims again under SI_2S (twice the        coupling of each victim halved on
                              layer's spacing, M1 to M7) and keep them on M4 to    its neighbours' tracks
                              M7 where they ran before.
glitch, quiet nets            Size the holding driver of each victim above 25%     21 of 26 nets under the bar
                              one step or two (BUFx2 to BUFx4f, INVx4 to INVx8),
                              and route the victim under SI_2S. A clock victim
                              keeps its wiring, and its two aggressors are routed
                              under the rule instead.
hold                          The clock trees are the cause. Routing the top's     not fixed: the 1x hold margin fell
                              clock nets again under SI_2S (attempts 2a, 2b) was  to -19.0 and -6.8 ps flat at FF, so
                              tried and dropped, and no delay cell is added.      hold stays at about -34 ps
============================  ===================================================  ======================================

The repeaters that the stage can place were dropped. The long victims with
the largest wire delay (net2238, net6221, 100 to 110 um on M7) cross the
SRAM bank and the partitions, and no point of their route lies off those
blocks, so a repeater could stand only beside the driver. Attempt 1a also
showed that victims routed again on M2 to M7 fall onto M2 (74 um of
``_07805_``), which is why the rule's nets are held to M4 to M7.

The router's cures against switching neighbours stay off. No hold delay
cell is planned: 778 endpoints fail hold at FF, against the 275 cells left
under the hold-cell bar, and the data side is the cause only for the
affinity stream and SRAM pins.

Cells and nets
--------------

======================  =========  ===================================================
figure                  predicted  goal in signoff/cau_top_si.toml
======================  =========  ===================================================
cells added             0          0
cells resized           30         at most 40
cells moved             30         at most 40, every one a sized cell, under except
nets routed again       about 180  at most 250 without the clock nets
power                   +0.1 mW    at most 199.0 mW, the 1.3 goal
cell area               +3 um2     at most 4,300 um2, the 1.3 goal
======================  =========  ===================================================

Clock nets stay held as special wiring in the stage unless the plan names
them, and the stage compares every net outside the plan with the 1.4 DEF.
