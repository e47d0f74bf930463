Integration notes
=================

The cost-aggregation unit is delivered as one hardened ASAP7 block,
``cau_top``, for a core clock of 900 MHz. It contains four instances
(u_part0 to u_part3) of the hardened partition ``cau_part`` and the top's
own logic in a band between them. This note is for the team that places
the block in the SoC. The ports and registers are given in the
"Cost-aggregation unit interface", and the function, clocks and resets in
the "Cost-aggregation unit specification".

Outline and pins
----------------

The block is a rectangle of 340.384 x 249 um. The partitions (153.684 x
88.56 um each) stand 2 by 2, with u_part0 north-west, u_part1 north-east,
u_part2 south-west and u_part3 south-east, around a 50 um band of top
logic across the middle.

====== ====================================================== =========
edge   ports                                                  layers
====== ====================================================== =========
west   clk_core, rst_core_n and cost_valid at the band's       M4, M6
       middle, cost_data[255:0] above it and [511:256] below
east   agg_valid at the band's middle, agg_data[255:0] in     M4, M6
       the north half and [511:256] in the south half
north  clk_fabric, rst_fabric_n, the affinity stream and      M7
       AHB-Lite, centred over the north row
south  tck, tms, tdi, tdo, tdo_en, trst_n, test_mode,         M5
       scan_en, the scan clocks, scan_in and scan_out, in
       the middle channel
====== ====================================================== =========

The block routes signals on M1 to M7 and uses M8 and M9 for its supply
alone. The abstract obstructs every layer from M1 to M9 over the whole
outline, so you cannot route over the block. The supply pins VDD and VSS
are on M9.

Hand-off views
--------------

``make handoff`` builds every view from the signed-off layouts, the top
after its hold ECO and power recovery and the partition as the top uses it. It writes them
to ``build/handoff/cau_top`` and ``build/handoff/cau_part``. The
abstracts and timing models are also committed, in ``views/cau_top`` and
``views/cau_part``, and ``make views`` refreshes those copies from the
build. In the file names, CORNER is slow, typical or fast, and MODE is
func, mbist, shift or capture. The layout that ``make handoff`` reads is
set by ``HANDOFF_TOP_LAYOUT`` and ``HANDOFF_PART_LAYOUT``, so the views of
a later release are made by the same rules from its own layout.

=================== ================================ ==================================================
view                files                            how it is made
=================== ================================ ==================================================
layout              cau_top.gds, cau_part.gds        The top's final GDS, with the partition's layout
                                                     merged in. The partition's GDS is given beside it.
abstract            cau_top.lef, cau_part.lef        Written from the routed database with every used
                                                     layer obstructed. It holds the signal pins, the
                                                     obstructions and the supply pins, which the
                                                     script checks to be on M9 alone.
timing model        cau_top_CORNER.lib,              Written on the extracted layout, one session a
                    cau_top_shift_CORNER.lib,        mode and corner with only that corner's libraries
                    cau_top_capture_CORNER.lib,      loaded, from that mode's constraints with
                    and the same of cau_part         propagated clocks and without driving cells (see
                                                     Timing models below).
netlist             cau_top.v, cau_part.v            The final Verilog netlists. cau_top.v instantiates
                                                     u_part0 to u_part3 of cau_part, whose netlist is
                                                     in cau_part.v.
parasitics          cau_top_CORNER.spef,             Extracted from the routed top and partition, one
                    cau_part_CORNER.spef             session a corner.
constraints         cau_top_MODE_CORNER.sdc          Each mode's constraints as the timer read them on
                                                     the routed top at one corner, with every figure
                                                     and reference pin written out (see below).
=================== ================================ ==================================================

Timing models
~~~~~~~~~~~~~

Each level has one Liberty model for each mode and corner. Load the model
of the mode that the SoC is timing. The memory test uses the functional
constraints, so it shares the functional model.

============== =========================== =========================== ====================================
mode           top                         partition                   clock pins with arcs
============== =========================== =========================== ====================================
func, mbist    cau_top_CORNER.lib          cau_part_CORNER.lib         top: clk_core, clk_fabric, tck;
                                                                       partition: clk
shift          cau_top_shift_CORNER.lib    cau_part_shift_CORNER.lib   top: scan_clk_top, scan_clk_p0 to
                                                                       scan_clk_p3, tck; partition: clk
capture        cau_top_capture_CORNER.lib  cau_part_capture_CORNER.lib as in shift
============== =========================== =========================== ====================================

A model counts its arcs from the block's clock pins, so the block's clock
insertion delay is inside them. In the scan models the scan clocks are
declared as clocks, scan_in and the functional ports have setup and hold
arcs against scan_clk_top, and scan_out has its clock-to-output arcs from
scan_clk_p3, whose group ends the chains. The partition's scan models
time every port against clk, which carries the partition's own scan
clock.

