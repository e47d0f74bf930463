ECO plan: revision 2 on the 1.3 top
====================================

Revision 2 (doc/interface.rst, section Revisions) is carried into the
signed-off 1.3 top (build/cau_top/power_recovery, DEF md5 379f8ab6) as a
metal-only change. Every cell and all fill stay where they are, the new
logic is built from spare cells, and only M1 to M4 and the vias between
them change. This plan was written before the first run of the ECO stage
and its sign-off. The netlist and wiring scripts were tried on the 1.3
database while they were written, and what those trials showed is noted
where it decided something.

Changed cones
-------------

``make build/eco/src/cones.tsv`` synthesizes the patched RTL
(eco/refused.patch) and compares it with the 1.3 top's synthesis, registers
by name, by the values of every endpoint over 4,096 random register and port
states (flow/cau_top/eco_cones.py). Of 15,143 endpoints, 15 differ:

=================================================== ======== =================================
endpoint                                            status   cause
=================================================== ======== =================================
hreadyout, hresp, error_second/D, phase_valid/D     changed  ERROR for a wrong size alone
width, height and direction gate ENA,               changed  write_done no longer excludes a
dropped/D, underrun/D                                        refused START
u_ahb_regs.refused/D and /CLK                       new      REFUSED
hrdata[5]                                           changed  STATUS bit 5
hrdata[0], hrdata[1]                                changed  ID 0x43415502
u_tap.dr_shift[28]/D                                changed  IDCODE 0x1CA00001
=================================================== ======== =================================

The start of a pass (busy, start_toggle, the snapshot gate) does not change
as a function, because a refused START never started a pass. It is kept so
in the layout by gating the start with the refusal condition, since the
change makes write_done true for a refused write.

Cells
-----

The count, before any mapping, came to 14 logic cells and a flop: an
inverter and a NOR for the gated start, a NAND and a NOR for the refusal,
a NAND and a NOR for the W1C term, a NOR for the hold term, an AO22 for the
next state with the synchronous reset, an AO22 as scan multiplexer with an
inverter for scan_en, an inverter for REFUSED's positive output and three
cells for the OR into hrdata[5]. The inverted scan_en already exists in the
scan_en tree beside the cluster (net1617, the input of the inverter that
drives net1619), so that inverter is saved and 13 logic cells of the ahb
cluster are used. The ID bits and the ERROR term need no new cell:

* ERROR. The AO21 that drives hreadyout (``_17364_``) computes
  ``~phase_valid | ~phase_size_error & A2``. Its A2 pin moves from the
  refused-START term to phase_valid, so the gate gives
  ``~(phase_valid & phase_size_error)``.
* ID. The first-stage AO32 of bit 0 (``_16726_``) takes its B-term from the
  AO32 ``_16725_``, which ORs the ID term into width[0]. ``_16725_``'s B2
  moves to width[1], so its output is the ID term or width[1] and becomes
  the B-term of bit 1's AO32 (``_16739_``). ``_16726_``'s B-term moves to
  STATUS select 3 and width[0]. Bit 0 loses the ID term, and bit 1 gains it.

=================== ====================== ===================================== ==========
function            cell                   inputs                                net (um)
=================== ====================== ===================================== ==========
RF = ~_07641_       spare_ahb_inv_0        _07641_ (pw & sel1 & start refused)   1.4
start select        spare_ahb_nor2_0       ~sel1, RF; drives _18272_/B           9.6
start write         spare_ahb_nand2_0      write_done, hwdata[0]                 0.3
refusal             spare_ahb_nor2_1       start write, _07641_                  1.9
clear write         spare_ahb_nand2_1      write_done, hwdata[5]                 0.6
clear               spare_ahb_nor2_2       clear write, ~sel2                    0.6
keep                spare_ahb_nor2_3       REFUSED_N, clear                      2.1
next state          spare_ahb_mux2_1       rst_n & refusal | rst_n & keep        2.5
scan multiplexer    spare_ahb_mux2_0       scan_en & SI | ~scan_en & next        1.9
REFUSED             spare_ahb_dff_1        CLK on clknet_leaf_10__08521_         3.5 (QN)
REFUSED positive    spare_ahb_inv_1        REFUSED_N                             0.8
status term         spare_ahb_nand2_2      _07559_ (STATUS read), REFUSED        0.6
bit 5 inverse       spare_ahb_inv_2        net1185 (1.3 bit 5)                   0.6
bit 5               spare_ahb_nand2_3      both above; drives output1188/A       7.6
IDCODE bit 28       spare_tap_mux2_0       (_14284_ & _14284_) | (_14267_ &      9.3
                    (tap cluster)          _14267_), the capture of bit 27
