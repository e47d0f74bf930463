power-recovery-1: Vt swaps on the routed 1.2 top
==================================================

flow/cau_top/power_recovery.tcl (make power-recovery-top) reads a routed top
after its hold stage, swaps cells to a higher Vt where every mode keeps its
margins, and writes its own copy of the final views. This run read the
signed-off 1.2 top (``POWER_RECOVERY_DB_IN=build/cau_top/eco_part/6_final.odb``)
with its own 6_final.spef, on 3 threads.

Stage
-----

One session times func, mbist, shift and capture, each with its own
constraints from constraints/cau_top, at SS and FF, and reads power at TT
with the default activity in a fifth mode, so that the typical scene takes
no part in func's choice of reference registers. A move is kept if setup
at SS stays at or above 45 ps (30 ps and the 15 ps guard), hold at SS and
FF at or above 20 ps (5 ps and the guard), and no slew or capacitance
violation appears. An end that is already below a floor may not get worse
by more than 0.01 ps. At FF, 6,631 hold ends (func) and 6,583 (shift) are
below 20 ps from the start, since the flow repairs hold to just under 0 and
leans on the 10 ps uncertainty. Every cell on a clock network in any mode
(7,249, clock gates and multiplexers included), the buffers of the scan_en
and test_mode trees (940), spare cells and dont_touch cells (8) are left
alone. Sequential cells are on the clock network and so keep their LVT.

Moves are tried most slack first, 64 at a time, and a batch that breaks a
margin is split until the cell that breaks it is found:

.. code-block:: text

   power_recovery: first pass: 3608 cells swapped in 3742 timing checks
   power_recovery: second pass: 8 SLVT cells to LVT, 4365 timing checks in all
   power_recovery: flavour swaps: checks failed on 2708 hold in func_FF, 9 hold in shift_FF, 464 setup in func_SS
   power_recovery: downsizing all 7353 cells that have a smaller size would save at most 0.3594 mW (2.16% of the cells' own power), 1.13 uW of leakage, at TT
   power_recovery: the extracted layout keeps every margin
   power_recovery: done in 599 s

Most refusals are hold ends below the floor that lost 0.1 to 0.5 ps: a
higher Vt cell has about 4% less input capacitance, so its driver gets a
little faster and so do the other paths through it.

Results
-------

================================ ================ ================
figure                           before           after
================================ ================ ================
setup, SS, func and mbist        50.23 ps         45.31 ps
setup, SS, shift and capture     167.37 ps        90.31 ps
hold, FF, every mode             8.70 ps          8.70 ps
hold, SS, every mode             20.18 ps         20.18 ps
power at TT, whole top           24.91 mW         24.76 mW
power at TT, without the SRAMs   16.75 mW         16.60 mW
leakage at TT, without the SRAMs 54.22 uW         30.28 uW
SLVT share of cell area          3.88%            1.03%
SLVT share of cells              5.01%            1.49%
sign-off setup (slack)           +92.6 ps         +56.5 ps
sign-off hold (slack)            +7.5 ps          +7.5 ps
================================ ================ ================

The stage swapped 2,354 cells from LVT to RVT, 1,254 from SLVT to RVT and
8 from SLVT to LVT. Flavours of one cell share footprint and pins, so the
routing is unchanged: the DEF's nets are equal to the input's, and the
components differ only in their Vt suffix. The cell area stays 5,108.39 um2.
The power figures use the default activity. The sign-off's own power
figure comes from its workload and was not run here.

``signoff run signoff/cau_top_eco.toml -j 3 --only slack,electrical
-D layout_dir=build/cau_top/power_recovery`` passed in 3 min 11 s:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 189 s
   PASS  slack        96 of 96 items passed, 190 s
   figures: period_ns=1.1111 setup_slack_ns=0.056532 hold_slack_ns=0.007518

The sign-off's worst setup end is u_aff_buffer.read_end[20] in func at SS,
the same end as in 1.2. The stage's own worst is the scan_out[1] port at
45.31 ps, which the sign-off puts at 101.6 ps, because the stage's timer
takes another reference register for the port budgets. The stage's own
timing is therefore the stricter of the two at the ports.

Downsizing
----------

Downsizing was measured and left out. Shrinking every one of the 7,353
cells that has a smaller size, before any timing check, would save at most
0.36 mW at TT, 0.18% of the sign-off's 199 mW. A second run with
``POWER_RECOVERY_DOWNSIZE=100`` downsized the 100 cells that shrink most,
legalized them and routed their 208 nets again with no router violation
left. It saved 16.5 uW more, but setup in func fell to 44.84 ps once the new
wiring was extracted, so the stage stopped without writing its views, as it
must. The default is no downsizing.

Not run
-------

The whole sign-off, and in particular its frozen and goals checks, was not
run. signoff/cau_top_eco.toml allows at most 8 cells added and none
resized, so a release that carries this stage needs a configuration of its
own.
