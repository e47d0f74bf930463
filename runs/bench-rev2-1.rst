bench-rev2-1: bench, coverage and mutants of revision 2 of the register slave and TAP
=====================================================================================

Revision 2 answers a START that would be refused (BUSY, CORE_READY low, or
a line length or count outside 16 to 1280) with OKAY and no wait state,
starts nothing and sets STATUS bit 5, REFUSED. REFUSED is cleared by a
W1C write and by rst_fabric_n, and it keeps its value through rst_core_n
alone. A write of CTRL with bit 0 clear gets OKAY and does nothing in
every state, and only a transfer size other than a word still gets the
two-cycle ERROR. ID reads 0x43415502 and IDCODE is 0x1CA00001. The RTL
change is eco/refused.patch and the bench change eco/refused_tb.patch.
make eco-src applies both in that order to a copy of rtl/ and tb/ in
build/eco/src, and tb/ stays as released.

Bench patch
-----------

Every STATUS read of every run now checks REFUSED against the bench's
own record, which a refused START sets and a W1C of bit 5 or a fabric
reset clears. A transfer whose address phase meets rst_fabric_n low is
neither checked nor recorded. The earlier checks that expected ERROR for
a refused START, or for a CTRL write of 0 where a START would be
refused, now expect OKAY and REFUSED.

=================================================== ==============================================
case                                                where it is checked (run)
=================================================== ==============================================
START while BUSY, right after the accepted START    errors: OKAY, REFUSED, the pass runs on to its
and later in the pass                               last checked output
START in the data phase at whose end BUSY clears    errors: eight pass ends under a stream of
                                                    STARTs, each followed by a STATUS read. At
                                                    most one read shows BUSY 0, the next START
                                                    begins a pass that runs to the end, and at
                                                    least one pass end shows the read (3 of 8)
START accepted while REFUSED = 1                    errors (the same STARTs), reset (the passes
                                                    after a refusal): REFUSED stays 1
START while CORE_READY is low                       reset: during a long rst_core_n, in the first
                                                    fabric cycle after rst_core_n and after
                                                    rst_fabric_n; scan: in test_mode
START with L or N out of range                      errors: the eight sizes of the earlier
                                                    check, BUSY stays 0 and aff_ready low
CTRL write of 0 or 0xFFFFFFFE                       ahb (idle, bad geometry), errors (BUSY),
                                                    reset (rst_core_n low)
W1C of bit 5, and W1C with bit 5 clear              errors, ahb (beside DROPPED, each cleared
                                                    alone)
refusal right after a W1C, W1C right after a        errors, back to back with no idle cycle
refusal
REFUSED through each reset at its minimum length    reset: kept through 16 cycles of rst_core_n,
                                                    cleared by 8 cycles of rst_fabric_n and by
                                                    both together, read in the first cycle after
narrow transfer (ERROR, no other effect)            ahb (CTRL 1 and CTRL 0 with bad geometry),
                                                    errors (START with a valid geometry, START
                                                    and W1C of REFUSED while BUSY and REFUSED
                                                    set)
transfers in every cycle of a fabric reset          ahb: nine transfers, narrow ones included,
                                                    the last in the final reset cycle, none taken
ID and IDCODE                                       ahb, scan (ID), mbist (IDCODE through the TAP)
=================================================== ==============================================

Runs
----

Every run used four jobs and the copy made by ``make eco-src``. Bench,
coverage and the mutants of all modules ran on signoff/cau_top_eco.toml,
as ``make bench-eco coverage-eco mutants-eco`` runs them:

.. code-block:: text

   signoff run signoff/cau_top_eco.toml -j 4 --only lock,design,bench --out build/signoff-runs/eco-bench
   signoff run signoff/cau_top_eco.toml -j 4 --only coverage --out build/signoff-runs/eco-coverage
   signoff run signoff/cau_top_eco.toml -j 4 --only mutants --out build/signoff-runs/eco-mutants

