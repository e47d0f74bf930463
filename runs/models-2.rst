models-2: capture models with scan_en free at both levels
=========================================================

The hand-off models were written again by ``make handoff`` on the layouts
of release 1.1: the top of ``build/cau_top/eco_ready`` and the routed
partition of release 1.0 (``build/cau_part/results/asap7/cau_part/base``),
whose scan_en pin still has no buffer. The views went to a build folder of
their own and were not copied into ``views/``.

The top's hold arc from tck
---------------------------

The clean-clone release run of db56286 failed the model check on the
top's capture models at all three corners, and nowhere else. At slow:

.. code-block:: text

   check_timing_model: MISS: scan_en hold from tck rise, data fall: the model has -236.45 ps, the block times no such path
   check_timing_model: MISS: scan_en hold from tck rise, data rise: the model has -242.92 ps, the block times no such path
   timing_model_cau_top_capture_slow: FAIL, exit 1

The capture constraints bound scan_en into the TAP's SE pins on tck by one
scan period (``set_max_delay -ignore_clock_latency``) and drop its hold
(``set_false_path -hold ... -to [get_clocks tck]``). The router's timer
honours both, so the block has no hold path there. The model writer does
not, and it warns so as it writes every model of the top (the warning is
quoted in tools/README.rst, Repair settings of the top).

It therefore wrote the plain hold of scan_en at those flops against tck.
The models were last checked while scan_en was held at 0 in capture, so
the arc had never been written before.

The constraints state the design correctly. tck has no fixed phase to the
tester's edge that launches scan_en, so no hold figure between them means
anything, and a ``set_min_delay`` would only put a number where there is
no relation. The sign-off asks for exactly this pair on a crossing, a
bound with no hold check. An integrator needs the setup arc, which is
checked against the bound, but not a hold check of scan_en at tck. The
model was wrong, so the fix is in the hand-off. ``timing_model_joint``
already times every arc of the model on the routed block, with the tied
inputs together and alone. A setup or hold table for which both timings
find no path is now left out of the model, listed in the model's header
and in the log, and the check keeps its tolerances and every port:

.. code-block:: text

   timing_model_joint: slow: 2 tables dropped that the block does not time
   timing_model_joint:   dropped scan_en hold from tck rise, data fall
   timing_model_joint:   dropped scan_en hold from tck rise, data rise

No other model lost a table. The top's functional and shift models get
the same warning from the writer, but their exceptions with ``-to`` lie
between clocks inside the block and touch no port arc.

The small test block's scan constraints now bound tms and drop its hold
the same way. ``make check_timing_model_small_cases`` writes a copy of its
scan model with ``--keep-untimed``, which keeps the old behaviour, and the
check must fail that copy on the hold of tms alone:

.. code-block:: text

   check_timing_model: MISS: tms hold from clk_core rise, data fall: the model has 0.49 ps, the block times no such path
   check_timing_model: MISS: tms hold from clk_core rise, data rise: the model has -18.17 ps, the block times no such path
   check_timing_model: FAIL: 2 miss(es) at slow

Each check run also writes ``arcs_CORNER.tsv`` beside its probe log, with
every compared arc, so the arcs of one port can be read.

The partition's capture constraints
-----------------------------------

scan_en is free in the partition's capture mode, as at the top. It has an
input budget of 1.0 ns (min) to 11.5 ns (max) at its pin, counted with
``at_mean_arrival`` from the partition's own edge like every other port
budget, and the dead-cycle multicycle (setup 2, hold 1 from scan_en). The
budget covers the window that the top's tree gives, from 1.06 ns (u_part3,
FF) to 11.48 ns (u_part0, SS) in run scan-en-1. On this run's extraction
the same arrivals at the partition pins, less the top's clock arrival at
the partition's clock pin and the partition's mean tree (188 ps at SS,
105 ps at FF), came to 1.06 ns to 11.42 ns against the late clock
arrival and 1.09 ns to 11.50 ns against the early one. The late arrival is
an estimate, because the timer traced the latest rising edge at the
partition's clock pin from the falling source edge. The comments of both
levels cite "Integration notes", Scan protocol and the capture-cycle
simulation of the final netlists (``make capture_sim_final``).
``signoff/cau_part.toml`` has the matching capture entry, input_ns = [1.0,
11.5]. Since the late arrival reached 11.50 ns in the strictest reading,
the late end of the budget was then moved to 12.0 ns, in the constraints
and in both partition configurations; the partition's scan_en setup slack
of this run (+7.5 ns) covers that move.

The partition's sign-off slack on capture (``signoff run
signoff/cau_part.toml -j 2 --only slack``, folder
``build/signoff-runs/part-slack``) passed, 72 of 72 items. The scan_en
figures come from its ``sta.tsv``:

====== ========== ====================== ========== ========================
corner setup, ns  worst endpoint         hold, ns   worst endpoint
====== ========== ====================== ========== ========================
SS     +7.539     u_gate_partial.u_icg/SE +0.967    up_weight_q[11]/SE
TT     +7.750     u_gate_partial.u_icg/SE +0.973    up_weight_q[11]/SE
FF     +7.867     u_gate_partial.u_icg/SE +0.980    up_weight_q[11]/SE
====== ========== ====================== ========== ========================

They equal those of scan-en-1. scan_en reaches 2,388 setup and 2,383 hold
endpoints. The capture mode's other worst figures did not move (setup
+259.6 ps at SS, hold +23.4 ps at SS and +5.3 ps at FF).

