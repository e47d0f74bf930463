eco-ready-1: aff_ready from a register, as an ECO on the routed 1.0 top
=======================================================================

Release 1.0 had one path from an input port to an output port: rst_fabric_n
to aff_ready through an AND gate (``assign aff_ready = fifo_ready &
rst_fabric_n`` in cau_top). It was the top's worst setup path at sign-off
(+69.4 ps, top-signoff-3) and the only combinational arc of the Liberty
view. The patch eco/aff_ready.patch removes the gate and clears the FIFO's
ready register from rst_fabric_n as well, so aff_ready falls at the first
clk_fabric edge that samples the reset and comes straight from the register.
rtl/ keeps the 1.0 sources; make applies the patch to a copy
(build/eco/src) and synthesizes it with the same script and constraints.

Patch
-----

The two synthesized netlists are compared by flow/cau_top/eco_cone.py, which
digests every net by its structure down to registers and ports and, where
the structure differs, by its values over 4,096 random patterns of the
registers and ports:

.. code-block:: text

   eco_cone: read 16007 cells from build/synth/cau_top/cau_top.v and 16044 from build/synth/cau_top_eco/cau_top.v
   eco_cone: 15141 endpoints compared, 1179 built differently
   eco_cone: changed u_aff_fifo.aff_ready$_SDFF_PP0_/D: new source {new eco_ready_0 Y}
   eco_cone: changed aff_ready: new source {out {_17288_} Y}
   eco_cone: 2 nets matched by their values alone, left to the equivalence proof: _16304_, _16317_
   eco_cone: 1 cells to copy: eco_ready_0 (AND5x1_ASAP7_75t_R)

Resynthesis builds 1,179 endpoints differently although the RTL change
reaches only two, so the script carries only the endpoints listed in
eco/aff_ready.endpoints: the ready register's D and the aff_ready port.
In the new netlist the register's input is the old AND4 with rst_fabric_n
as a fifth input, and aff_ready is the register's inverter. The patch is
one copied gate (AND5x1) fed from the drivers of the old AND4's inputs and
from the rst_fabric_n input buffer, and aff_ready's output buffer fed from
the inverter _17288_. Two of the AND5's inputs match their old nets only by
their values; the sign-off's equivalence check proves them.

Layout stage
------------

flow/cau_top/eco_ready.tcl (make eco-ready-top) reads the routed top of 1.0
after its hold stage (build/cau_top/eco), applies the patch, removes the
gates left without loads, places the new gate at the mean of its pins,
clears the fill in a 3 um window, delays its rst_fabric_n input until the
register holds 25 ps in the ECO's timing at FF, legalizes the new cells
with every other cell locked, and routes the changed nets incrementally.

.. code-block:: text

   eco_ready: removed _25605_ (AND4x1_ASAP7_75t_R)
   eco_ready: removed _17289_ (AND2x4_ASAP7_75t_SL)
   eco_ready: u_aff_fifo.aff_ready$_SDFF_PP0_/D held -5.9 ps, a buffer on eco_ready_0/C
   eco_ready: u_aff_fifo.aff_ready$_SDFF_PP0_/D held 5.4 ps, a buffer on eco_ready_0/C
   eco_ready: u_aff_fifo.aff_ready$_SDFF_PP0_/D held 16.7 ps, a buffer on eco_ready_0/C
   eco_ready: u_aff_fifo.aff_ready$_SDFF_PP0_/D holds 27.9 ps after 3 buffers
   eco_ready: removed the wiring of 5 nets: _07533_ _07572_ _07604_ _16254_ _16267_ eco_ready_0_y net642
   [INFO DRT-0199]   Number of violations = 0.
   eco_ready: antenna violations after routing: 0

============================== ==========================================
figure                         value
============================== ==========================================
cells added                    4: eco_ready_0 (AND5x1), eco_ready_hold_0
                               to 2 (BUFx2)
cells removed                  2: _25605_ (AND4x1), _17289_ (AND2x4)
cells moved or resized         0
nets rerouted (sign-off)       15
fill and decap cleared         165 in the window, 134 placed again
run time                       synthesis 2 s, patch 8 s, layout stage
                               4.2 s, GDS 8.6 s (8 threads)
new register input, hold, FF   +17.7 ps after routing, in the stage's own
                               extraction (target 25 ps before routing)
============================== ==========================================

The figures of the sign-off are from its logic and timing groups on the
ECO'd top (eco-logic-1 and eco-timing-1, configuration
signoff/cau_top_eco.toml at 2def7b6):

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 2 changes
   PASS  rtl          6 of 6 items passed
   figures: cells_added=4 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=15
   PASS  slack        96 of 96 items passed
   PASS  crossings    21 of 21 items passed
   PASS  electrical   25 of 25 items passed
   figures: setup_slack_ns=0.092604 hold_slack_ns=0.007518

============================== ============== ==============
worst slack, sign-off          1.0            1.1 (ECO)
============================== ============== ==============
setup, SS                      +69.4 ps       +92.6 ps
hold, FF                       +7.5 ps        +7.5 ps
============================== ============== ==============

The flat timing of the ECO'd top (all four modes at SS and FF, on the
sign-off's parasitics of eco-timing-1 and of the partition) found no path
from an input port to an output port and passed, with the worst slack
+26.9 ps setup (func, SS) and +5.1 ps hold (shift, FF); it now fails on
any such path, which its bad case (tests/cases/flat_timing_ports) shows.

Mistakes on the way
-------------------

The first patch named a net by the pin of the old gate that it reached.
The router swaps like pins of a gate, so the first layout fed aff_ready from
rst_fabric_n, which the stage's own timing report showed as a path from
rst_fabric_n through input642 and output654 to aff_ready. Nets are now
named by their drivers only. The netlist reader also skipped instances
whose plain names hold a ``$`` (fabric_cross_rst_n$_SDFF_PP0_), and the
first hold figures counted the port budgets from the clock port rather than
from the tree, until the stage set ``::clock_tree_built`` before reading the
constraints as the flow does after the tree.
