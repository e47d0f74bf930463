models-1: scan-mode timing models, the slow model's early read data, and the clock report's skew
================================================================================================

``make handoff`` and ``make check_timing_model`` ran with the scripts of
047c6f3 on the layouts of release 1.0: the top after its hold ECO
(``build/cau_top/eco``) and the routed partition
(``build/cau_part/results/asap7/cau_part/base``). The views went to a
build folder of their own and were committed by ``make views`` in cca7a8e.
The skew figures come from sessions of the router's timer on the same
layouts with the flow's own parasitics, at SS and FF.

Views
-----

Each level has a model for each mode and corner. The memory test shares
the functional constraints and the functional model.

======== ========================== ========================== ==========================================
level    func, mbist                shift                      capture
======== ========================== ========================== ==========================================
cau_top  cau_top_CORNER.lib         cau_top_shift_CORNER.lib   cau_top_capture_CORNER.lib
cau_part cau_part_CORNER.lib        cau_part_shift_CORNER.lib  cau_part_capture_CORNER.lib
======== ========================== ========================== ==========================================

In the top's scan models the five scan clocks and tck are clocks, scan_in
and the functional ports have setup and hold arcs against scan_clk_top,
and scan_out[7:0] have clock-to-output arcs from the falling edge of
scan_clk_p3, where the chains end in u_part3's lockup latches. 43 pins
have no arc: clk_core, clk_fabric, scan_en and test_mode, which the mode
holds, and the 39 ports that carry nothing or are constant. The
partition's scan models time every port against clk. The capture
constraints of 047c6f3 hold scan_en at 0, so neither level's capture
model has a scan_en arc yet.

Check figures
-------------

Every model passed at every corner. The tolerance is 5 ps for hold, the
early clock-to-output and the earliest clock arrival, and 5 ps or 1% of
the figure for setup, the late clock-to-output and the latest arrival.
Each cell gives the largest difference, model less block, in ps.

======== ======== ======= ======= ============= ============= =======
level    mode     corner  arcs    setup side    hold side     result
======== ======== ======= ======= ============= ============= =======
cau_top  func     slow    4,680   -1.48         -0.46         pass
cau_top  func     typical 4,680   -1.48         -0.35         pass
cau_top  func     fast    4,680   -1.49         -0.31         pass
cau_top  shift    slow    4,692   -1.47         -0.45         pass
cau_top  shift    typical 4,692   -1.49         -0.34         pass
cau_top  shift    fast    4,692   -1.48         -0.33         pass
cau_top  capture  slow    4,692   -1.47         -0.45         pass
cau_top  capture  typical 4,692   -1.49         -0.34         pass
cau_top  capture  fast    4,692   -1.48         -0.33         pass
cau_part func     slow    1,376   -1.99         -0.15         pass
cau_part func     typical 1,376   -1.98         +0.01         pass
cau_part func     fast    1,376   -1.99         -0.02         pass
cau_part shift    slow    1,376   -1.99         -0.15         pass
cau_part shift    typical 1,376   -1.98         +0.01         pass
cau_part shift    fast    1,376   -1.99         -0.02         pass
cau_part capture  slow    1,376   -1.99         -0.15         pass
cau_part capture  typical 1,376   -1.98         +0.01         pass
cau_part capture  fast    1,376   -1.99         -0.02         pass
======== ======== ======= ======= ============= ============= =======

The check now times every port and clock pin, where it took three to five
bits of each bus before. The partition's functional models are the flow's
abstract, as the top was built and signed off with it, and are compared
with the hand-off's own extraction. The bad cases passed as well: ``make
check_timing_model_cases`` on the top, and ``make
check_timing_model_small_cases`` and ``check_handoff_sdc_small_cases`` on
the small block.

The read data outputs
---------------------

The release 1.0 model at slow put the earliest clock-to-output of
hrdata[0] and hrdata[16] 6.4 ps before the block's (checks-final-3). With
every port compared, twelve arcs of hrdata missed, the worst by 16 ps:

.. code-block:: text

   check_timing_model: MISS: hrdata[9] delay_min from clk_fabric rise, data rise: model 641.07 ps, block 657.31 ps, off by -16.24 ps, more than 5.00 ps
   check_timing_model: MISS: hrdata[7] delay_min from clk_fabric rise, data rise: model 604.64 ps, block 619.89 ps, off by -15.25 ps, more than 5.00 ps
   check_timing_model: MISS: hrdata[0] delay_min from clk_fabric rise, data rise: model 596.88 ps, block 603.25 ps, off by -6.38 ps, more than 5.00 ps

