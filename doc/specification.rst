Cost-aggregation unit specification
====================================

The cost-aggregation unit (CAU) aggregates one propagation pass of a
stereo cost volume at a time. Each pixel arrives as 64 disparities of 8
bits on a 512-bit stream and leaves a fixed 14 core cycles later as 64
aggregated costs on a second 512-bit stream. The SoC runs four passes a
frame, one for each direction. Four identical partitions each own 16
disparities. The top holds the input spine, the affinity buffer and its
normalizer, the output gather, the AHB-Lite registers and the test logic.

The ports, the stream rules and the registers are given in the
interface specification. This document gives the function, the timing
of the streams, the clocks, resets and modes, and the physical plan.

Function
--------

The SoC delivers costs and affinities in the scan order of the current
pass, so the unit always sees one line of pixels after another. For
pixel x of line y and disparity d, with cost C and aggregated cost A:

.. code-block:: text

   A(x,y,d) = clamp((ws*C(x,y,d) + wl*A(x-1,y,d) + wu*A(x,y-1,d)
                     + wul*A(x-1,y-1,d) + 512) >>> 10, 0, 255)

Here ``>>>`` is an arithmetic shift (division by 1024 rounded towards
minus infinity). C and A are unsigned 8-bit values and the products are
signed. A neighbour outside the line or the pass reads as 0, so the
first pixel of a line has no left or upper-left term and the first line
has no upper or upper-left term. "Left" and "upper" always mean the
previous pixel and the previous line in stream order, whatever the
direction of the pass.

Normalizer
~~~~~~~~~~

Each pixel has four signed 8-bit affinities a0 (self), a1 (left), a2 (up)
and a3 (upper-left). The normalizer turns them into four signed 12-bit
weights with 10 fraction bits, so 1.0 is 1024:

.. code-block:: text

   S  = |a0| + |a1| + |a2| + |a3|                      (0 to 512)
   wi = sign(ai) * floor((|ai| * 1024 + floor(S/2)) / S)

The magnitude is rounded half up and the sign is applied afterwards, so
the rounding is symmetric about zero. Because ``|ai| <= S``, every weight
lies in -1024 to 1024. S = 0 gives the weights (1024, 0, 0, 0). The same
defaults are used for a pixel whose affinities are not ready in time
(see Underrun).

Weights travel from the top to the partitions as one 48-bit word: ws in
bits 11:0, wl in 23:12, wu in 35:24 and wul in 47:36.

Number formats
~~~~~~~~~~~~~~

============== ======= ======================================
quantity       bits    format
============== ======= ======================================
cost, A        8       unsigned integer
affinity       8       signed two's complement
weight         12      signed, 10 fraction bits
product        20      signed
sum            22      signed, before the shift
============== ======= ======================================

Passes
------

A pass starts when the SoC writes CTRL.START and the START is accepted.
The unit then takes a snapshot of WIDTH, HEIGHT and DIRECTION. Horizontal
passes (DIRECTION 0 and 1) have lines of WIDTH pixels and HEIGHT lines.
Vertical passes (2 and 3) have lines of HEIGHT pixels and WIDTH lines.
The line length L and the line count N must both lie between 16 and
1280. Otherwise the START is refused, with an OKAY response, and sets
STATUS.REFUSED, as the interface specification describes under Starting
a pass. A line of at least 16 pixels leaves the row buffer enough time to
write a pixel before the next line reads it (see Memories), and 1280 is
the depth of the row buffer.

The pass takes exactly N*L cost beats. Beat i is pixel i mod L of line
i div L. After the last beat the pass is no longer armed, and later beats
are dropped. The pass ends, and BUSY clears, once the last aggregated
beat has left and all N*ceil(L/2) affinity beats of the pass have been
taken in.

Throughput and spacing
~~~~~~~~~~~~~~~~~~~~~~

Each partition has LANES = 8 lanes, and each lane serves two of the
partition's 16 disparities, one a cycle. A pixel therefore takes
PIXEL_CYCLES = 16/LANES = 2 core cycles, which is 450 Mpixel/s at
900 MHz. Four passes of a 1280 x 800 pair at 100 frames/s need
409.6 Mpixel/s. Four lanes would give 225 Mpixel/s and miss that rate,
so eight lanes are built.