=================== ====================== ===================================== ==========

The lengths are the half perimeters of each new net's pins. Branches to
existing nets run from the nearest stretch of the net's own wiring: 0.3 to
2.2 um for scan_en, the clock leaf, SI, phase_valid, width[0] and width[1],
4.4 to 7.7 um for the select nets and the STATUS read term, and 9.2 to
11.8 um for write_done, hwdata[0], hwdata[5] and rst_n. Every cell comes
from the ahb cluster (the tap cluster for the TAP's bit), so no cell is taken
from a cluster 140 um or more away, and no long net needs a buffer. If the
change had not fitted, the fallback was an AO22 of the mbist cluster for the
ID term (151 um away, two 150 um nets of M3 and M4), which the ID rewiring
above made unnecessary.

Left in the ahb cluster: one INVx1, both BUFx2, three DFFHQNx1 and all five
TIELOx1, two of which no longer drive any spare. The tap cluster keeps all
but one AO22. No gate of the 1.3 netlist is left dead, so none joins the
spare list.

REFUSED
-------

The flop is clocked from clknet_leaf_10__08521_, the leaf net that clocks
u_ahb_regs.busy and u_ahb_regs.underrun on either side of it. Its reset is
synchronous through the next-state AO22, whose two terms both take
rst_fabric_n (net7208), so one clk_fabric edge with rst_fabric_n low clears
it, as for the other fabric registers.

It goes on chain 0 of the top's group between u_ahb_regs.underrun and
u_ahb_regs.busy, through the scan multiplexer. Chain 0 is one of the four
809-flop chains, so the top's segments become 810, 810, 809, 810, 809, 810,
809 and 810 flops, still within one flop. The new flop inverts as every chain
flop does, so every later bit of chain 0 changes polarity, which the ECO's
chain file (flow/cau_top/eco_rev2_chain.py) records.

Timing to watch:

* Setup at SS, clk_fabric (500 MHz): hwdata[0] and hwdata[5] through a NAND,
  two NORs and two AO22s to D, about 5 gates and 12 um of wire.
* Hold at FF: the SI path from underrun's QN through the scan AO22 is the
  shortest, one gate and about 2 um. If it misses, the cluster's two BUFx2 go
  in front of the AO22's A2 pin, still a metal-only change.
* hrdata[5] gains two gates before its output buffer, and hreadyout keeps
  its gate count.

Layers and routing
------------------

The ECO stage (eco/eco_top.mk, ``make eco-rev2-top``):

#. moves the pins of eco/rev2_map.tsv on the routed 1.3 database and proves
   the result equal to the patched RTL's synthesis at every endpoint with
   scan_en at 0 (the same comparison as above);
#. prunes the wiring of each net that loses a pin back to the pins that it
   keeps (flow/cau_top/eco_rev2_wires.py);
#. routes, in a scratch session from the pruned DEF, only the new nets and a
   branch for each net that gains a pin. Every other net is held as special
   wiring. A branch is a net of its own, from its new pins to an anchor pin
   laid over a stretch of the existing net's M2 or M3 wire, so the net's
   wiring is kept and only the branch is added;
#. splices the branches and new nets into the pruned DEF and writes the
   views, checking that no cell moved.

Only M1 to M4 are used. M1 is needed because the two B pins of ``_16726_``
take two different new nets. With M2 to M4 alone, the router left their
two landing vias at one line end's spacing after 30 rounds. With M1 allowed,
it closed in two rounds. The clock branch runs on M2 and M3, the layers of
clknet_leaf_10__08521_ itself. _07535_ (STATUS select 3), which loses a pin
and gains one, is routed again whole on M1 to M4. Pruned alone, it left a
line end at a corner of a neighbour on M2.

Targets
-------

signoff/cau_top_eco.toml holds them, committed with this plan:

* [frozen] against the 1.3 top's DEF: base_layers, ports, pins, pin_order,
  outline and clock_tree, except spare_ahb_dff_1/CLK, and layers M5 to M9
  with V4 to V8.
* Goals: cells_added, cells_removed, cells_moved and cells_resized at most 0.
  nets_rerouted is at most 43, the 42 nets that the plan touches and one to
  spare. placed_cells at most 27,000, cell_area_um2 at most 4,300 and
  power_mw at most 199.0, as in 1.3.
* Margins that the ECO may not spend: top setup at SS at least +30 ps and
  hold at FF at least +5 ps beyond the 10 ps uncertainty in every mode.
  Flat setup at least +20 ps and hold at least +4.8 ps in four modes at SS
  and FF. agg_data output hold at least +10 ps under both references.
  scan_en at every u_part* pin within 1.0 to 12.0 ns.
