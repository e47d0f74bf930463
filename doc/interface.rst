Cost-aggregation unit interface
===============================

This is what the SoC sees of the cost-aggregation unit at its ports and
registers. It is complete enough to verify the unit from. The function,
the clocks and the resets are described in the specification. This
document specifies revision 2 of the unit alone, as release 1.7 delivers
it. Revision 1 is no longer delivered (Revisions).

Ports
-----

============== ====== ====== ============== ===============================================
port           dir    bits   clock          use
============== ====== ====== ============== ===============================================
clk_core       in     1      (clock)        core clock, 900 MHz, west edge
rst_core_n     in     1      asynchronous   core reset, active low
cost_valid     in     1      clk_core       cost beat valid
cost_data      in     512    clk_core       disparity d in bits 8d+7:8d
agg_valid      out    1      clk_core       aggregated beat valid
agg_data       out    512    clk_core       disparity d in bits 8d+7:8d, east edge
clk_fabric     in     1      (clock)        fabric clock, 500 MHz, north edge
rst_fabric_n   in     1      clk_fabric     fabric reset, active low, released
                                            synchronously
aff_valid      in     1      clk_fabric     affinity beat valid
aff_ready      out    1      clk_fabric     affinity beat accepted when both are high
aff_data       in     64     clk_fabric     pixel 2j in bits 31:0, pixel 2j+1 in 63:32
hsel .. hresp  mixed  (AHB)  clk_fabric     AHB-Lite slave: hsel, haddr[11:0],
                                            htrans[1:0], hwrite, hsize[2:0], hburst[2:0],
                                            hprot[3:0], hmastlock, hwdata[31:0], hready,
                                            hreadyout, hrdata[31:0], hresp