The mutants of the two changed modules ran on an uncommitted copy of
that configuration with a ``[[mutants.keep]]`` entry for each of the 14
unchanged modules of the top level (cau_aff_buffer, cau_aff_fifo,
cau_clock_gate, cau_clock_mux, cau_gather, cau_mbist, cau_normalizer,
cau_part, cau_pass_ctrl, cau_reset_sync, cau_spine, cau_status_link,
cau_sync, cau_weight_queue), once with the default draw and once with
``--seed 2``. The check refuses to keep the top itself, so cau_top also
takes part in these draws. The modules inside the partition have no
instance at this level and cannot be named. The default draw put 38
mutants in cau_ahb_regs, 5 in cau_tap and 7 in cau_top.

======================== ================================= ===================================
check                    released RTL and bench            revision 2 with the bench patch
======================== ================================= ===================================
bench                    12 runs pass                      12 runs pass, 450 Mpixel/s,
                                                           14 cycles
coverage, lines          696 of 696                        701 of 701
coverage, branches       305 of 305                        307 of 307
mutants, all modules     30 of 30, control 20 of 20        30 of 30 (23 proved equivalent),
                         (rtl-freeze)                      control 20 of 20 (108 set aside)
changed modules,         not run                           28 of 30, control 19 of 20
default draw
changed modules,         not run                           27 of 30, control 20 of 20
``--seed 2``
======================== ================================= ===================================

Mutant 23 is in the normalizer's remainder memory and 108 holds the chip
enable of an idle affinity buffer SRAM high, as on the released top. The
12 runs take under 6 s together, as repeated from their command files.

The second draw at first caught 24 of 30, under the bar of 26, with
control at 19 of 20. Four survivors were weaknesses of the bench in the
two changed modules. Each got a new check, and each is now caught:

============================================== =================================================
survivor (``--seed 2``)                        new check
============================================== =================================================
15: bit 7 of HEIGHT stuck at 0 on a write      ahb writes HEIGHT 0x2AA and reads it back. No
                                               earlier write set an odd bit of HEIGHT above 5.
107: phase_valid not cleared by rst_fabric_n   ahb keeps transfers on the bus in all nine
                                               cycles of a fabric reset, with narrow writes,
                                               and a write of WIDTH in the last one. The
                                               write must not land and the narrow transfers
                                               get OKAY.
17: Update-IR with TMS high goes to            mbist reads IDCODE straight from Update-IR and
Capture-DR                                     again straight from Update-DR, with no pass
                                               through Run-Test/Idle.
6: MBIST_CTRL is written in Select-IR-Scan     mbist reads MBIST_STATUS once, 16,000 core
instead of Update-DR                           cycles after the start, with no scan in between,
                                               and expects done with no fails.
============================================== =================================================

Survivors
---------

These survive both draws with the patch applied. None is in the logic
that revision 2 added.

**Default draw 104** (cau_ahb_regs): hready stuck at 1 in the enable of
phase_write, phase_size_error and phase_select. These registers are read
only while phase_valid is 1. In AHB-Lite, hready is low only in the first
cycle of this slave's ERROR response, at whose end phase_valid clears, or
while another slave holds its own data phase, when phase_valid is already
0. In both cases the values taken while hready is low are replaced at the
next edge with hready high, before any read. The mutant is equivalent for
every master and interconnect that follow the protocol. The check's proof
drives hready freely and so does not end.

**Draw 2, 10** (cau_ahb_regs): hrdata is driven in a write's data phase as
well. AHB-Lite does not define HRDATA in a write's data phase, and the
interface specification gives read data only for reads, so no check can
ask for a value there. Not killed.

**Draw 2, 13** (cau_tap): the BIST status synchronizer runs on the falling
edge of tck. Status reaches Capture-DR half a tck earlier. The interface
specification gives no cycle bound on when done or a fail bit appears in
MBIST_STATUS, and software polls it, so no check can tell the two apart.
Not killed.