Cost beats may come with any gap of two cycles or more. A beat in the
cycle right after an accepted beat is dropped, as is a beat while no pass
is armed. A dropped beat produces no output and sets the sticky flag
STATUS.DROPPED. A beat while the core side is in reset is ignored and
sets no flag.

Latency
~~~~~~~

The latency is fixed at 14 core cycles for every legal gap: if the clock
edge k samples cost_valid = 1, a register of the SoC on clk_core samples
agg_valid = 1 for that beat at edge k+14. The requirements allow 16.

================================================ ========== =======
stage                                            place      cycles
================================================ ========== =======
input register                                   top, west  1
spine, with the weights joined                   band       2
partition input register                         partition  1
partial sum ws*C + wu*Aup + wul*Aul + 512        lane       3
left-neighbour loop                              lane       2
disparity collection, output register            partition  2
gather                                           channels   2
output register                                  top, east  1
================================================ ========== =======

A partition is 8 register stages deep from its in_valid pin to its
out_valid register. agg_data holds the value of the last beat between
beats. Its value before the first beat after reset is not specified.

Left-neighbour loop
~~~~~~~~~~~~~~~~~~~

The loop multiplies A(x-1,y,d) by wl, adds the partial sum, shifts and
clamps. It is a two-stage pipeline that the lane's two disparities share,
one a cycle, in a phase that each accepted beat starts. Each disparity's
result goes into a register of its own, and that register feeds the
disparity's next pixel. At the start of a line the register is read as
0. The loop therefore
closes within one pixel time for any gap between beats, with no
multicycle path. Pipelining cannot shorten this loop, because it is one
pixel time long by definition.

Memories
--------

====================== ================= ============ ========================================= =========================
memory                 macro             count        contents                                  accesses per pixel
====================== ================= ============ ========================================= =========================
row buffer             fakeram_256x128   5 a          A(x,y-1) of the partition's 16            one read, one write
                                         partition    disparities, pixel x in bank x div 256
affinity buffer        fakeram_256x64    5 at the     two line slots of 640 words, one beat     half a read; writes in
                                         top          (two pixels) a word, line y in slot       every free cycle
                                                      y mod 2, word w in bank w div 256
====================== ================= ============ ========================================= =========================

The macros are single-port. In a partition the read of pixel x takes the
port first, when the pixel enters the lane pipeline. The finished result
A(x,y) waits in a one-entry write queue for the next free cycle. Reads
come at most every other cycle, so the queue never needs a second entry.
A unit simulation of the partition checked this, and every read against
the write of the line above, on 20 seeds with random gaps; in the
testbench a lost or late write shows as a wrong aggregated cost. The
design holds no assertions of its own, because the sign-off simulates it
from random start states, in which an assertion fires before reset has
acted. A pixel's result is written at most
9 cycles after its beat enters the partition, and the same pixel of the
next line is read 2*L cycles after it at the earliest. Lines of 5 pixels
or more would always read the new value, so the minimum of 16 leaves a
wide margin. The first line reads nothing and takes 0 for its upper
neighbours.

The affinity buffer is written by the core side of the affinity FIFO and
read by the normalizer's prefetch, both on the core clock. Reads take the
port first and writes use every free cycle, so the buffer fills about
twice as fast as it drains. A beat of line y+2 waits in the FIFO until
line y is finished, because both use the same slot.

Every macro stands behind a wrapper (cau_sram_256x128, cau_sram_256x64)
that holds the BIST multiplexers and comparator and forces the chip
enable low in scan shift. The macros' own simulation models OR a write
into the old word. Every simulation, of RTL and of netlists, therefore
uses the project's models of both macros (tb/models). In them a write
overwrites, a read returns the old word after the clock edge, and the
read data is unknown after a cycle without a read.

Underrun
~~~~~~~~

The normalizer runs ahead of the cost stream into a short weight queue.
A cost beat that finds no weights for its pixel when it reaches the
spine is aggregated with (1024, 0, 0, 0). UNDERRUN_COUNT then
increments and STATUS.UNDERRUN sets. The pixel's affinity is discarded
when it arrives, so a late line stays aligned.

