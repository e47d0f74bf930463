flat-timing-2: flat timing of the signed-off layouts
====================================================

The top as signed off (``build/cau_top/eco``, after the hold ECO) and the
routed partition (``build/cau_part/results/asap7/cau_part/base``) were
linked flat and timed with ``make flat_timing`` at 1f3178c, after the top's
whole sign-off had given SIGNOFF PASS. Each mode and corner ran in its own
session of the router's timer with two threads, four sessions at a time.
The parasitics are the sign-off's own extraction of each level, read from
the parasitics folder of the top's and of the partition's whole sign-off
runs (``SS.spef`` at SS, ``FF.spef`` at FF). The partition's file is read
once for each of u_part0 to u_part3.

============================================ ============= ========
input                                        bytes         level
============================================ ============= ========
``6_final.v`` of the ECO'd top               3,929,278     top
``SS.spef`` and ``FF.spef`` of the top run   51,782,551    top
``6_final.v`` of the routed partition        2,427,586     part
``SS.spef`` and ``FF.spef`` of the part run  31,850,072    part
============================================ ============= ========

Every loaded driver carried parasitics. The 34 drivers without them drive
no load (unused AHB-Lite input bits and open cell outputs).

Results
-------

Every run passed. The mbist rows equal the func rows, and the capture rows
equal the shift rows.

======= ====== ============ =========== ========
mode    corner worst setup  worst hold  result
======= ====== ============ =========== ========
func    SS     +26.9 ps     +16.3 ps    pass
func    FF     +221.0 ps    +0.0 ps     pass
mbist   SS     +26.9 ps     +16.3 ps    pass
mbist   FF     +221.0 ps    +0.0 ps     pass
shift   SS     +174.8 ps    +21.2 ps    pass
shift   FF     +412.2 ps    +5.2 ps     pass
capture SS     +174.8 ps    +21.2 ps    pass
capture FF     +412.2 ps    +5.2 ps     pass
======= ====== ============ =========== ========

========  =====  =====================================================  ====================================================================
run       side   start                                                  end
========  =====  =====================================================  ====================================================================
func SS   setup  ``u_part0/cost_q[82]$_DFF_P_/QN``                      ``u_part0/g_lane[5].u_lane.g_partial[0].self_product[19]$_DFF_P_/D``
func SS   hold   ``u_gather.g_slice[0].agg_data_slice[78]$_DFF_P_/QN``  ``agg_data[78]``
func FF   setup  ``u_part3/scan_lockup_1/Q``                            ``scan_out[1]``
func FF   hold   ``u_gather.g_slice[0].agg_data_slice[78]$_DFF_P_/QN``  ``agg_data[78]``
shift SS  setup  ``u_tap.mbist_ctrl[4]$_DFFE_NN0P_/QN``                 ``u_mbist.results[11]$_SDFF_PP0_/D``
shift SS  hold   ``u_normalizer.magnitude[3][3]$_DFF_P_/QN``            ``u_normalizer.magnitude_sign[1]$_DFF_P_/SI``
shift FF  setup  ``u_part3/scan_lockup_1/Q``                            ``scan_out[1]``
shift FF  hold   ``hwdata[1]``                                          ``u_ahb_regs.direction[1]$_SDFF_PP0_/D``
========  =====  =====================================================  ====================================================================

The worst hold at FF in func and mbist rounds to 0.0 ps and is met. Its
path ends at ``agg_data[78]``, whose output budget also counts from a clock
pin, so the missing reconvergence credit described below can make it
pessimistic too.

The core-domain skew covers 15,352 clk_core flops, 9,508 of them in the
partitions. Insertion runs from each partition's clock pin to its 2,377
flops and is given in ps, earliest..latest.

====== ============== ============== ============== ============== ==============
corner core skew      u_part0        u_part1        u_part2        u_part3
====== ============== ============== ============== ============== ==============
SS     57.8 ps        155.2..205.6   154.8..205.2   152.4..202.6   152.5..202.6
FF     41.9 ps        87.4..118.5    88.4..119.5    85.8..116.6    86.8..117.8
====== ============== ============== ============== ============== ==============

