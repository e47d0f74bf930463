part-eco-1: a buffer at the partition's scan_en pin, as an ECO on the routed 1.0 partition
=========================================================================================

In release 1.0 and 1.1 the partition's scan_en input drove four SE pins
(``bist_fail[4]``, ``up_weight_q[0]``, ``[10]`` and ``[11]``) and the
inverter ``rebuffer336`` with no buffer. While scan_en was held constant in
every mode of the partition's sign-off, the rule of a buffer at every
switching port did not apply. Once capture lets scan_en switch, it does, so
the partition's capture constraints had kept scan_en at 0 and its capture
model had no scan_en arc (scan-en-1).

Stage
-----

flow/cau_part/eco/scan_en.tcl (make eco-scan-en-part) reads the routed
partition of release 1.0 (build/cau_part/results/asap7/cau_part/base, which
make rebuilds from rtl/ byte for byte, 6_final.def md5 5c8be8a7), moves the
port's five loads to a new BUFx4_ASAP7_75t_R named ``input_scan_en`` in the
core's lowest row under the pin, clears the fill in a 3 um window, legalizes
the buffer with every other cell locked, removes the wiring of the port's
net and of the buffer's net ``scan_en_buffered`` and routes both again
incrementally. The script lies under flow/cau_part/eco/ so that it is no
input of the partition's own flow. The stage writes its database, DEF,
netlist and SPEF to build/cau_part/eco_scan_en, and make then streams the
GDS and writes the abstract and the three timing views there, one session a
corner.

.. code-block:: text

   eco_scan_en: scan_en drives 5 pins: {bist_fail[4]$_DFF_P_/SE} rebuffer336/A {up_weight_q[0]$_DFF_P_/SE} {up_weight_q[10]$_DFF_P_/SE} {up_weight_q[11]$_DFF_P_/SE}
   eco_scan_en: inserted input_scan_en (BUFx4_ASAP7_75t_R) driving scan_en_buffered
   eco_scan_en: cleared 72 fill and decap cells around the pin
   eco_scan_en: legal input_scan_en at 84.996 2.160 um, 2.531 um from the pin
   [INFO DRT-0199]   Number of violations = 0.
   eco_scan_en: antenna violations after routing: 0

The targets in signoff/cau_part_eco.toml were set before the first run:
one cell added, none removed or moved, and at most 10 nets rerouted, which
leaves room for neighbours that the router might move.

============================== ==========================================
figure                         value
============================== ==========================================
cells added                    1: input_scan_en (BUFx4_ASAP7_75t_R)
cells removed, moved, resized  0
nets rerouted (sign-off)       2: scan_en and scan_en_buffered
fill and decap                 72 cleared in the window, 70 fill cells
                               placed again
run time                       ECO 2.6 s, views 3 sessions, GDS 8 s
                               (8 threads)
abstract (cau_part.lef)        unchanged: equal to release 1.0's but for
                               its header line
scan_en pin capacitance, SS    0.88 fF (was 7.11 fF)
============================== ==========================================

The abstract is unchanged, so the top of release 1.1 keeps its database,
which holds the 1.0 abstract, and make eco-part-top checks that and
streams the top's GDS again with the ECO'd partition merged into all four
instances (build/cau_top/eco_part). The top's DEF stays d491b8d7. The
partition's Liberty views differ from 1.0's in the scan_en pin's
capacitance and, by parts per million, in the load index of some tables,
from the new extraction.

Partition's sign-off
--------------------

The first whole run of signoff/cau_part_eco.toml on the ECO'd partition
(with the 1.0 capture constraints, scan_en still held at 0 there) passed
every check but rebuilt, whose committed views were still those of 1.0,
and record, which had no row for the new configuration yet:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  rtl          7 of 7 items passed, 500 s
   PASS  electrical   25 of 25 items passed, 382 s
   PASS  slack        72 of 72 items passed, 382 s
   PASS  goals        5 of 5 items passed, 0 s
   goals: cells_added 1 (at most 1), cells_removed 0 (at most 0), cells_moved 0 (at most 0), nets_rerouted 2 (at most 10)