tck            in     1      (clock)        JTAG clock, 50 MHz, south edge
tms, tdi       in     1      tck            JTAG
tdo            out    1      tck falling    JTAG data out
tdo_en         out    1      tck falling    high while tdo drives (Shift-IR, Shift-DR)
trst_n         in     1      asynchronous   TAP reset, active low
test_mode      in     1      static         1 in scan shift and capture
scan_en        in     1      scan clocks    1 in scan shift, 0 at the capture edges;
                                            changes only in a dead cycle ("Integration
                                            notes", Scan protocol)
scan_clk_top   in     1      (clock)        shift and capture clock of the top group
scan_clk_p0..3 in     1      (clock)        shift and capture clock of u_part0..u_part3
scan_in        in     8      scan_clk_top   chain inputs
scan_out       out    8      scan_clk_p3    chain outputs
============== ====== ====== ============== ===============================================

Cost and aggregated streams
---------------------------

Both streams are valid-qualified and have no backpressure. A cost beat
is one pixel of 64 costs. Within a pass, beat i is pixel i mod L of line
i div L, where L is the line length of the pass (see Passes in the
specification).

* A beat is accepted when cost_valid is high, a pass is armed, and the
  previous accepted beat is at least two cycles earlier.
* Every accepted beat appears on agg_valid and agg_data exactly 14
  clk_core cycles later.
* A beat in the cycle right after an accepted beat is dropped and sets
  STATUS.DROPPED. So is a beat while no pass is armed: before the START
  snapshot has reached the core side, which it does before LINE0_READY
  sets, and after the pass's last beat.
* A beat while the core side is in reset is ignored, with no flag. The
  core side is in reset while rst_core_n is low, for three cycles after it
  rises, and while the cross-domain logic is held by rst_fabric_n.
* agg_data holds the last beat's value between beats.

Affinity stream
---------------

The affinity stream is a valid/ready stream on clk_fabric. A beat is
taken at a clock edge where aff_valid and aff_ready are both high. Each
beat holds two pixels of the same line. Beat j of a line carries pixel 2j
in bits 31:0 and pixel 2j+1 in bits 63:32, and each pixel's 32 bits hold
a0 (self) in 7:0, a1 (left) in 15:8, a2 (up) in 23:16 and a3
(upper-left) in 31:24. A line takes ceil(L/2) beats, and a new line
always starts a new beat. For an odd L the upper half of the line's last
beat is ignored.

aff_ready is high only while all of these hold:

* a pass is running on the fabric side (STATUS.BUSY = 1);
* fewer than N*ceil(L/2) beats of this pass have been taken;
* the affinity FIFO has room;
* no clk_fabric edge since the START has sampled rst_fabric_n or
  rst_core_n low, and the core side is out of reset.

aff_ready is the output of a clk_fabric register and does not wait for
aff_valid. After power-up it is unknown until the first clk_fabric edge
with rst_fabric_n low. It rises at the earliest in the cycle after the data phase of
the accepted START write. It falls at the first clk_fabric edge that
samples rst_fabric_n or rst_core_n low, and stays low while the reset is
low and after it rises, until the data phase of the next accepted START.
A beat offered in the cycle in which either reset falls, while aff_ready
is still high, is taken at that edge and lost with the pass. The core
side enters reset only after that edge (specification, section Resets).

Registers
---------

The registers sit on a 32-bit AHB-Lite slave on clk_fabric, at offsets of
haddr[11:0].

====== ================ ========= =========== =====================================================
offset name             access    reset       fields
====== ================ ========= =========== =====================================================
0x000  ID               RO        0x43415502  identification ("CAU", version 2)
0x004  CTRL             WO        0           bit 0 START: writing 1 starts a pass unless
                                              the START is refused. Reads 0.
0x008  STATUS           RO, W1C   0           bit 0 BUSY (RO), bit 1 LINE0_READY (RO),
                                              bit 2 DROPPED (W1C), bit 3 UNDERRUN (W1C),
                                              bit 4 CORE_READY (RO), bit 5 REFUSED (W1C)
0x00C  WIDTH            RW        1280        bits 10:0, image width in pixels
0x010  HEIGHT           RW        800         bits 10:0, image height in pixels
0x014  DIRECTION        RW        0           bits 1:0: 0 left to right, 1 right to left,
                                              2 top to bottom, 3 bottom to top
0x018  UNDERRUN_COUNT   RO        0           bits 20:0, pixels of the current or last pass
                                              that used the default weights
====== ================ ========= =========== =====================================================

Bits not listed read 0 and ignore writes. Other offsets read 0 and
ignore writes, with an OKAY response.

STATUS fields:

=============== =========================================================================
field           meaning
=============== =========================================================================
BUSY            set when START is accepted, cleared when the pass ends (specification,
                section Passes) or by a reset of either domain
LINE0_READY     all beats of line 0 of the current pass are in the affinity buffer;
                cleared when START is accepted
DROPPED         a cost beat was dropped since the flag was last cleared
UNDERRUN        a pixel used the default weights since the flag was last cleared
CORE_READY      both domains are out of reset, so a START can be accepted
REFUSED         a START was refused since the flag was last cleared by a W1C write or
                by rst_fabric_n
=============== =========================================================================

DROPPED and UNDERRUN are reported by the core side over a handshake, so
they appear some cycles after the event (at most 40 core cycles plus 10
fabric cycles). LINE0_READY sets within the same bound after the last
beat of line 0 is taken, and BUSY clears within it after the pass ends.
UNDERRUN_COUNT follows the pass in the same way. It is final when BUSY
clears, and DROPPED and UNDERRUN then include every event of the pass.
UNDERRUN_COUNT is cleared when START is accepted.

Starting a pass
~~~~~~~~~~~~~~~

A START is accepted when BUSY is 0, CORE_READY is 1, and the line length
and line count that WIDTH, HEIGHT and DIRECTION give both lie between 16
and 1280. Otherwise it is refused. A refused START gets an OKAY response
with no wait state like any other write, starts nothing and sets REFUSED.
The response is the same either way, because the SoC's bus treats ERROR
as a fault of the master and a START can meet the end of a pass or a
reset. To learn whether a START was taken, clear REFUSED before the write
and read STATUS after it.

Bus behaviour
~~~~~~~~~~~~~

* Only word transfers are supported. A transfer with hsize other than 2
  gets an ERROR response, and a write of that size has no effect. No
  other transfer gets ERROR.
* An OKAY transfer has no wait state (hreadyout stays high).
* An ERROR response takes two cycles: hreadyout low with hresp high, then
  hreadyout high with hresp high. It has no other effect.
* IDLE and BUSY transfers, and cycles with hsel low, get OKAY and do
  nothing. hprot, hburst and hmastlock are ignored.
* A write takes effect at the end of its data phase, so a read in the next
  transfer sees it.
* While rst_fabric_n is low the slave drives hreadyout high and hresp low
  and takes no transfer. It takes a transfer in the first cycle after
  rst_fabric_n rises.

Where requests meet
~~~~~~~~~~~~~~~~~~~

============================================== ==================================================
case                                           outcome
============================================== ==================================================
START while BUSY, also in the data phase at    OKAY, REFUSED set, the running pass is not
whose end BUSY clears                          affected
START while CORE_READY = 0                     OKAY, REFUSED set, no pass
START with L or N outside 16 to 1280           OKAY, REFUSED set, no pass
START with hsize other than 2                  ERROR, no pass, REFUSED unchanged
write of CTRL with bit 0 = 0                   OKAY and no effect, in every state
STATUS read in the transfer right after an     reads BUSY = 1
accepted START
STATUS read in the transfer right after a      reads REFUSED = 1
refused START
START accepted while REFUSED = 1               the pass starts, REFUSED stays 1
write of STATUS with bit 5 = 1                 REFUSED cleared
START refused in the transfer right after a    REFUSED = 1
W1C of REFUSED
W1C of REFUSED in the transfer right after a   REFUSED = 0
refused START
write of WIDTH, HEIGHT or DIRECTION while BUSY stored, used by the next START; the running pass
                                               keeps its snapshot
W1C write to STATUS in the same cycle as a     the flag stays set: the new event wins
new DROPPED or UNDERRUN report
cost beat one cycle after an accepted beat     dropped, DROPPED set
cost beat before the START snapshot reaches    dropped, DROPPED set
the core side, or after the pass's last beat
cost beat while the core side is in reset      ignored, no flag
affinity beat offered before START or after    not taken (aff_ready low)
the pass's last affinity beat
affinity beat offered in the cycle in which    taken at the edge that samples the reset, then
rst_fabric_n or rst_core_n falls, with         lost with the pass; aff_ready low from that edge
aff_ready high
affinity beat of a pixel whose cost beat has   taken and discarded
already used the defaults
rst_core_n alone during a pass                 the pass ends: BUSY clears, the FIFO empties, no
                                               more output; WIDTH, HEIGHT, DIRECTION and
                                               REFUSED keep their values, LINE0_READY,
                                               DROPPED, UNDERRUN and UNDERRUN_COUNT clear
START during rst_core_n alone                  OKAY, REFUSED set, no pass, once a clk_fabric
                                               edge has sampled the pin low (CORE_READY = 0);
                                               a START whose data phase ends at that edge is
                                               accepted and lost with the pass
rst_fabric_n alone during a pass               the pass ends on the core side too; registers
                                               return to their reset values, REFUSED = 0
AHB transfer in the first cycle after          taken normally
rst_fabric_n rises
START with its address phase in the first      OKAY, REFUSED set, no pass (CORE_READY is still
cycle after rst_fabric_n rises                 0)
cost beat in the first cycle after the core    ignored (the core side is still in reset for three
reset ends                                     cycles), then dropped with DROPPED until a START
============================================== ==================================================

JTAG
----

The TAP follows IEEE 1149.1. trst_n resets it asynchronously to
Test-Logic-Reset, as do five tck cycles with TMS high. Test-Logic-Reset
selects IDCODE. TDO changes on the falling edge of tck, and tdo_en is
high while TDO drives.

========== ============== ======= ==========================================================
IR code    register       bits    contents
========== ============== ======= ==========================================================
0001       IDCODE         32      0x1CA00001 (version field 1)
1000       MBIST_CTRL     8       bit 0 start, bits 5:1 group enable (bit 1 the top, bits 2
                                  to 5 u_part0 to u_part3), bit 6 clear results; reset 0;
                                  Capture-DR loads its value
1001       MBIST_STATUS   32      bits 24:0 fail bit of each macro (0 to 4 the top's, 5+5k
                                  to 9+5k those of u_partk), bit 25 done, bit 26 running,
                                  bits 31:27 read 0; read only
1111       BYPASS         1       
others     BYPASS         1       
========== ============== ======= ==========================================================

The IR is 4 bits and captures 0001. BIST starts on Update-DR of
MBIST_CTRL with start = 1 and at least one group enabled. It tests the
enabled groups in order, and sets done when the last one ends. The fail
bits stay until the next start, or until an Update-DR with clear results
= 1, which also clears done. A run takes 2,570 core cycles for each
enabled group after the start reaches clk_core, 12,850 for all five. An
Update-DR while BIST runs starts and clears nothing, though MBIST_CTRL
takes the new value. rst_core_n stops a run and clears the fail bits,
done and running.

Test-Logic-Reset stops a running BIST and clears MBIST_CTRL, done and
running, whether trst_n or TMS puts the TAP there. trst_n does so with or
without tck running. The fail bits found so far stay until the next
start. clk_core must run for the stop to take effect, which takes at most
6 core cycles.

Revisions
---------

Release 1.7 is the one release delivered. It is revision 2 of the unit,
and this document specifies revision 2 alone. Revision 1 (releases 1.0 to
1.3, ID 0x43415501, IDCODE 0x0CA00001) is no longer delivered, and
neither are releases 1.4 to 1.6, which read the ID and IDCODE of
revision 2.