Each model follows its mode's constraints as they stand, so a port that
the mode holds by case analysis has no arc in it. test_mode has none in
any mode, the scan clocks none in func, and clk_core and clk_fabric none
in shift and capture. scan_en is held at 1 in shift and has no arc there.
In capture both levels leave scan_en free with its input delays, so the
partition's model has setup and hold arcs from scan_en to clk, and the
top's model has them to the scan clocks. The top's model has a setup arc
from scan_en to tck but no hold arc, because the constraints bound that
crossing and check no hold on it. The ports that carry nothing (hburst, hprot, hmastlock,
haddr[1:0], htrans[0] and hwdata[31:11]) and the hrdata bits that are
constant have no arc in any model.

The delay arcs leave out the 5% OCV, which you apply at the SoC as for
any cell. The setup and hold arcs already include it. Each clock pin also
has the earliest and latest clock arrival at any register clock pin of the
block, the SRAMs' included, as its min and max clock tree path, without
OCV. The top's scan models time each partition with the partition's model
of the same mode, and its functional model with the partition's
functional model, which the top's layout and sign-off used.

The router times two inputs of a gate that carry one net as switching
together. Written that way, a model widens every delay arc of an output
behind such a gate, also where the worst path does not pass the tied
inputs. At the top this moved the early clock-to-output of hrdata[10:5]
up to 16 ps before the block's at slow. ``make handoff`` therefore writes
each model with every input of a gate timed alone, which matches the
block timed the same way within 2 ps. It then times the block at one
table point with the tied inputs switching together and alone, and adds
the difference to each arc's table. The difference is the same across the
table, to 0.01 ps, because the tied inputs lie inside the block.

The model writer leaves out exceptions with ``-to`` or ``-through``, so it
would write a setup or hold arc that the constraints remove, such as the
hold of scan_en into tck. A setup or hold table that the block timed at
that table point has no path for is left out of the model, and the
model's header lists it.

``make check_timing_model`` compares each model with its level's routed
block in the same mode and corner, on every port and clock pin, at a
table point other than the one used for the tied inputs. Hold and the
clock tree's earliest arrival must agree within 5 ps, and setup, the late
clock-to-output and the latest arrival within 5 ps plus 1% of the figure.

Constraints
~~~~~~~~~~~

The committed constraints count every port budget from the mean clock
arrival at the block's port registers. The mean is found on the built
clock tree by a procedure of the sign-off tool, which names the clock pin
of the register nearest the mean as the ``-reference_pin`` of each input
and output delay. You do not have that procedure, so the hand-off gives
the constraints as the timer read them on the routed block. They need no
other file.

========================== ==========================================
file                       mode
========================== ==========================================
cau_top_func_CORNER.sdc    functional
cau_top_mbist_CORNER.sdc   memory test, with the functional clocks
cau_top_shift_CORNER.sdc   scan shift, with the five staggered clocks
cau_top_capture_CORNER.sdc scan capture
========================== ==========================================

Compared with the committed constraints, note that the clocks are
propagated by the file itself, that every port delay names a register
clock pin of this layout as ``-reference_pin``, and that the inputs'
driving cell is named without its library, so that it is found at any
corner. Each file is written in a session with its corner alone loaded.
The register nearest the mean differs between corners, so a single file
for all corners would move the slack of every port path.

Read a file on ``cau_top.v``, with the Liberty of the library cells and
of ``cau_part`` at the same corner and ``cau_top_CORNER.spef``. Read it
after the parasitics, because the reference pins are timed on them. For
flat timing, also read ``cau_part.v`` and ``cau_part_CORNER.spef``, once
for each of u_part0 to u_part3.

``make check_handoff_sdc`` reads every file in a fresh session on the
netlist and its parasitics. It fails on any warning while a file is read,
an object that matches nothing included. It also fails unless each file
gives the worst setup and hold slack of the committed constraints, read
the same way, within 1 ps at its corner. The sign-off extracts its own
parasitics, so its slacks can differ slightly from those of a hand-off
session.

Clocks and modes
----------------

================ ============ =========== ============= =====================================
clock            period       frequency   setup / hold  domain
                                          uncertainty
================ ============ =========== ============= =====================================
clk_core         1.1111 ns    900 MHz     33.3 / 10 ps  datapath, partitions, SRAMs, BIST
clk_fabric       2.0 ns       500 MHz     60 / 10 ps    AHB-Lite, affinity stream
tck              20 ns        50 MHz      600 / 10 ps   TAP
five scan clocks 10 ns        100 MHz     300 / 10 ps   scan shift and capture, one clock a
                                                        shift group
