mutants-1: mutant runs of both levels and of the aff_ready ECO
===============================================================

The sign-off's mutants check plants one mutant at a time in the RTL and
runs every bench run on it. It draws 30 mutants over all modules and 20
more in control logic, and asks that 26 and 14 of them make some run
fail. It ran on the partition, on the top of release 1.0 and on the top
with the aff_ready ECO of release 1.1, each with four jobs
(``signoff run ... --only mutants -j 4``).

Results
-------

The figures are those of each run's ``report.json``. "Set aside" and
"proved equivalent" are the check's own verdicts, after which it draws
another mutant in place of the one set aside.

============== ============================ ======= ============================ ============================ ================
configuration  run (--out folder)           commit  all modules                  control logic                survivors
============== ============================ ======= ============================ ============================ ================
cau_part       h1-part-mutants              e0c0b4f 28 of 30 (93.3%)             18 of 20 (90%)               1, 12, 90, 103
cau_top        h1-top-mutants               e0c0b4f 30 of 30, 1 proved           20 of 20, 1 set aside (106)  none
                                                    equivalent (23)
cau_top_eco    h1-eco-mutants-before        6b25c58 error: a run fails with no   not run
               (1.0 bench)                          mutant on
cau_top_eco    h1-eco-mutants               6b25c58 30 of 30, 1 proved           20 of 20, 1 set aside (107)  none
                                                    equivalent (23)
============== ============================ ======= ============================ ============================ ================

Both set-aside mutants hold the chip enable of an affinity buffer SRAM
high while it is idle, which the check's rule covers.

The ECO's configuration could not be judged with the bench of release
1.0. Its reset run fails on the patched RTL with no mutant on:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 47 s
         error run: with no mutant on, run test=reset,seed=6 of cau_tb does not pass on the RTL
         as Yosys reads it: BENCH FAIL, after: ERROR 2427.830 ns: aff_ready is 1 with rst_fabric_n low

This is the behaviour that the ECO introduces. aff_ready now comes from a
clk_fabric register, so it is still high at the first edge that samples
rst_fabric_n low (interface specification, section Affinity stream). The
bench patch ``eco/aff_ready_tb.patch`` replaces that check, and the ECO's
mutants check then passed with no survivor.

The partition's survivors
-------------------------

The partition is tested inside the top's bench, through u_part0 to
u_part3. All four survivors change the design only while scan_en is high.
The specification holds scan_en at 0 in func, mbist and capture. In shift
the registers form chains that exist only in the layout, and the values
that the RTL's datapath takes in shift are not specified. No check can
therefore be written for them from the specification, and none was
added. The arguments follow, with the cycle in which a pixel's valid bit
is in stage_valid[k] called its stage k.

**1: clock inverted at CLK of g_gate_result[1].u_gate_result.** Disparity
1 of every lane loads its result register at the falling edge inside
stage 6 instead of at the rising edge that ends it. The value is the
same, because the clamped sum comes from loop_partial and left_product,
which load on the ungated clock at the start of stage 6 and hold through
it. Two registers read the result: the next pixel's left operand, in
that pixel's stage 5, and the output register at the end of this pixel's
stage 7. Accepted beats are at least two cycles apart (interface
specification, section Cost and aggregated streams), so the next pixel's
stage 5 begins at the end of this pixel's stage 6 at the earliest, and
the previous pixel's output register loads at the start of it. No
register samples the result between the two edges.

Mutant 13, the same change at g_gate_result[0], was caught by every run.
Disparity 0 loads inside stage 5, and the previous pixel's output
register loads at the end of that same cycle, so it takes the new pixel's
disparity 0. A hand-made copy fails at pixel 1 of the first pass.

**12: clock inverted at CLK of u_gate_product.** The products of every
lane and the carried weights wu and wl load at the falling edge inside
stage 1 instead of at its end. Their inputs are the stage 1 registers,
which load on the ungated clock at the start of stage 1, and the row
buffer's ``above`` register, which loads at rising edges only, so the
values are the same. Their only readers are the stage 2 registers, which
load at the end of a pixel's stage 2, and the previous pixel's stage 2
ends at the start of this pixel's stage 1 at the latest.

With scan_en high every clock gate passes every edge. The mutated
registers of 1 and 12 then load every falling edge, and data move through
them half a cycle early, which the outputs would show. The check's own
rule sets such a mutant aside where the configuration holds the gate's
test input at 0, as the partition's configuration does for scan_en, but
its proof did not decide these two (``mutants/proofs/proof1.log`` and
``proof12.log``).

