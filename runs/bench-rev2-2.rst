bench-rev2-2: pass-end check at every clock phase, and the changed-module mutant draws
======================================================================================

This run follows bench-rev2-1 on revision 2 of the register slave and
TAP. It changes one check of the bench patch (eco/refused_tb.patch) and
makes the mutant draws over the changed modules repeatable from the
checkout. rtl/ and tb/ stay as released.

Pass-end check
--------------

A START in the data phase at whose end BUSY clears must be refused. The
check ends a pass under a stream of STARTs, each followed by a STATUS
read, and the read after such a START is then the only one that shows
BUSY 0. In bench-rev2-1 the eight pass ends came one after the other, and
whether BUSY cleared at the end of a START or of a read was set by the
phase of the two clocks at each end. Only 3 of the 8 met a START, and a
change of timing could have moved all eight onto reads.

Each pass end is now run twice. Both resets are released at the same
point of the clocks' repeat, which is 278 ns in the bench (250 core
cycles of 1.112 ns and 139 fabric cycles of 2.0 ns), and the same pass
runs with costs every second core cycle, no affinity stalls and the same
data. BUSY then clears in the same fabric cycle both times. The first
stream opens with a START, the second with a read, so every START of the
second stream comes one cycle later. Whatever the phase, BUSY clears at
the end of a START in exactly one of the two streams, and the check asks
for exactly one read with BUSY 0 over each pair. The pass that the
stream starts still runs to its last checked output. Four pairs start at
0, 1.25, 2.5 and 3.75 ns into the repeat, which gives eight pass ends
as before.

The errors run prints which stream met the clearing cycle:

.. code-block:: text

   [7657.9 ns] phase 0 ps: the stream that opens with a read met the cycle in which BUSY clears
   [11537.9 ns] phase 1250 ps: the stream that opens with a START met the cycle in which BUSY clears
   [15439.9 ns] phase 2500 ps: the stream that opens with a START met the cycle in which BUSY clears
   [19327.9 ns] phase 3750 ps: the stream that opens with a read met the cycle in which BUSY clears

A scratch copy of the bench with 32 pairs, started 8.693 ns apart in the
repeat, found exactly one such read in every pair (11 with the stream
that opens with a START, 21 with the other one).

A pair with no read, or with one in each stream, fails. Because every
input that times the pass is fixed, a pair would also fail if the two
pass ends did not repeat, for example after a change that draws a random
gap in the pass. It would not pass silently.

Early-START variant
-------------------

The variant of bench-rev2-1 accepts a START in the data phase at whose end
BUSY clears. In a scratch copy of the patched RTL, cau_ahb_regs was
changed to

.. code-block:: systemverilog

   assign start_refused = (busy & ~(status_current & status_done)) | ~cross_rst_n | ~geometry_ok;

and the errors run fails at every pair. The sign-off's bench on that copy
(``signoff run signoff/cau_top_eco.toml -j 2 --only bench``, from a
scratch checkout) passes 21 of 22 items and fails only this run:

.. code-block:: text

   ERROR 7657.930 ns: no START met the cycle in which BUSY clears, phase 0 ps (0 and 0 reads with BUSY 0)
   ERROR 11537.930 ns: no START met the cycle in which BUSY clears, phase 1250 ps (0 and 0 reads with BUSY 0)
   ERROR 15439.930 ns: no START met the cycle in which BUSY clears, phase 2500 ps (0 and 0 reads with BUSY 0)
   ERROR 19327.930 ns: no START met the cycle in which BUSY clears, phase 3750 ps (0 and 0 reads with BUSY 0)
   test errors: 4 errors, first: no START met the cycle in which BUSY clears, phase 0 ps (0 and 0 reads with BUSY 0)
   BENCH FAIL

With the 32 pairs of the scratch bench, built by hand with the same
plusargs as the sign-off's errors run, the variant fails with 32 errors.

Changed-module mutant draws
---------------------------

eco/cau_top_eco_mutants.toml includes signoff/cau_top_eco.toml and keeps
the 14 unchanged modules of the top level with ``[[mutants.keep]]``
(cau_aff_buffer, cau_aff_fifo, cau_clock_gate, cau_clock_mux, cau_gather,
cau_mbist, cau_normalizer, cau_part, cau_pass_ctrl, cau_reset_sync,
cau_spine, cau_status_link, cau_sync, cau_weight_queue). The check does
not let the top be kept, so cau_top takes mutants as well. You run both
draws with