================ ============ =========== ============= =====================================

clk_core, clk_fabric and tck are asynchronous to each other, and tck is
also asynchronous to the scan clocks. Every crossing between them ends in
a synchronizer or a held word and is bounded inside the block by one core
period. The five scan clocks share one period and have a fixed phase.

=========== =========== ========= ================================================
mode        test_mode   scan_en   clocks
=========== =========== ========= ================================================
func        0           0         clk_core, clk_fabric, tck
mbist       0           0         clk_core, clk_fabric, tck, with the BIST running
shift       1           1         the five scan clocks, tck
capture     1           0 (1)     the five scan clocks, tck
=========== =========== ========= ================================================

(1) scan_en is 0 at the capture edges. It falls and rises in the dead
cycles around them, as the scan protocol below describes, and is timed
there.

The constraints hold the idle clock ports at 0 (the scan clocks in func
and mbist, clk_core and clk_fabric in shift and capture). test_mode
selects the clock of each group in a multiplexer without glitch
protection, so change test_mode only while the clocks are stopped.

In shift and capture the tester must drive the five scan clocks with
staggered waveforms, 50% duty and a 10 ns period. The package's
peak-current budget relies on this stagger, which keeps the shift edges
of the groups at least 1.5 ns apart at the flops. Capture uses the same
waveforms, so a tester channel skew of up to about 1 ns cannot turn a
path between groups into a hold race.

============== ============== ======= ==========
clock          shift group    rise    fall
============== ============== ======= ==========
scan_clk_top   top            0 ns    5 ns
scan_clk_p0    u_part0        2 ns    7 ns
scan_clk_p1    u_part1        4 ns    9 ns
scan_clk_p2    u_part2        6 ns    1 ns next
scan_clk_p3    u_part3        8 ns    3 ns next
============== ============== ======= ==========

.. code-block:: text

   ns             0   2   4   6   8   10  12  14  16  18  20
                  |   |   |   |   |   |   |   |   |   |   |
   scan_clk_top   ----------__________----------__________
   scan_clk_p0    ____----------__________----------______
   scan_clk_p1    ________----------__________----------__
   scan_clk_p2    --__________----------__________--------
   scan_clk_p3    ------__________----------__________----

Boundary budgets
----------------

Each budget below is the time that the SoC may take outside the block.
It counts from the mean clock arrival at the block's port registers, not
from the clock port, so the block's insertion delay is not charged to it.
In the hand-off constraints that arrival is the clock pin named as
``-reference_pin``. Hold is checked with a minimum delay of 0 outside the
block on every port.

The port registers are clocked at the mean arrival, like every other
register of the top: the cost input registers and the agg_data output
registers are not scheduled apart from it, and the sign-off lists no
clock offset. Because a port path gets no common-path credit, the 5%
derate of the whole tree falls on each cost input's hold, so every
cost_data bit carries one or two delay cells (HB1xp67 to HB4xp67) inside
the block between its input buffer and its register. Leading the input
registers' clock was tried and moved the same hold into the spine's next
register stage, which has no logic or long wire to absorb it. The constraints drive every input from a
BUFx4_ASAP7_75t_R and load every output with 5 fF.

In func and mbist:

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - ports
     - clock
     - budget outside
   * - cost_valid, cost_data
     - clk_core
     - 400 ps in
   * - agg_valid, agg_data
     - clk_core
     - 550 ps out
   * - rst_fabric_n, aff_valid, aff_data, hsel, haddr, htrans, hwrite,
       hsize, hburst, hprot, hmastlock, hwdata, hready
     - clk_fabric
     - 900 ps in
   * - aff_ready, hreadyout, hrdata, hresp
     - clk_fabric
     - 900 ps out
   * - tms, tdi
     - tck
     - 8 ns in (40%)
   * - tdo, tdo_en
     - tck
     - 8 ns out (40%)
   * - scan_in, scan_out
     - clk_core
     - 111.1 ps in and out
   * - rst_core_n, trst_n
     - none
     - asynchronous

TDO and TDO_EN change on the falling edge of tck and are sampled on the
rising edge. The scan ports carry nothing in these modes and get a tenth
of the core period.

In shift and capture, the tester drives and strobes every port on the
top's scan clock with the TAP's 40% share of the period:

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - ports
     - clock
     - budget outside
   * - cost_valid, cost_data, rst_fabric_n, aff_valid, aff_data, the
       AHB-Lite inputs, scan_in
     - scan_clk_top
     - 4 ns in
   * - agg_valid, agg_data, aff_ready, hreadyout, hrdata, hresp
     - scan_clk_top
     - 4 ns out
   * - scan_out
     - scan_clk_p3
     - 4 ns out
   * - scan_en, capture only
     - scan_clk_p3 at its port
     - changes 1 ns to 5 ns after the edge, in a dead cycle
   * - tms, tdi, tdo, tdo_en
     - tck
     - 8 ns in and out
   * - rst_core_n
     - scan_clk_top
     - 0 ns in
   * - trst_n
     - none
     - asynchronous