When a pixel's weights are used cannot be fixed to the cycle, because the
affinities cross from clk_fabric. The guarantee is:

* if the affinity beat of pixel p was accepted at least 64 core cycles
  (71.1 ns) before p's cost beat was sampled, its weights are used;
* if the affinity beat was not accepted before p's cost beat was sampled,
  the defaults are used;
* in between either may happen.

The upper clamp of the aggregation is never active in the unit as a
whole, because the normalized weights' magnitudes sum to 1023 to 1025.
The partition still clamps at 255, since its weight input takes any
12-bit value.

UNDERRUN_COUNT counts exactly the pixels that used the defaults.

After a stall of the affinity source, the unit takes the late beats at one
a fabric cycle, two pixels each, and discards those of pixels that have
passed. That is about twice the cost stream's pixel rate, so the
affinities catch up with the cost stream at a rate the source sets. Each
pixel's weights are then used as the guarantee above says.
STATUS.LINE0_READY shows when the first line of the pass is in the
buffer. The SoC starts the cost stream after it and keeps the affinity
stream at least one line ahead. The affinity stream accepts only the
beats of the running pass, N*ceil(L/2) of them, so leftover or early
beats can never shift the weights of a pass.

Clocks and modes
----------------

============================ ====================== =========== =========================================
clock                        port                   period      domain
============================ ====================== =========== =========================================
clk_core                     clk_core               1.1111 ns   datapath, partitions, SRAMs, BIST engine
clk_fabric                   clk_fabric             2.0 ns      AHB-Lite registers, affinity FIFO write side
tck                          tck                    20 ns       TAP
scan_clk_top, scan_clk_p0..3 ports of those names   10 ns       scan shift and capture
============================ ====================== =========== =========================================

clk_core, clk_fabric and tck are asynchronous to each other.

========= ============================================ =========================================
mode      clocks                                       case analysis
========= ============================================ =========================================
func      clk_core, clk_fabric, tck                    test_mode 0, scan_en 0
mbist     clk_core, clk_fabric, tck                    test_mode 0, scan_en 0, BIST running
shift     scan_clk_top, scan_clk_p0..p3 staggered, tck test_mode 1, scan_en 1
capture   scan_clk_top, scan_clk_p0..p3 staggered, tck test_mode 1, scan_en timed, 0 at capture
========= ============================================ =========================================

Each shift group has its own clock multiplexer (cau_clock_mux) at the
top. Partition k takes test_mode ? scan_clk_pk : clk_core on its clk
port. The top's core tree takes test_mode ? scan_clk_top : clk_core and
its fabric tree test_mode ? scan_clk_top : clk_fabric. Inside a
partition the clock on port clk is named clk_core in func and mbist and
scan_clk in shift and capture.

The scan clocks rise at 0, 2, 4, 6 and 8 ns of the 10 ns period for the
top, u_part0, u_part1, u_part2 and u_part3, with 50% duty. Capture uses
the same staggered waveforms as shift, so that a skew of the tester's
channels up to about 1 ns cannot turn a path between groups into a hold
race. A core path of 1.11 ns fits the 2 ns step.

Clock insertion budget
~~~~~~~~~~~~~~~~~~~~~~

Port delays are counted from the mean clock arrival at the port
registers, so insertion delay does not eat the port budgets. It does
matter across the hierarchy, where the top's spine registers launch into
the partitions' input registers and the partitions' output registers
launch into the gather. The partition's tree must have an insertion
delay of at most 250 ps at SS. The top's tree is balanced to that
insertion plus the partition clock pin's own wire, so that every
register of the core domain arrives within 100 ps of every other in
func. The hold cost at the top's inputs stays small because the cost
input registers sit at the west edge with their own short tree branch.

Resets
------

================ ================================ ===================================== ===================
reset            domain                           behaviour                             minimum length
================ ================================ ===================================== ===================
rst_core_n       clk_core: datapath, partitions,  both edges pass through a two-stage   16 clk_core cycles
                 BIST engine                      synchronizer (bypassed in test_mode);
                                                  registers use it synchronously; the
                                                  fabric side also samples the pin
rst_fabric_n     clk_fabric: AHB-Lite registers,  released synchronously by the SoC,    8 clk_fabric cycles
                 affinity FIFO write side         used directly, synchronously