The scan_en arcs
----------------

The partition's capture models now have setup and hold arcs from scan_en
to clk at every corner, and the check compares them (figures in ps, model
and block):

======= ============= ============= ============= =============
corner  setup rise    setup fall    hold rise     hold fall
======= ============= ============= ============= =============
slow    460.66 461.05 412.18 412.57 181.69 181.69 196.51 196.51
typical 307.05 307.47 289.50 289.92 133.67 133.67 145.04 145.04
fast    221.14 221.59 213.89 214.34 104.74 104.74 110.68 110.68
======= ============= ============= ============= =============

The top's capture models read them, so they gained setup and hold arcs
from scan_en to scan_clk_p0 to scan_clk_p3, and lost the hold from tck.
From ``build/checks/handoff/model/cau_top_capture_slow/arcs_slow.tsv``:

.. code-block:: text

   scan  scan_en  hold   scan_clk_p0   rise  rise  -292.31  -292.31  +0.00  5.00
   scan  scan_en  setup  scan_clk_p0   rise  rise  1141.67  1141.70  -0.03  11.42
   scan  scan_en  hold   scan_clk_p3   rise  rise  -182.43  -182.43  +0.00  5.00
   scan  scan_en  setup  scan_clk_p3   rise  rise  997.47   997.49   -0.02  9.97
   scan  scan_en  setup  tck           rise  rise  962.89   962.91   -0.02  9.63

Check verdicts
--------------

Every model of both levels passed at every corner. Each run is the check
of ``make check_timing_model_LEVEL_MODE_CORNER``, the same command that
``make check_timing_model`` runs for each, with two threads, and its
verdict stands in ``build/checks/timing_model_LEVEL_MODE_CORNER``. Each
cell gives the largest difference, model less block, in ps.

======== ======== ======= ======= ============= ============= =======
level    mode     corner  arcs    setup side    hold side     result
======== ======== ======= ======= ============= ============= =======
cau_top  func     slow    4,680   -1.48         -0.46         pass
cau_top  func     typical 4,680   -1.48         -0.35         pass
cau_top  func     fast    4,680   -1.49         -0.31         pass
cau_top  shift    slow    4,692   -1.47         -0.45         pass
cau_top  shift    typical 4,692   -1.49         -0.34         pass
cau_top  shift    fast    4,692   -1.48         -0.33         pass
cau_top  capture  slow    4,714   -1.47         -0.45         pass
cau_top  capture  typical 4,714   -1.49         -0.34         pass
cau_top  capture  fast    4,714   -1.48         -0.33         pass
cau_part func     slow    1,376   -1.99         -0.15         pass
cau_part func     typical 1,376   -1.98         +0.01         pass
cau_part func     fast    1,376   -1.99         -0.02         pass
cau_part shift    slow    1,376   -1.99         -0.15         pass
cau_part shift    typical 1,376   -1.98         +0.01         pass
cau_part shift    fast    1,376   -1.99         -0.02         pass
cau_part capture  slow    1,380   -1.99         -0.15         pass
cau_part capture  typical 1,380   -1.98         +0.01         pass
cau_part capture  fast    1,380   -1.99         -0.02         pass
======== ======== ======= ======= ============= ============= =======

The bad cases failed as they must. ``make check_timing_model_cases``
failed both moved arcs of the top's functional model, and ``make
check_timing_model_small_cases`` passed both models of the small block and
failed its seven spoiled ones, the kept hold of tms among them. ``make
check_handoff_sdc`` passed (12 mode and corner pairs read cleanly, worst
slacks within 1.0 ps, capture at slow +167.37 ps setup and +20.18 ps
hold), and ``make check_handoff_sdc_cases`` and
``check_handoff_sdc_small_cases`` failed their spoiled copies as they
must.

Before and after
----------------

================================== ============================ ============================
                                   before (db56286)             after
================================== ============================ ============================
top capture models                 2 misses at each corner      pass, 4,714 arcs
top capture, scan_en arcs          scan_clk_top, tck            scan_clk_top, scan_clk_p0 to
                                   (setup and hold)             p3, tck (setup only)
partition capture, scan_en         held at 0, no arc            free, setup and hold arcs
partition capture models           pass, 1,376 arcs             pass, 1,380 arcs
partition scan_en slack, SS / FF   not timed                    +7.539 / +7.867 setup,
                                                                +0.967 / +0.980 hold
================================== ============================ ============================

Not checked
-----------

* The partition's electrical check was not run. Its port_buffers item
  fails on scan_en now that the pin switches in capture, as in scan-en-1,
  until a buffer is placed at the pin. The partition's whole sign-off was
  not run with these constraints.
* The sign-off's slack run used two threads, beside the model checks.
* ``views/`` was not refreshed, so the sign-off's rebuilt check on the
  committed capture models will fail until ``make views`` runs on the
  layouts that are handed off.
* ``make capture_sim_final`` is cited by the constraints but was not run
  here.
* The setup arc from tck counts the block's tck latency, as every setup
  arc does, while the bound that the constraints put on that path ignores
  it. The arc therefore reads the bound about 170 ps looser than the
  block does, against 8.86 ns of slack. It was left as written.
* Only setup and hold tables are dropped. A delay arc that the block does
  not time would still be written, and the check would fail on it.