**Draw 2, 11** (cau_top): part_valid[1] stuck at 1 at the first stage of
the output gather. That stage then loads partition 1's slice every cycle.
The second stage loads only at the edge after part_valid[0], before the
first stage has loaded again, so it takes the same value. The mutant is
equivalent because the four partitions run in step. The proof cuts the
partitions out and cannot use that fact.

**Default draw 9 and 13** (cau_top): in test_mode, u_part1 takes
clk_core instead of scan_clk_p1 (9), or u_part0 gets no clock (13). Both
change only the partitions' clocks in the scan modes. The RTL has no
scan chains, and the specification does not define what the datapath
computes on the staggered scan clocks, so the RTL bench has nothing to
compare. A partition that gets the wrong shift clock fails the scan shift
simulation of the netlist (make scan_shift_final). Not killed. They lie
outside the two changed modules.

Patched bench on the released RTL
---------------------------------

A scratch copy with rtl/ as released and only eco/refused_tb.patch
applied fails 6 of the 12 runs (ERROR, expected OKAY, on every refused
START, REFUSED always 0, the old ID and IDCODE):

.. code-block:: text

   FAIL  bench        16 of 22 items passed, 28 s
   test errors: 40 errors, first: write 0x004 data 0x1 size 2 trans 2 sel 1: expected OKAY with no wait state, got hresp 1 after 1 wait states
   test ahb: 15 errors, first:  read 0x000 size 2 trans 2 sel 1: read 0x43415501, expected 0x43415502 (mask 0xffffffff)
   test reset: 40 errors, first: write 0x004 data 0x1 size 2 trans 2 sel 1: expected OKAY with no wait state, got hresp 1 after 1 wait states
   test mbist: 8 errors, first: IDCODE 0ca00001 after trst_n, expected 1ca00001
   test scan: 7 errors, first:  read 0x000 size 2 trans 2 sel 1: read 0x43415501, expected 0x43415502 (mask 0xffffffff)
   ERROR 1587.830 ns:  read 0x008 size 2 trans 2 sel 1: STATUS.REFUSED is 0, expected 1

Both reset runs fail alike. The other six runs refuse no START and read
neither ID nor IDCODE, so they pass.

Three hand-made variants of the new logic in cau_ahb_regs, each in its own
scratch copy, also fail:

========================================================== ===========================================
variant                                                    first failure
========================================================== ===========================================
REFUSED cleared by the crossing reset, so by rst_core_n    reset (both), scan: STATUS reads 0x00 in
too                                                        the first cycle after rst_core_n, where
                                                           0x20 is expected
a START of the wrong size still starts or is refused       ahb: REFUSED set by a narrow START;
                                                           errors: aff_ready high after a narrow
                                                           START
W1C of REFUSED taken in a read's data phase                errors, ahb, reset, scan: REFUSED reads 0
                                                           where a refused START set it
========================================================== ===========================================

A fourth variant accepts a START in the data phase at whose end BUSY
clears, one cycle early. It passed a first version of the check, with a
START in every cycle across one pass end, because one pass followed
either way. With a STATUS read after each START, no read shows BUSY 0 on
that variant, and the errors run fails with ``no START met the cycle in
which BUSY clears``.

Not run
-------

Gate-level simulation, equivalence and the layout checks of the patched
top were not run here. Whether a pass end meets a START or a read depends
on the phase of the two clocks, so the check of that row relies on 3 of
its 8 pass ends. A change of timing that moved all eight onto reads would
fail the run, and the pass count would then have to grow. The two
survivors in cau_top's clock multiplexers and the three that are
equivalent only under the protocol or the design's lock-step partitions
stay listed above.

bench-rev2-2 makes the pass-end check hold at every clock phase and runs
the changed-module draws from a committed configuration.