trst_n           TAP, MBIST_CTRL                  asynchronous, works with tck stopped  10 ns
================ ================================ ===================================== ===================

The partitions' registers see rst_core_n two cycles after the pin, and
the top's crossing logic three cycles after it, at both edges. This costs
nothing, because the registers need a clock edge to reset anyway, and it
keeps the assertion timed. The minimum lengths cover each reset's
synchronizers and the crossing into the other domain: 16 core cycles of
rst_core_n hold the fabric side in reset for at least 8 fabric cycles,
and 8 fabric cycles of rst_fabric_n reach the core side as at least 12
core cycles.

Every structure that spans clk_core and clk_fabric (the affinity FIFO,
the START snapshot, the status handshake and BUSY) is held in reset while
either domain's reset is asserted, and is released only after both. Each
domain takes the other's reset through a synchronizer for this, and the
fabric side also samples rst_core_n at every clk_fabric edge. A reset
of one domain alone therefore ends any pass and empties the FIFO on both
sides. WIDTH, HEIGHT, DIRECTION and STATUS.REFUSED belong to the fabric
domain and keep their values through a core reset. Only rst_fabric_n and
a W1C write clear REFUSED, so a START refused during a core reset is
recorded too. DROPPED, UNDERRUN, LINE0_READY and UNDERRUN_COUNT come over
the status handshake and are cleared by either reset. aff_ready stays
low, and every START is refused, until both sides are out of reset
(STATUS.CORE_READY = 1). The core side leaves reset first.

A reset reaches the other domain at most 4 core and 4 fabric cycles
after the pin. Within that bound CORE_READY rises after the later
release, the core side enters reset after rst_fabric_n falls, and
CORE_READY falls and BUSY, LINE0_READY, DROPPED, UNDERRUN and
UNDERRUN_COUNT clear after rst_core_n falls.

The fabric side stops accepting at the first clk_fabric edge that
samples rst_core_n low, before the core side's crossing logic enters
reset three clk_core cycles after the pin. From that edge on aff_ready is
low and every START is refused. An affinity beat taken at that edge, or
a START whose data phase ends there, is lost with the pass, and so are
beats already in the pipeline when the reset reaches the core side. An
edge that meets the fall of the pin may take it one edge later, which
still comes before the core side's reset.

Test-Logic-Reset, entered by trst_n or by five tck cycles with TMS high,
clears MBIST_CTRL and stops a running BIST on clk_core through a
synchronizer. The BIST results are cleared at the next start.

Test
----

There are five shift groups: the top (both of its clock domains) and each
partition instance. Eight scan chains run from scan_in[7:0] through the
top's segment and then through u_part0, u_part1, u_part2 and u_part3 to
scan_out[7:0]. Every crossing between groups therefore goes from an
earlier edge to one 2 ns later, inside the earlier clock's 5 ns high
phase. Each group's segment ends in a negative-level lockup latch on
that group's clock, which holds the old bit across the later edge.
Segments are balanced within each group. The TAP, MBIST_CTRL and the
synchronizers' first stages are the only registers off the chains.

In the mission modes the chains carry nothing, yet the timer still sees
the hop into each partition as a path from a lockup latch that opens on
the falling edge of clk_core, with half a period to cross the band. The
hops get a multicycle of two core cycles for setup in func and mbist,
with their hold check left in place. The path is false in those modes:
scan_en is held at 0, every scan flop then takes its D input, and the
sign-off's equivalence check of each level's netlist with the RTL, which
has no scan path, is proved with scan_en at 0.

In shift the top's fabric tree is balanced to its core tree, so the top
group meets the 100 ps skew limit as one group. The separation between
the groups' shift edges is at least 1.5 ns at the flops, measured with
propagated clocks at both corners. The stagger leaves 500 ps of each
2 ns step for insertion differences, skew and OCV.