The chains end in u_part3, which has no port register at the top, so the
scan_out budget counts from the top's driver of u_part3's clock pin. The
tester changes rst_core_n only with the edge of scan_clk_top, because
test_mode bypasses the reset synchronizer. The scan_en window counts from
the tester's own scan_clk_p3 edge at the port, as the scan protocol below
explains.

Resets and bring-up
-------------------

================ ======================== ===================== ====================================
reset            domain                   minimum length        release
================ ======================== ===================== ====================================
rst_core_n       clk_core                 16 clk_core cycles    asynchronous, through a two-stage
                                                                synchronizer in the block
rst_fabric_n     clk_fabric               8 clk_fabric cycles   synchronous to clk_fabric, timed as
                                                                a fabric input
trst_n           TAP, MBIST_CTRL          10 ns                 asynchronous, works with tck stopped
================ ======================== ===================== ====================================

The two functional resets may be released in either order. Every
structure between the core and fabric domains stays in reset until both
are released, and STATUS.CORE_READY rises after the later one within the
bound that the specification gives under Resets. A reset of either domain
alone ends a running pass, as the specification describes there.

To bring the block up and run a pass:

1. Hold test_mode, scan_en and the scan clocks low, and start clk_core and
   clk_fabric.
2. Hold rst_core_n low for at least 16 clk_core cycles and rst_fabric_n
   low for at least 8 clk_fabric cycles. Assert trst_n for at least 10
   ns, with or without tck.
3. Wait for STATUS.CORE_READY.
4. Write WIDTH, HEIGHT and DIRECTION, clear STATUS.REFUSED by writing
   0x20 to STATUS, then write 1 to CTRL.START. The write gets OKAY even
   when the START is refused, so read STATUS after it. REFUSED = 0 means
   the pass has started. The line length and line count must lie between
   16 and 1280.
5. Send the pass's affinity beats. aff_ready takes only this pass's
   beats.
6. Wait for STATUS.LINE0_READY, then send the cost beats, at most one
   every two clk_core cycles, and keep the affinity stream at least a line
   ahead. Each beat leaves on agg_data 14 clk_core cycles later. An
   affinity stream kept a line ahead is always in time, so no pixel uses
   the default weights.
7. The pass ends when STATUS.BUSY clears. UNDERRUN_COUNT then holds the
   number of pixels that used the default weights, and STATUS.DROPPED
   shows whether a cost beat was dropped.

Memory test
-----------

The BIST controller tests all 25 SRAMs with March C- on clk_core at
900 MHz. You start it and read its results through the TAP, whose IR is
4 bits.

======= ============== ====== ==============================================================
IR      register       bits   contents
======= ============== ====== ==============================================================
0001    IDCODE         32     0x1CA00001, selected after Test-Logic-Reset
1000    MBIST_CTRL     8      bit 0 start, bits 5:1 group enable (bit 1 the top, bits 2 to 5
                              u_part0 to u_part3), bit 6 clear results
1001    MBIST_STATUS   32     bits 24:0 fail bits, bit 25 done, bit 26 running
======= ============== ====== ==============================================================

Fail bits 0 to 4 belong to the top's five SRAMs and bits 5+5k to 9+5k to
those of u_partk. To run the test:

1. Run the block in mbist mode (test_mode and scan_en low) with clk_core
   at 900 MHz, rst_core_n released and no pass running. The BIST takes
   the SRAM ports from the datapath and overwrites their contents.
2. Load IR 1000 and shift 0x3F into MBIST_CTRL (start with all five
   groups). The run starts on Update-DR.
3. Load IR 1001 and read MBIST_STATUS until done is 1. A run takes 2,570
   clk_core cycles for each enabled group after the start reaches
   clk_core, 12,850 (14.3 us) for all five.
4. Read bits 24:0. A 1 marks a failing SRAM.

The fail bits stay until the next start, or until an Update-DR of
MBIST_CTRL with clear results set. An Update-DR while the BIST runs
starts and clears nothing. Test-Logic-Reset, by trst_n or by TMS, stops a
running test within 6 clk_core cycles, with clk_core running.

Scan test
---------