============================== ============== ==============
worst slack, sign-off          1.0            1.2 (ECO)
============================== ============== ==============
setup, SS                      +29.6 ps       +29.6 ps
hold, FF                       +5.3 ps        +5.3 ps
power, TT                      40.0 mW        40.0 mW
static drop                    0.236%         0.236%
============================== ============== ==============

With the capture constraints of models-2 (scan_en free, budget 1.0 ns to
12.0 ns, the dead-cycle multicycle) and the ECO'd partition's views
committed, the second whole run, which wrote the configuration's rows of
runs/signoff.csv, passed:

.. code-block:: text

   PASS  electrical   25 of 25 items passed
           port_buffers: 0 ports meet logic with no buffer or pad between
   PASS  rebuilt      10 of 10 items passed
   SIGNOFF PASS cau_part_eco: 30 passed; not applicable: antenna, levels, faults, record

scan_en reaches 2,388 setup and 2,383 hold endpoints in capture:

====== ============== ================================== ===========
corner setup          worst setup endpoint               hold
====== ============== ================================== ===========
SS     +7.005 ns      ``u_gate_partial.u_icg/SE``        +1.003 ns
TT     +7.226 ns      ``u_gate_partial.u_icg/SE``        +0.997 ns
FF     +7.350 ns      ``u_gate_partial.u_icg/SE``        +0.997 ns
====== ============== ================================== ===========

The worst hold endpoint is ``up_weight_q[0]$_DFF_P_/SE`` at every corner.
The setup figures are 0.5 ns below those of models-2, whose late budget
was 11.5 ns. The release run's figures are in release-3.

Flat timing
-----------

The ECO moved the latencies of the partition's registers by at most
0.03 ps (the router's timer at FF on the sign-off's extraction of each partition). The
flat timing then failed func and mbist at FF by less than 0.05 ps on the
output hold of ``agg_data[78]``, a path of the top alone:

.. code-block:: text

   flat_timing: func_ff: hold slack -0.0 ps from u_gather.g_slice[0].agg_data_slice[78]$_DFF_P_/QN to agg_data[78]

The flat check read the source constraints, whose port budgets count from
the register nearest the mean clock arrival of all the clock's registers.
Read flat, that mean covers the 9,508 registers inside the partitions as
well, while in the top's sign-off the partitions are macros, which are no
sinks of the tree. Two candidate registers lay within 2 ps of the flat
mean, and the 0.03 ps moved the choice from ``u_aff_buffer.fetch_tag[0]``
(a top register, 21.6 ps of clock reconvergence credit against the
gather's register, hold +15.9 ps) to
``u_part3/g_lane[2].u_lane.partial[0][17]`` (7.7 ps of credit, hold
-0.0 ps). The budget itself had moved, not the path.

The flat check now reads the hand-off constraints of each mode and corner
(build/handoff/cau_top/cau_top_MODE_slow.sdc at SS, _fast.sdc at FF),
whose reference registers are the ones that the top's sign-off takes
(``u_gather.g_slice[3].first_cost_slice[57]`` for clk_core at the fast
corner), and
the source environment for the input drivers that written constraints
leave out. The hand-off constraints give the source constraints' worst
slacks within 1 ps on the top (check_handoff_sdc).

================================ ============= ============= =============
flat, func at FF                 1.0 partition ECO'd, source ECO'd, hand-off
                                 source        constraints   constraints
================================ ============= ============= =============
worst setup                      +219.8 ps     +218.2 ps     +215.5 ps
worst hold                       +5.3 ps       -0.0 ps       +5.3 ps
hold at agg_data[78]             +15.9 ps      -0.0 ps       +22.6 ps
================================ ============= ============= =============