In shift and capture the skew is taken over each scan clock's flops (6,484
for scan_clk_top, 2,377 for each partition), and the separation runs from
a group's latest flop edge to the next group's earliest, from scan_clk_p3
to the next edge of scan_clk_top for the last group.

====== ================ ============ ============ ============ ============ ============
corner figure           scan_clk_top scan_clk_p0  scan_clk_p1  scan_clk_p2  scan_clk_p3
====== ================ ============ ============ ============ ============ ============
SS     skew, ps         49.1         26.0         26.0         26.0         26.0
SS     separation, ps   1867.4       1808.8       1906.7       1966.1       1931.4
FF     skew, ps         41.9         16.9         16.9         16.9         16.9
FF     separation, ps   1904.4       1901.3       1942.7       1981.6       1956.0
====== ================ ============ ============ ============ ============ ============

The worst hold between two scan groups is +2042.7 ps at SS and +1992.9 ps
at FF, in both modes, from u_part0's output register to the gather:

.. code-block:: text

   shift    ss     cross-group hold 2042.7 ps from u_part0/out_cost[37]$_DFF_P_/QN (scan_clk_p0)
                   to u_gather.g_slice[0].first_cost_slice[37]$_DFF_P_/D (scan_clk_top)  pass
   shift    ff     cross-group hold 1992.9 ps from u_part0/out_cost[28]$_DFF_P_/QN (scan_clk_p0)
                   to u_gather.g_slice[0].first_cost_slice[28]$_DFF_P_/D (scan_clk_top)  pass

Port-to-port paths
------------------

The only path from an input port to an output port is rst_fabric_n to
aff_ready, through one AND gate in the top. Flattening does not change it,
and the top's sign-off, which times it in every mode and corner, passed. The
router's timer gives no clock reconvergence credit to port delays that
count from a clock pin (``-reference_pin``), so the check shows its slack
and does not judge it:

======= ====== ============ ===========
mode    corner setup        hold
======= ====== ============ ===========
func    SS     -6.4 ps      -26.7 ps
func    FF     +56.8 ps     -17.6 ps
shift   SS     +1541.6 ps   -38.7 ps
shift   FF     +1611.0 ps   -23.3 ps
======= ====== ============ ===========

The mbist and capture rows are equal to func and shift. The check puts
these paths in a path group of their own (``group_path -from [all_inputs]
-to [all_outputs]``), so the worst register path into an output port stays
in its clock's group and is judged. Paths from an input port into a
register are judged too. The bad cases of ``make flat_timing_cases`` show
both. A register path that fails by 64 ps into the same output as a
port-to-port path that fails by 905 ps fails the check, and so does an
input path into a partition's flop.

Extraction
----------

The same layouts were also timed with the flow's own ``6_final.spef`` of
each level in place of the sign-off's extraction, to show what the change
of parasitics moves.

======= ====== ====================== ======================
mode    corner flow's 6_final.spef    sign-off's extraction
======= ====== ====================== ======================
func    SS     +21.6 / +20.2 ps       +26.9 / +16.3 ps
func    FF     +223.4 / +0.4 ps       +221.0 / +0.0 ps
shift   SS     +167.4 / +20.2 ps      +174.8 / +21.2 ps
shift   FF     +413.6 / +6.1 ps       +412.2 / +5.2 ps
======= ====== ====================== ======================

Each cell gives the worst judged setup and hold. Core skew moves from
59.1 to 57.8 ps at SS and stays at 41.9 ps at FF. Both extractions pass
every judged figure on this layout.

Not checked
-----------

The port-to-port path is not judged here, for the reason above. The SRAMs
have one typical model, which stands in at SS and FF, so paths through
them are estimates at both corners. No TT run was made.