The block has five shift groups, the top and each partition instance.
Eight chains run from scan_in[7:0] through the top's segment and then
through u_part0, u_part1, u_part2 and u_part3 to scan_out[7:0]. Each
group's segment ends in a negative-level lockup latch on that group's
clock, and the segments are balanced within each group. The TAP,
MBIST_CTRL and the first stages of the synchronizers are the only
registers off the chains. Hold test_mode at 1 in shift and capture. The
SRAMs' chip enables are held low in shift.

Scan protocol
~~~~~~~~~~~~~

Every cycle of shift and capture has the five staggered edges of the
clock table above. scan_en is 1 for every shift edge and 0 for every
capture edge, and it changes only in a dead cycle, a whole 10 ns period
in which the tester raises none of the five scan clocks. A pattern runs as
follows:

1. Shift the pattern in with scan_en at 1. The last shift cycle ends with
   the edge of scan_clk_p3.
2. Give one dead cycle, and lower scan_en in it.
3. Give one capture cycle with all five edges.
4. Give one dead cycle, and raise scan_en in it.
5. Shift the response out, and the next pattern in, with scan_en at 1.

The tester must change scan_en between 1 ns and 5 ns after it raises
scan_clk_p3 at the port for the last shift edge (step 2) or the capture
edge (step 4). The change then reaches every SE pin after the last edge of
each group and well before the group's next edge, which comes one dead
cycle later.

================================ ====================== ========
event                            time after the last    scan_en
                                 shift edge of
                                 scan_clk_p3, at the
                                 ports
================================ ====================== ========
last shift edge, scan_clk_p3     0 ns                   1
scan_en falls                    1 ns to 5 ns           1 to 0
dead cycle, no scan clock edge   2 ns to 12 ns          0
capture edges, top to u_part3    12, 14, 16, 18, 20 ns  0
scan_en rises                    21 ns to 25 ns         0 to 1
dead cycle, no scan clock edge   22 ns to 32 ns         1
first shift edge, scan_clk_top   32 ns                  1
================================ ====================== ========

The dead cycles are needed because the scan_en tree is slow. It spans the
whole die, and each partition's own tree follows the top's, so at SS the
last SE pin (in u_part1) switches 1.59 ns after the port. Without a dead
cycle, scan_en would have to change between the edge of scan_clk_p3 and
the top's next edge 2 ns later. After that tree and the 300 ps setup
uncertainty, and with hold kept at the earliest SE pin of u_part3 at FF,
the tester would have to place the change from 0.04 ns before to 0.96 ns
after the edge, with no margin at either end. A channel skew of about
1 ns, which the stagger is meant to tolerate, would use all of it. With a
dead cycle the change has a whole period, and the window of 1 ns to 5 ns
leaves at least 1.04 ns of hold margin (u_part3, FF) and 5.96 ns of setup
margin (the top, SS) at every SE pin, in the flat timing of run
scan-en-1. The two dead cycles add two cycles to a pattern that shifts
hundreds.

The capture constraints time this protocol. scan_en is launched by
scan_clk_p3_tester, a virtual clock with the waveform of scan_clk_p3 that
stands for the tester's edge at the port, with input delays of 1 ns and
5 ns. A multicycle of two periods moves each group's setup check to the
edge after the dead cycle and keeps its hold check on the last edge before
the change. The top's sign-off times the top's SE pins this way, and the
flat timing times all five groups, the partitions' SE pins included, in
one session. The partition's capture constraints give scan_en a budget of
1.0 ns to 12.0 ns at its pin, counted from the partition's own edge, with
the same multicycle. The budget covers the arrivals that the top's tree
gives, from 1.06 ns (u_part3, FF) to 11.50 ns (u_part0, SS), with 0.5 ns
added at the late end for the clock arrival that it counts from. The flat
timing found the partitions' SE pins with at least 1.04 ns of hold
(u_part3, FF) and 7.57 ns of setup (u_part0, SS) (run scan-en-1).

The TAP's shift registers and status synchronizer are off the chains and
on tck, which has no fixed phase to the scan clocks. Their SE pins take
scan_en as well, and the constraints bound that path by one scan period
from the tester's edge and check no hold on it.

Capture simulation
~~~~~~~~~~~~~~~~~~

``make capture_sim_final`` plays the protocol on the routed netlists, the
top with its four partition instances, with test_mode at 1 and trst_n
held low. It loads four seeded patterns into all eight chains, with one
dead cycle before and after each capture cycle and scan_en changed 3 ns
after the edge of scan_clk_p3. Each unload overlaps the next load. You
can give your own test program with ``--program`` (steps ``shift N``,
``scan_en VALUE NS``, ``dead`` and ``capture``, one a line).

