rtl-freeze: RTL frozen
======================

The RTL is frozen at commit c229b5b, the last that changed rtl/ (the
removal of the design's assertions). The last changes before the freeze each came
from a run or a test:

* the CTRL write is refused whatever its data while a START would be
  refused, after synthesis showed a port-to-port path from hwdata to
  hresp over the fabric budget (synth-1);
* the core reset's scan bypass is built from kept kit cells, after the
  crossing check found rst_core_n passing the synchronizer through a
  redundant term of the mapped multiplexer;
* aff_ready is gated by the rst_fabric_n pin, after the bench's reset
  run saw it high on the first two fabric edges of the reset;
* the assertions are out of the RTL, after the top's gate simulation,
  which starts from random states, saw one fire before reset had acted
  (top-signoff-1).

The outlines as measured on the routed layouts, for the limits:

=========== =================== ========== ====================== ==========
level       die (um)            die um2    core (um)              core um2
=========== =================== ========== ====================== ==========
cau_part    156.492 x 88.56     13,858.9   152.172 x 84.24        12,819.0
cau_top     346.0 x 249.0       86,154.0   343.84 x 246.84        84,873.5
=========== =================== ========== ====================== ==========

The partition's core area outside the macros and their keep-outs is the
base of its utilization (50.8% as routed). The sign-off reports a core
area of 4,922 um2 for the partition, which leaves out the macros.

After the freeze the outlines were narrowed to the specification's 53%
utilization: cau_part to 153.684 x 88.56 um (13,610 um2, core 149.364 x
84.24 um) and cau_top to 340.384 x 249 um (84,756 um2, 1.37:1), as
measured by the sign-off in part-signoff-3 and top-signoff-3.

Freeze at the folded RTL
------------------------

The RTL freeze now stands at commit 0c1f9c7, which folds the aff_ready
change of release 1.1 into rtl/ and tb/. Until then rtl/ kept the sources
of release 1.0, and the change was applied to a copy as two patches by the
ECO's make rules. The folded files equal that patched copy:

* cau_aff_fifo.sv takes rst_fabric_n as ready_rst_n and clears the ready
  register at the first fabric edge that samples it low, one edge before
  the rest of the FIFO leaves its synchronized reset;
* cau_top.sv no longer gates aff_ready with rst_fabric_n and drives the
  port from the FIFO's register, so the unit has no path from an input
  port to an output port.

The testbench takes the matching change. aff_ready may be high at the
first edge that samples rst_fabric_n low and must be low from the next edge
until a START is accepted, the affinity monitor allows a beat at that first
edge, and the reset run adds a fabric reset in mid-pass with a beat on
offer. The patched tb/ equals the locked one file for file, and a copy of
the lock over the checkout changed nothing in tb/ or tests/cases/.

The top's functional ECO stage was retired with the patches. The fold
changes no port, and the outlines above stay as they are for the new
layout of the top.

Runs on the folded RTL
----------------------

Bench, coverage and mutants ran on design.json with three jobs (``make
bench coverage mutants`` with SIGNOFF_CORES=3, 5 min 47 s). The figures on
the patched copy are those of mutants-1 (h1-eco-bench, h1-eco-coverage and
h1-eco-mutants at 6b25c58).

================================= ================================ ================================
check                             patched copy (mutants-1)         folded RTL (0c1f9c7)
================================= ================================ ================================
bench, top and partition          12 runs pass                     12 runs pass at each level
throughput, latency               450 Mpixel/s, 14 cycles          450 Mpixel/s, 14 cycles
coverage, lines                   696 of 696                       696 of 696
coverage, branches                305 of 305                       305 of 305
mutants, all modules              30 of 30, 1 proved equivalent    30 of 30, 1 proved equivalent
                                  (23)                             (23)
mutants, control logic            20 of 20, 1 set aside (107)      20 of 20, 1 set aside (106)
================================= ================================ ================================

.. code-block:: text

   PASS  bench        22 of 22 items passed, 24 s
   figures: bench_mpixels_per_s=450 bench_latency_cycles=14 bench_cycles=40973
   PASS  coverage     3 of 3 items passed, 29 s
   PASS  mutants      2 of 2 items passed, 264 s
         note: control: set aside by rule, without proof, and redrawn: 106. Each changes only
         a RAM's idle pins, unused reads or order of words, or scan mode

The set-aside mutant holds the chip enable of bank 0 of the affinity
buffer high while it is idle, of the same kind as the one on the patched
copy. The draw numbered it 106, as on the 1.0 top, where the patched copy
had 107. Both reset runs print the new test ("rst_fabric_n in mid-pass
with a beat on offer and aff_ready high") and pass.

``signoff lock`` passed (0 of 52 locked files missing or changed), and
``make model-test cases-check`` passed (17 model tests, the vectors equal
to their generator's).

``make ci`` passed in a fresh clone of 0c1f9c7 with an empty build folder
in 732 s (SIGNOFF_CORES=3, FLOW_CORES=3), the partition's placed netlist
proved equivalent to the folded RTL. That clone had no lock beside it, so
its lock checks were not applicable.

Not run here: synthesis and layout of the folded top, its gate-level
simulations and its equivalence with the RTL, which come with the new
layout of release 1.3.