**90: write_pending stuck at 1, and 103: write_go stuck at 0 in the next
state of write_pending.** 103 keeps write_pending high from the first
write on, so both write the row buffer in every cycle without a read, at
write_x with the data out_cost. With scan_en low, write_x and out_cost
load at the same edge, both enabled by stage_valid[7], so an extra write
stores the last address and word again. Release 1.0 writes that word to
that address in the next free cycle, so the memory holds the same words
at every read. Reads are not changed, because they take the port first
in both. The exceptions are a reset edge, which clears write_x while
out_cost may load a pixel's word, and the unknown out_cost after power-up.
The extra writes then put a stale word at address 0 of bank 0. A reset
ends the pass, the next pass reads nothing in its first line, and pixel 0
of that line is written at most 9 cycles after its beat enters, long
before line 1 reads it (specification, section Memories). The BIST owns
the macro port while its group runs, and every BIST run begins with a
write of all words. With scan_en high, clk_out passes every edge, so
out_cost can change without a write, and the extra write would then
store a word that release 1.0 does not.

Hand-made copies of the four mutated RTLs (``build/h1/scratch/m1``,
``m12``, ``m90`` and ``m103``) each passed the twelve bench runs and six
more with other seeds (two gaps runs, one reset run from a random start,
one errors run, one underrun run). They were built in Verilator with the
options of the sign-off and are not committed.

The aff_ready ECO bench
-----------------------

``eco/aff_ready_tb.patch`` changes the bench of release 1.0 as applied by
``make eco-src`` after the RTL patch:

* The check that aff_ready is low at every edge with rst_fabric_n low is
  replaced. aff_ready may be high at the first edge that samples the
  reset, and must be low from the next edge on until a START is accepted,
  also at the edge that ends the START's data phase.
* The affinity monitor takes a beat at that first edge as allowed.
* The reset run (``+test=reset``, both seeds) asserts rst_fabric_n in
  mid-pass, in a cycle with aff_valid and aff_ready both high, checks that
  the beat is taken at the first edge of the reset, keeps a beat on offer
  through the 8 reset cycles and for 20 cycles after recovery, and then
  runs a full pass, which shows that the beat was lost with the pass.

No new bench run was needed, so the run lists of both design files stay
as they are.

======================== ======================= ======= =========================================
run (--out folder)       what                    commit  result
======================== ======================= ======= =========================================
h1-eco-bench             ECO RTL, patched bench  6b25c58 lock, design, bench pass (12 runs)
h1-eco-coverage          ECO RTL, patched bench  6b25c58 lines 696 of 696, branches 305 of 305
h1-eco-bench-on-1.0      1.0 RTL, patched bench  6b25c58 bench fails in both reset runs
h1-top-bench             1.0 RTL, 1.0 bench      6b25c58 lock, design, bench pass (12 runs)
h1-part-bench            1.0 RTL, 1.0 bench      6b25c58 lock, design, bench pass (12 runs)
======================== ======================= ======= =========================================

On the RTL of release 1.0 the new check fails as it should, because the
output gate drops aff_ready in the same cycle as the reset pin:

.. code-block:: text

   fail run/test=reset,seed=6: BENCH FAIL, after: ERROR 6217.830 ns: the beat on offer was
   not taken at the first edge of the fabric reset (valid 1, ready 0)

A hand-made copy of the ECO RTL without the ready_rst_n term in the
FIFO's ready register (``build/h1/scratch/e_late``), in which aff_ready
falls one edge late, fails both reset runs at the first fabric reset
("aff_ready is 1 after a fabric reset, with no START accepted since").
The sign-off's draw placed no mutant on that term.

How the ECO runs were made
--------------------------

h1-eco-bench and h1-eco-mutants ran the project's configuration
signoff/cau_top_eco.toml on ``build/eco/src`` just after ``make eco-src``,
and their reset logs show the new test. That folder is also rebuilt by the
ECO's layout targets from other checkouts, so the later runs used a copy
of the configuration and of eco/design.json that differs only in the
source folder, filled by the same copy and patch commands:
h1-eco-coverage from ``build/h1/eco-src`` (both patches),
h1-eco-mutants-before from ``build/h1/eco-src-1.0`` (the RTL patch
alone), and h1-eco-bench-on-1.0 from the 1.0 configuration with the
patched bench.

Open
----

* The four partition survivors stay, with the arguments above. They are
  within the check's bars.
* ``make ci`` runs the bench, coverage and mutants of release 1.0 only.
  The ECO's configuration is judged by hand.