The expected response comes from the synthesized netlists of both levels.
Every register is set by name to the value that the pattern shifted into
it, taking the inverted column of the chain files into account, and one
capture cycle with the same stagger is run. The off-chain flops without
reset are set to 0, because their SI is tied low and scan_en selects it
in shift. Both simulations give every SRAM the same seeded contents and
read word 1 ns before the capture edges, since the SRAM model leaves its
read port unknown after a cycle without a read. Every captured bit is
compared, and an unknown value in the routed netlist counts as a
difference. A bit whose expected value is unknown is listed as not
compared.

The harness fails the run when scan_en changes outside 1 ns to 5 ns after
an edge of scan_clk_p3, when any scan clock rises less than 12 ns after
that edge, or when scan_en is not 1 at a shift edge and 0 at a capture
edge. ``make capture_sim_cases`` shows these checks and the comparison
failing on a small case.

Power
-----

The block has one supply, VDD with its ground VSS, and no power domains.
Drop figures are given as a share of the 0.7 V typical supply.

The grid was designed for bumps on a 50 um grid over the whole outline,
with VDD and VSS alternating in a checkerboard on M9, so each rail's
nearest bumps are 71 um apart. The array is centred on the outline, 7
columns by 5 rows (18 VDD and 17 VSS bumps). The bump nearest the
lower-left corner is VDD, centred at (20.192, 24.5) um. Each bump is
modelled by feed points 5 um apart on the four M9 straps of its net under
a 20 um pad. The M8 and M9 straps are 1.4 um wide at 5 um for each net.
The feed points are listed in ``signoff/cau_top.bumps.toml``. If your bumps
differ in pitch, pattern or position, the drop results do not hold for
your package.

The static drop limit is 3% per rail. It is shared as 2.5% for the top,
from the bumps to the partition pins, and 0.5% inside a partition,
because their drops add at a partition's cells. It is judged in the
functional case (1.25 times the peak of the sustained workload) and in
five shift cases, each with one group's shift edge alone. The power
guide "Power integrity" gives the method, and the targets table of the
README gives the results.

The SRAM powers are estimates, since the kit's models carry no power:

=================== ======= ============ ===========
macro               count   active       idle
=================== ======= ============ ===========
fakeram_256x128     20      4 mW each    0.2 mW each
fakeram_256x64      5       2.5 mW each  0.2 mW each
=================== ======= ============ ===========

The functional case takes every SRAM as active (92.5 mW in all, before
the factor of 1.25), and the shift cases take them as idle.

Spare cells
-----------