.. code-block:: text

   make mutants-eco-changed SIGNOFF_CORES=2

which runs

.. code-block:: text

   signoff run eco/cau_top_eco_mutants.toml -j 2 --only mutants --out build/signoff-runs/eco-mutants-changed
   signoff run eco/cau_top_eco_mutants.toml -j 2 --only mutants --seed 2 --out build/signoff-runs/eco-mutants-changed-seed2

The two draws took 9 min 49 s together with two jobs (251 s and 331 s in
the checks, the rest in building the benches), so the target is not part
of make ci or make signoff. The default draw put 38 mutants in
cau_ahb_regs, 5 in cau_tap and 7 in cau_top, and the second draw 29, 17
and 4.

======================= ================================ ===================================
draw                    bench-rev2-1 (uncommitted copy)  this run (make mutants-eco-changed)
======================= ================================ ===================================
default, all            28 of 30, survivors 9 and 13     28 of 30, survivors 9 and 13
default, control        19 of 20, survivor 104           19 of 20, survivor 104
``--seed 2``, all       27 of 30, survivors 10, 11, 13   27 of 30, survivors 10, 11, 13
``--seed 2``, control   20 of 20                         20 of 20
======================= ================================ ===================================

Every survivor is one that bench-rev2-1 already explains, and none is in
the logic that revision 2 added. No new test was needed.

===================== ============== ===================================================
survivor              module         fate (bench-rev2-1, Survivors)
===================== ============== ===================================================
default 9 and 13      cau_top        test_mode clock multiplexers of u_part1 and u_part0.
                                     The RTL bench cannot see the scan clocks, and
                                     make scan_shift_final checks them on the netlist
default 104           cau_ahb_regs   hready stuck at 1 in the enable of the phase
                                     registers, equivalent for every AHB-Lite master
``--seed 2`` 10       cau_ahb_regs   hrdata driven in a write's data phase, where
                                     AHB-Lite defines no value
``--seed 2`` 11       cau_top        part_valid[1] stuck at 1 at the output gather,
                                     equivalent because the partitions run in step
``--seed 2`` 13       cau_tap        status synchronizer on the falling edge of tck,
                                     for which the interface specification gives no
                                     cycle bound
===================== ============== ===================================================

The first run of the two draws, with the bench patch of bench-rev2-1 and
the same configuration, gave the same figures and survivors in 8 min
24 s.

Results
-------

The runs below used the copy made by ``make eco-src`` at 6bfce5a, with two
jobs (``SIGNOFF_CORES=2 SIM_THREADS=2``):

.. code-block:: text

   PASS  bench        22 of 22 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 85 s
   PASS  mutants      2 of 2 items passed, 760 s
   PASS  mutants      16 of 16 items passed, 251 s
   PASS  mutants      16 of 16 items passed, 331 s

========================== ================================ ================================
check                      bench-rev2-1                     bench-rev2-2
========================== ================================ ================================
bench                      12 runs pass, 450 Mpixel/s,      12 runs pass, 450 Mpixel/s,
                           14 cycles                        14 cycles
START at a clearing cycle  3 of 8 pass ends, set by the     4 of 8, one in each pair at
                           clock phase                      every phase
early-START variant        errors fails                     errors fails at 4 of 4 pairs,
                                                            sign-off bench 21 of 22
coverage, lines            701 of 701                       701 of 701
coverage, branches         307 of 307                       307 of 307
mutants, all modules       30 of 30 (23 proved              30 of 30 (23 proved
                           equivalent)                      equivalent)
mutants, control           20 of 20 (108 set aside)         20 of 20 (109 set aside)
changed modules, default   28 of 30, 19 of 20               28 of 30, 19 of 20
changed modules, seed 2    27 of 30, 20 of 20               27 of 30, 20 of 20
========================== ================================ ================================

The mutant set aside is the same in both runs, the chip enable of an
idle affinity buffer SRAM held high, under another number. The times
were make bench-eco 77 s, make coverage-eco 88 s, make mutants-eco
762 s and make mutants-eco-changed 589 s.

Not run
-------

Gate-level simulation of the patched top, whose sign-off runs the bench
from random starts on both netlists, was not run here. The pass-end pairs
rely on the pass repeating to the cycle after both resets. This holds on
the RTL, and on a netlist that did not repeat the pair would fail, not
pass. The race is now checked after a reset of both domains and not at
the end of a chain of passes. Phases other than those of the four pairs
and of the 32-pair scratch run were not tried, since the bench's clock
periods are fixed.