The difference stayed the same, to 0.1 ps, at every load from 0.34 to
92 fF and at clock slews of 0 to 160 ps, so neither the table points, the
interpolation nor the probe's load and slew caused it. It stayed when the
model was written without derates and with ideal clocks, and when every
register but one that feeds hrdata[7] was cut off, so it lay in the data
path of a single register. The read multiplexer drives each hrdata bit
from an AO332 cell whose A2 and A3, and B2 and B3, synthesis tied to one
net each. The router times such inputs as switching together, and when it
writes a model in that setting it widens every arc of an output behind
the gate, here by 16 ps early and up to 11 ps late, although the worst
path of hrdata[7] enters on C2 and the router itself times it within
0.9 ps of one input at a time.

Writing the models with each input timed alone made them match the block
timed the same way within 1.5 ps on every port of the top, but the block as the
router times it differs from that by up to 20 ps where the tied inputs
lie on the path, so that model missed 23 arcs, some on the unsafe side
(hrdata[5] 19.4 ps late on its early clock-to-output, scan_out 8.6 ps
late, hready's hold 9.2 ps short). The fix keeps both: make handoff writes
each model with the inputs alone and then times the block at one table
point (80 ps clock slew, 40 ps data slew, 20 fF outside) with the tied
inputs together and alone, and adds the difference to each arc's table.
The difference was the same across the table to 0.01 ps for the AHB-Lite
outputs at 1 and 46 fF and at clock slews of 40 and 160 ps. The check
reads the tables at another point (40 ps, 20 ps, 10 fF). Because the top's
clock multiplexers also have tied inputs, almost every table of the top
moved, most by under 1 ps; the largest moves were -20.4 ps (hrdata[5]
early fall) and -9.4 ps (scan_out early). No table of the partition moved
by 0.05 ps or more.

======================================== ========== ========== ==========
top, func, slow                          release    inputs     fix
                                         1.0        alone
======================================== ========== ========== ==========
misses, every port                       12         23         0
AHB-Lite, worst early (hold side), ps    -16.24     +19.36     -0.04
AHB-Lite, worst late (setup side), ps    +8.12      -8.21      +0.97
worst of any class, ps                   -16.24     +19.36     -1.48
======================================== ========== ========== ==========

The small test block now has a read data output behind an AO332 with its
inputs tied in threes. Its model written with the inputs together misses
hrdata[1] by 12.5 ps early, and the fixed model passes.

The probe also took the hold of an input into a falling-edge register one
period short, because it subtracted the start of the path's points from
the end's arrival, and into a falling edge the timer launches the hold
path one period later, which only the end's arrival counts. It now takes
both from the points. The small block samples tdi on the falling edge, and
a copy of its model with that hold moved by 50 ps fails on it alone.

The clock report's skew
-----------------------

The top's clock report gives 92.5 ps of core skew at SS (88.8 ps before it
moved to the router's timer) where flat-timing-2 gives 57.8 ps. The
partitions' models are not the cause. The two figures measure different
things, and each step below was timed flat on both netlists, except the
last, which is the clock report itself.

========================================================== ========= =========
measure                                                    SS, ps    FF, ps
========================================================== ========= =========
flat, late arrivals' spread, derated, sign-off parasitics  57.8      41.9
the same with the flow's parasitics                        59.1      41.9
the same without derates                                   56.3      39.9
latest late less earliest early arrival, without derates   82.2      52.2
the same over the lockup latches as well                   85.5      52.5
the same over the SRAM clock pins as well                  92.1      55.5
clock report, partitions by their models                   92.5      55.1
========================================================== ========= =========

The flat check takes each flop's late arrival and judges their spread, as
the skew target is meant. The clock report takes the latest late arrival
less the earliest early one. Even without derates the router's early and
late arrivals of the same tree differ, by 18 to 20 ps at the partitions'
clock pins at SS, which that measure counts once at each end. It also
counts every register clock pin, the lockup latches and the 25 SRAMs
included, whose clock arrives about 10 ps before the earliest flop in each
partition. The partition's min clock tree path is that SRAM arrival, so
the report's figure needs no error in the model: the partitions' models
reproduce the flat figure of the same measure to 0.4 ps at SS and FF.
The earlier 88.8 ps came from OpenROAD's timer, which times tied inputs
one at a time; flat, that lowers the measure by about 5 ps.

The hand-off views were therefore left with their clock latency as
written, and the README keeps the flat figure for the target.

Not run
-------

* The capture constraints still hold scan_en, so the capture models have
  no scan_en arc. The rules follow ``capture.sdc``, and the capture models
  must be made again once it leaves scan_en free.
* ``make signoff`` and the sign-off's whole runs were not run. The
  sign-off's rebuilt check ran alone at both levels on this build
  (``signoff run --only rebuilt`` with ``handoff_dir`` set to it) and
  passed, 10 of 10 views at each.
* The check does not compare the negative-unate clock tree arcs of tck,
  nor the pulse width and period arcs. The tied-input effect is measured
  at one table point, and its constancy across the table was checked on
  the AHB-Lite outputs alone.
* The views of release 1.1's top are not written; its layout
  (``build/cau_top/eco_ready``) did not exist yet.