Clock gates (cau_clock_gate, the kit's ICG) take scan_en on their test
enable.

The BIST controller runs March C- on clk_core at 900 MHz:

.. code-block:: text

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

The data backgrounds are all zeros and all ones. It tests one group at a
time (the top's five macros, then the five of each partition in the
order u_part0 to u_part3), with every macro of a group in parallel. It
broadcasts address, operation and data to the SRAM wrappers, which
compare locally and return one sticky fail bit each, 25 in all. The TAP
starts it and reads the results (see the interface specification).

Levels and floorplan
--------------------

=========== ========= ============= ================ ================== ============
level       module    instances     first estimate   first synthesis    cells limit
=========== ========= ============= ================ ================== ============
partition   cau_part  u_part0..3    25,000 cells     16,946 cells       50,000
top         cau_top   one           17,000 cells     16,034 cells       34,000
                                    of its own       of its own
=========== ========= ============= ================ ================== ============

Eight lanes is the largest legal size and the one that meets the
throughput, so the partition's lower count corrects the planned size and
the floorplan, and no function is added or removed to reach an estimate.
The placed partition holds about 19,050 instances (taps, port buffers and
scan flops included), and the whole unit about 95,000 before the clock
trees and repair.

The die is about 1.4 times as wide as it is tall. The partitions stand 2
by 2 with u_part0 north-west, u_part1 north-east, u_part2 south-west and
u_part3 south-east. The north row stands R0 and the south row MX, so
every partition has its input, clock, BIST and scan pins on the edge
that faces the band across the middle, and its out_cost pins on the
outer edge. The band is the top's own region. It holds the input
registers at its west end, the spine along it, and the affinity buffer's
five SRAMs, the normalizer, the registers, the FIFO, the clock
multiplexers and the BIST controller in its middle. The output gather
runs east in the north and south channels to the agg_data pins on the
east edge, with bits 255:0 in the north half. The affinity and AHB-Lite
pins cross the north row on M7, which the top may use over a partition.
The TAP sits in the south channel by its pins. Channels between
partitions, and between a partition and the die edge or the band, are at
most 12 um wide.

Inside a partition the SRAMs stand as walls at its west and east ends
with their pins facing the lanes in the middle. Data flows from the band
edge through the lanes to the outer edge. Partitions use M1 to M6 and the
top M1 to M7, with M8 and M9 for power only.

The first cut of the plan was a partition of 159 x 88 um. At RTL freeze
the partition is 153.684 x 88.56 um (13,610 um2, 1.74:1), sized on the
routed layout so that the cells fill 53% of its core outside the SRAMs.
Its core holds five 16.72 x 84 um SRAMs (7,022 um2) with 2 um keep-outs
and is 312 rows high, so the SRAMs sit flush with its bottom edge and set
its height. The band is 50 um (42 um SRAMs with 2 um keep-outs on both
sides and 2 um to each partition), and the die is 340.384 x 249 um
(84,756 um2, 1.37:1). Partition utilization is the standard-cell area,
taps, tree and repair buffers included, over the core area outside the
macros.

Power
-----

Bumps stand on a 50 um grid over the whole outline, VDD and VSS
alternating in a checkerboard on M9, so each rail's nearest bumps are
71 um apart. Each bump is modelled by feed points on the M9 straps under
a pad of about 20 um. The top's grid uses M7 to M9 and reaches each
partition's M6 straps from M7. M8 and M9 carry no signal, so their straps
are 1.4 um wide at 5 um per net, which puts four straps of each net under
every pad. Over each partition the M7 straps are placed from the
partition's own origin, one pair beside the midpoint of its M6 supply
pins, so the mirrored partitions are fed alike. The first grid, with M8
and M9 straps of 1.6 um at 10 um, dropped 3.80% in the sign-off against
the top's 2.5%. The top's own regions also get M1 rails
and M5 and M6 straps, which cross its SRAMs' M4 supply pins. A
partition's grid uses M1 rails and M5 and M6 straps, and its supply pins
are on M6.

The static drop limit of 3% per rail is shared as 2.5% for the top
(bumps to partition pins) and 0.5% inside a partition, because the top's
mesh between sparse bumps carries most of the drop. The drop is judged
in two cases. The functional case is 1.25 times the peak of the
sustained workload. The five shift cases each take one group's shift
edge alone, with its flops and chain buffers at 50% toggle drawing their
charge within the 1.5 ns window. The macros are taken as 4 mW for an
active 256x128, 2.5 mW for an active 256x64 and 0.2 mW for an idle one.
These are estimates, since the models carry no power, and every result
built on them says so.