The top holds 235 spare cells for metal-only ECOs, about 1% of its
cells: 188 gates and flops and 47 tie cells, in seven clusters beside the
logic that they would mend. Every spare is placed FIXED and is
dont_touch, every input is tied low by a TIELOx1 of its own cluster
(the flops' clock and data pins too), every output is open, and no spare
is on a scan chain or a clock tree. A metal-only change disconnects a
spare's inputs from its tie and wires them, and its output, to the logic.
ASAP7 has no two-input multiplexer, so the mux2 spares are AO22x1, which
forms one with a spare inverter on the select.

=========== ===================== ===== ===== ===== ===== ===== ====== =====
cluster     centre (um)           INVx1 NAND2 NOR2  AO22  BUFx2 DFFHQN TIELO
=========== ===================== ===== ===== ===== ===== ===== ====== =====
spine       (35.0, 123.6)         6     6     6     4     4     6      8
gather      (269.2, 106.9)        6     6     6     4     4     6      8
affinity    (144.5, 135.0)        6     6     6     4     4     6      8
normalizer  (247.3, 121.7)        6     6     6     4     4     6      8
ahb         (176.8, 242.2)        4     4     4     2     2     4      5
tap         (208.6, 109.4)        4     4     4     2     2     4      5
mbist       (208.4, 121.9)        4     4     4     2     2     4      5
=========== ===================== ===== ===== ===== ===== ===== ====== =====

All cells are of the LVT flavour. ``views/cau_top/spare_cells.tsv`` lists
every spare with its cell and its position (x and y of its origin, in um),
as the layout placed it. Its status column says whether the cell is still a
spare or is used by revision 2 (15 cells, ``used``). A used spare keeps its
place and its cell, and no longer its ties.

Revision 2
----------

Release 1.4 made revision 2 of the block as a metal-only ECO on the
release 1.3 layout.
Every cell and all fill stand where 1.3 placed them, the LEF is unchanged,
and only M1 to M4 and the vias V1 to V3 differ. Only these masks change
(``make mask-diff``, shapes in one GDS and not the other):

====== ====== ============= ============= =========
layer  GDS    shapes in 1.3 shapes in 1.4 changed
====== ====== ============= ============= =========
M1     19/0   4,201,904     4,201,954     194
V1     21/0   5,022,829     5,022,859     174
M2     20/0   2,344,306     2,344,475     519
V2     25/0   1,077,670     1,077,764     210
M3     30/0   1,661,643     1,661,985     524
V3     35/0   435,252       435,424       188
M4     40/0   779,141       779,357       236
====== ====== ============= ============= =========

The new logic uses 15 spares: 13 gates and the flop of the ahb cluster,
which is REFUSED, and one AO22x1 of the tap cluster for bit 28 of IDCODE.
The ahb cluster keeps one INVx1, two BUFx2, three DFFHQNx1 and five
TIELOx1, and the other clusters keep all their spares, 220 cells in all.
No gate of the 1.3 netlist was left without a load, so none joined the
spares.

REFUSED (spare_ahb_dff_1) is clocked from the clk_fabric leaf that
clocks u_ahb_regs.busy and u_ahb_regs.underrun. It sits on chain 0 of the
top's group between those two flops, through a scan multiplexer built
from a spare AO22x1, so the top's chain segments are now 810, 810, 809,
810, 809, 810, 809 and 810 flops for chains 0 to 7. The new flop inverts
as every chain flop does, so scan_out[0] now comes out inverted.
``build/cau_top/eco_rev2/scan_chains.tsv`` is the chain file of the 1.4
top.

Signal integrity
----------------

The block was routed without the router's repair against switching
neighbours, and its sign-off times no crosstalk. The extraction gives 57%
of the top's data wire capacitance and 24% of its clock wire capacitance
as coupling to other nets. Release 1.5 is the 1.4 top after a
signal-integrity ECO that sizes 30 drivers in place and routes 47 victims
again under the rule SI_2S, which the DEF carries in its NONDEFAULTRULES
section: the layer's own width, twice its spacing, on M1 to M7, with the
victims kept on M4 to M7. No cell is added and no clock net changes.
Every layer may change under the sized cells, M1 to M7 on the rerouted
nets; ``make mask-diff-si`` tabulates the 1.4 and 1.5 GDS layer by layer.

Three estimates are made by ``make final-checks``:

============== ============================================ ======================
estimate       what it does                                 bar
============== ============================================ ======================
coupling,      the sign-off's SPEF read with each coupling  every path with a top
2x/0x          capacitor twice for late arrivals and not    net at least 0 ps, SS
(make          at all for early ones, top alone and flat,   and FF, every mode;
crosstalk)     every mode at SS and FF; make                paths inside a
               crosstalk_split scales clock and data        partition reported
               nets apart
windowed       the router's own crosstalk terms, aggressors every path at least
(make          counted where their windows meet the         0 ps, top, partition
crosstalk-     victim's                                     and flat
windowed)
glitch         peak on the clock, reset, test and TAP nets  25% of VDD
(make          by charge sharing against the holding
glitch)        driver, every aggressor switching together
============== ============================================ ======================

On release 1.5 all three fail their bars (signoff/pending):

* Under the 2x/0x estimate, hold fails on every mode and corner, worst
  -35.7 ps flat in func at FF, because the loss is on the clock trees
  (crosstalk-3), which the ECO left alone once routing them again moved
  their latencies. Setup fails on eight ends, worst -26.1 ps from
  u_part3's lockup latch to ``scan_out[7]``, against -114.7 ps on 1.4.
* The windowed estimate cannot be made: the router's terms give the same
  slack with every coupling of the read SPEF grounded.
* Six nets peak above 25% of VDD, worst 44.6% on the core reset's two
  branches into the partitions' ``rst_n``, whose 13.5 fF stub inside the
  partition sets the peak.

Note that each is an estimate and not a bound. The 2x/0x factors assume
neighbours with slews comparable to the victim's that switch at the worst
moment, and they also slow the capture clock on the late side, which
flatters setup. The glitch estimate sums every aggressor in one direction
and charges the whole net through the resistance to its farthest
receiver, and it leaves out the receiver's noise immunity. If your flow
times crosstalk, time the block flat with its own extraction, which
carries the coupling capacitors. The records "crosstalk-2",
"crosstalk-3", "crosstalk-windowed-1", "glitch-1" and "si-eco-1" in
``runs/`` give the methods and figures. To repeat an estimate on a later
layout, set ``CROSSTALK_TOP`` or ``GLITCH_TOP`` and the SPEF folders.

Known limits
------------

* The SRAMs have a typical timing view only. The constraints derate their
  delays by 10% instead of 5% at every corner, so timing through them is
  an estimate.
* The SRAM powers above are estimates, and so is every drop figure that
  rests on them.
* The kit's SRAMs have no layout, so the GDS refers to fakeram_256x64 and
  fakeram_256x128 without defining them.
* The kit's extraction rules hold one model, so the parasitics of the
  three corners are the same. Only the cells change with the corner.
* The sign-off's DRC checks a sample of the windows of each die, not the
  whole layout.
* The reference pins of the hand-off constraints belong to this layout.
  After any change to the block, an ECO included, they must be written
  again.
* The multicycle on scan_en holds only for a test program with the dead
  cycles of the scan protocol. The capture simulation asserts them for its
  own test program, but your tester's program must keep them too.
* The capture simulation runs without delays, so it checks the captured
  values and the stagger order, not timing.
* The stagger leaves 500 ps of each 2 ns step for insertion differences,
  skew and OCV.
* When a pixel's weights are used cannot be fixed to the cycle, because
  the affinities cross from clk_fabric. Weights accepted at least 64 core
  cycles (71.1 ns) before the pixel's cost beat are always used.
* A START or affinity beat taken at the clk_fabric edge that first
  samples either reset low is lost with the pass.
* agg_data is not specified before the first beat after reset.
* The README lists the sign-off's open items, and its targets table gives
  every figure that depends on the final layout, such as slacks, skew and
  drop.

Release 1.7
-----------

Release 1.7 is revision 2 as the interface specifies it. It is the 1.6
layout with a functional ECO of 19 cells, so its outline, pins, pin order
and LEF are 1.6's, and the partition's views are 1.6's. Its views are
committed in ``views/1.7/cau_top`` and ``views/1.7/cau_part`` and built in
``build/handoff-1.7`` (``make handoff`` and ``make views`` with
``HANDOFF_DIR=build/handoff-1.7 VIEWS_DIR=views/1.7``, as ``make signoff``
runs them). The top's timing views add setup and hold arcs of rst_core_n
against clk_fabric beside those against clk_core, since the fabric side
takes the pin at its next edge. The routing notes and the estimates'
figures below hold for 1.7, whose new reset legs carry QUIET_S3.

Release 1.6
-----------

A 1.6 part reads the same ID (0x43415502) and IDCODE (0x1CA00001) as a
1.5 part: both are revision 2, and 1.6 changes the layout only. Its
outline, pins and pin order are those of every top since release 1.2, so
it drops into the same floorplan. Its views are committed in
``views/1.6/cau_top`` and ``views/1.6/cau_part`` and built in
``build/handoff-1.6`` (``make handoff`` and ``make views`` with
``HANDOFF_DIR=build/handoff-1.6 VIEWS_DIR=views/1.6``, as ``make signoff``
runs them). The views of releases 1.2 to 1.5 stay in ``views/cau_top`` and
``views/cau_part``. The partition's rst_n pin now loads its input buffer
alone: about 1 fF in its Liberty views, against 15 fF before.

Routing rules. The top's nets carry these non-default rules, each a
multiple of the layer's own spacing at its own width, on M2 to M7, and the
nets under a rule are held to M4 to M7 beyond pin access:

=========  =======  ===============================================
rule       spacing  nets
=========  =======  ===============================================
CLK_S3     3x       clock trunk and branch nets
CLK_S2     2x       clock nets at register, SRAM, partition and
                    clock gate clock pins
QUIET_S3   3x       the reset tree (from rst_core_n, rst_fabric_n
                    and trst_n), the reset and scan_en branches into
                    the partitions
SIG_S2     2x       scan_en nets over 60 um, test_mode, the TAP
                    inputs and the lockup latches to scan_out
=========  =======  ===============================================

The buses into and out of the partitions carry no rule, because M6 is the
only layer that runs along the band over the SRAM row and could not hold
them at wider spacing. Their drivers, and those of every other net over
40 um, are at least BUFx4 or INVx3. The class table is
flow/cau_top_16/rule_classes.tsv.

Clock structure. clk_core enters on the west edge and passes its root
buffers to the shift-group clock multiplexers, the partitions' delay pads
and each group's tree. The top's core registers are clocked about 613 ps
after the port at SS, to match the partitions' registers, which see their
clock pin at about 430 ps and their own tree of 150 to 206 ps behind it.
The worst launch path has 16 cells, of which the multiplexer and the clock
gates are function and the rest the tree and its balancing delay
(runs/si-layout-plan.rst).

What the estimates leave out. The coupling estimate (couplings twice on
the late side and not at all on the early side) times no windows, slews
of neighbours or logic correlation, and the router's windowed terms do
not read the extraction's couplings, so no windowed figure is given. The
glitch estimate sums every aggressor at once, charges the whole net
through the resistance to its farthest receiver and leaves out the
receivers' noise immunity. Under the estimate, hold of the 1.6 top fails
by up to 33 ps flat at FF, mostly on the partitions' cost outputs into the
gather and at the affinity SRAMs' pins, and four scan_en branches peak at
26 to 35% of VDD (signoff/pending). If your flow times crosstalk, these
are the paths to look at first.
