checks-rev2-1: scan, capture, reset and MBIST checks on the release 1.4 top
===========================================================================

Revision 2 reaches the routed 1.3 top as a metal-only ECO on spare cells
(interface document, Revisions). Four of the project's simulation checks
had to learn its changes before they could judge the 1.4 top. REFUSED is
held in spare_ahb_dff_1, a DFFHQNx1 without a scan pin, whose D comes from
the spare AO22 spare_ahb_mux2_0 acting as a scan multiplexer. The flop
joins chain 0 between u_ahb_regs.underrun and u_ahb_regs.busy. The ID
register and the IDCODE changed as well.

The checks ran with the scripts of 3a50516 on these files:

============================================== ================================
file                                           md5
============================================== ================================
1.4 top, build/cau_top/eco_rev2/6_final.v      6f46a616b81f5495ecdc7c31215e6679
1.4 top chain file, eco_rev2/scan_chains.tsv   67917cadb218dabe285a01e8d7c5b722
partition, eco_scan_en/6_final.v               fcb5e827c421e5bc20042dc946df628d
partition chain file, eco_scan_en              482f8a4808190df3df7f7ed4cbac319f
patched RTL's synthesis, cau_top_eco/cau_top.v 2aab735387d5e101c42c0ff214dcfbaa
partition synthesis, cau_part/cau_part.v       7d8b5fa7308b7c6a6121faab62748292
1.3 top, power_recovery/6_final.v              8921a791fe4636e8956d394a2ec31d35
============================================== ================================

Changes to the checks
---------------------

The chain tracer stopped at underrun's QN, because the next element hangs
on the D pin of a flop without a scan pin. It now follows a chain bit into
an AO22, AOI22, OA22 or OAI22 whose other inputs are on the scan_en tree,
found by tracing them back through buffers and inverters to the scan_en
port. The cell's function must pass the bit with scan_en high and block it
with scan_en low. Only then is the flop behind it taken as a chain element.
A cell on scan_en that does not pass the bit is named where the chain
stops.

The top's chain file is read from the top's layout folder where the ECO
wrote one, and from the stitch otherwise. The capture check accepts DFFHQN
chain flops and takes the reference name of REFUSED's flop from the ECO
stage's own variables (spare_ahb_dff_1 is u_ahb_regs.refused$_SDFF_PP0_).
The flop, the register and the chain entry must all exist, or the run
fails. TOP_FINAL_REVISION picks the reference, the ID and the IDCODE, and
the ECO stage sets it to 2 where it sets TOP_FINAL to its own top.

The reset check reads STATUS.REFUSED after every reset. On revision 2 it
sets REFUSED with a START refused for a line count of 8, sees the flag
kept through rst_core_n alone, and sees it cleared by rst_fabric_n held
for its minimum of 8 fabric cycles.

Results on the 1.4 top
----------------------

.. code-block:: text

   scan_shift_sim: chain 0: 1997 flops, 5 lockup latches, inverting, through cau_top > u_part0 > u_part1 > u_part2 > u_part3
   scan_shift_sim: chain 0:   cau_top (cau_top) 810 elements
   scan_shift_sim: chain 0:   1 flop(s) behind a scan multiplexer: spare_ahb_dff_1
   scan_shift_sim: chain 0: comes out after 1997 cycles, inverted
   capture_sim: chain flop spare_ahb_dff_1 of cau_top is u_ahb_regs.refused$_SDFF_PP0_ in the reference
   capture_sim: 63908 bits compared over 4 pattern(s) and 8 chains, 0 different, 0 not compared, 16 s in all
   RESET_CHECK read STATUS.REFUSED = 1 after rst_core_n alone
   RESET_CHECK read STATUS.REFUSED = 0 after rst_fabric_n alone
   MBIST_FINAL IDCODE 1ca00001

=================== =============================== ===============================
check               1.3 top (revision 1)            1.4 top (revision 2)
=================== =============================== ===============================
scan shift          chain 0: 1,996 flops, true;     chain 0: 1,997 flops, inverted;
                    top segment 809 elements        top segment 810 elements;
                                                    chains 1 to 7 unchanged; pass
capture             63,904 bits equal; pass         63,908 bits equal (15,977 a
                                                    pattern, 4 patterns); pass
reset, netlists     ID 0x43415501, IDCODE           ID 0x43415502, IDCODE
                    0x0CA00001, REFUSED reads 0;    0x1CA00001, REFUSED set, kept
                    pass                            and cleared as specified; pass
MBIST from the TAP  IDCODE 0x0CA00001; three BIST   IDCODE 0x1CA00001; three BIST
                    runs as expected; pass          runs as expected; pass
=================== =============================== ===============================

Chains 1 to 7 have 1,997, 2,000, 1,997, 1,996, 1,997, 1,996 and 1,997
flops on both tops. Chain 0 now matches the odd chains, and its parity
flips from true to inverted. Every flop after spare_ahb_dff_1 sees one more
inversion, including the partitions' segments of chain 0. The capture
check puts the chain file's inverted flags to use on every bit, so its
63,908 equal bits also confirm the flags that the ECO flipped. The
reset check of the patched RTL (make reset_check_eco) passes with the same
REFUSED sequence. Each run took less than 20 s with 4 threads.

Bad cases
---------

=============================================== =======================================================
case                                            failure seen
=============================================== =======================================================
small case, AO22 selects swapped                m0 does not pass A2 to Y with scan_en high; chain 0 lost
1.4 top, spare_ahb_mux2_0 A1 and B1 swapped     chain 0 stops after 571 flops at that multiplexer;
                                                scan_out[0] holds x
1.4 top, no reference name for spare_ahb_dff_1  1 chain flop is not a register of the reference
1.4 top, spare_ahb_mux2_0/B2 on its spare tie   REFUSED (chain 0, position 571) expected 1, got 0 in
                                                patterns 0 and 2
1.4 top, spare_ahb_mux2_1/B1 on net1617         REFUSED unknown after power-up, and 1 after
                                                rst_fabric_n alone
1.4 top against IDCODE 0x0CA00001               IDCODE 1ca00001 after reset, not 0ca00001
1.3 top against IDCODE 0x1CA00001               IDCODE 0ca00001 after reset, not 1ca00001
=============================================== =======================================================

The reset case moves REFUSED's hold term off rst_fabric_n onto the
inverted scan_en that the neighbouring spare multiplexer takes on the same
pin. That net is high in function, so the flag keeps any value through
the reset:

.. code-block:: text

   RESET_CHECK ERROR at 35.300 ns: REFUSED is unknown after power-up (STATUS 000000X0)
   RESET_CHECK ERROR at 1025.300 ns: REFUSED is 1 after rst_fabric_n alone, not 0

The earlier cases (make scan_shift_sim_cases, capture_sim_cases,
mbist_final_cases, reset_check_cases) still fail as they must, and the RTL
reset check of revision 1 passes.

Not run
-------

The other checks of make final-checks (flat timing, clock report, IR
cases, census, placed and spare checks, hand-off views) were not run on
the 1.4 top here. The capture check does not exercise REFUSED's reset,
because rst_fabric_n is held high in scan; the reset check covers it. A
reset of rst_fabric_n shorter than its minimum was not tried.
