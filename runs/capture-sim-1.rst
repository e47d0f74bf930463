capture-sim-1: scan capture of the release 1.1 netlists
=======================================================

The routed top of release 1.1 and its four partition instances ran the
scan protocol of "Integration notes", Scan protocol, in the simulator
(``make capture_sim_final``, commit 49952a0, 4 threads). Every captured
bit of every chain was compared with the synthesized netlists of both
levels, and all were equal.

Inputs
------

============================================== ================================
file                                           md5
============================================== ================================
routed top, build/cau_top/eco_ready/6_final.v  87135e255597b3b55e483ea201957372
routed partition, 6_final.v                    1f6cde1765c746589e33185e60dab1df
synthesized top, cau_top_eco/cau_top.v         f9f95d14ee6a9c5af62e5960530fa026
synthesized partition, cau_part/cau_part.v     7d8b5fa7308b7c6a6121faab62748292
top chain file, scan_chains.tsv                273e22923689c397a56b7f83d9246100
partition chain file, scan_chains.tsv          482f8a4808190df3df7f7ed4cbac319f
============================================== ================================

The test program shifts 2,000 cycles, the longest chain, then plays each of
four patterns as a dead cycle, a capture cycle, a dead cycle and 2,000 shift
cycles that unload it and load the next. scan_en changes 3 ns after the
edge of scan_clk_p3. The scan data come from seed 1.

Results
-------

.. code-block:: text

   capture_sim: chain 2: 2000 flops, true
   capture_sim: chain 3: 1997 flops, inverting
   capture_sim: reference registers: 15976 on the chains, 106 off the chains set to 0, 19 held in reset by trst_n
   capture_sim: netlist under test: 10000 shift cycles and 4 capture(s) with staggered clocks
   capture_sim: 63904 bits compared over 4 pattern(s) and 8 chains, 0 different, 0 not compared, 11 s in all
   capture_sim_final: PASS (capture_sim: PASS: 63904 captured bits of 4 pattern(s) equal the reference)

=========================== ==========
figure                      value
=========================== ==========
patterns                    4
captured bits per pattern   15,976
bits compared               63,904
bits different              0
bits not compared           0
run time, both simulations  11 s
=========================== ==========

The verdict and report are in build/checks/capture_sim_final, the
simulation logs in its work/dut and work/reference folders.

Unknown reference state
-----------------------

The first full run, with three patterns, left 43 bits not compared, among
them u_mbist.results and u_mbist.group_enable. The reference's model of
DFFASRHQNx1 reset only on a falling edge of RESETN, and trst_n is low from
time 0, so the TAP's MBIST_CTRL stayed unknown in the reference while the
kit's model in the routed netlist reset it. The model's output now follows
the reset level, and no bit is left uncompared.

============================= =============== ===============
run                           not compared    different
============================= =============== ===============
edge reset model, 3 patterns  43              0
level reset model, 4 patterns 0               0
============================= =============== ===============

Sensitivity
-----------

Three changed runs on the same netlists, with copies of the scripts outside
the checkout, show what the comparison sees:

* With the reference's capture edges in the reverse order (u_part3 first),
  1,208 bits differ, for example
  ``u_gather.g_slice[2].first_cost_slice[70]$_DFF_P_``, so the stagger
  order decides real captured values.
* Without the SRAM read words in the reference, 1,289 bits are unknown
  there. These bits depend on the read ports, and they are compared only
  because both simulations set the same word.
* With one AND2x2 of the routed partition (``_20774_``) changed to OR2x2,
  6 bits differ, for example ``u_part1/u_row_buffer.write_pending$_SDFF_PP0_``.

Bad cases
---------

``make capture_sim_cases`` (2 s) passes the small case and fails it as it
must:

.. code-block:: text

   capture_sim: capture_sim_tb: protocol: scan_en changes to 0 at 198.50 ns, 0.50 ns after the scan_clk_p3 edge, outside 1 ns to 5 ns
   capture_sim: capture_sim_tb: protocol: scan_clk_p0 rises at 202.00 ns, 2.00 ns after the scan_clk_top edge before the scan_en change at 201.00 ns, before the dead cycle ends at 12 ns
   capture_sim: mismatch: pattern 1, chain 3, position 6, u_part2/f3_0: expected 0, got 1
   capture_sim: mismatch: pattern 0, chain 5, position 3, u_part0/f5_1: expected 0, got 1

Not checked
-----------

* The simulation has zero delay apart from 20 ps on sequential outputs, so
  it checks function, chain order and the stagger order, not timing.
* The SRAM read words are set by the benches, so the behaviour of the real
  macro's read port after cycles without a read is not checked.
* The off-chain flops are taken as 0 after the load, from the tied SI that
  the stitch gives them. The TAP's flops without reset are loaded that way
  by four tck pulses with scan_en at 1, and the rest of the TAP is held in
  reset by trst_n. A capture with the TAP out of reset was not run.
* The partition of a later release with its ECO'd scan_en buffer has not
  been run. It goes in through PART_FINAL.
