bench-tap-1: IDCODE after a TMS reset
=====================================

Test-Logic-Reset selects IDCODE, whether trst_n or five tck cycles with
TMS high put the TAP there (the interface, section JTAG). The bench
entered Test-Logic-Reset by TMS only ahead of MBIST reads, each of which
loads its own instruction first, so no run read the data register
straight after a TMS reset.

The fault
---------

In rtl/cau_tap.sv the Test-Logic-Reset branch of the instruction
register was emptied (line 95, ``ir <= IR_IDCODE;`` made ``;``), in a
scratch clone of 676ae99. The IR then keeps its last instruction through
a TMS reset, and only trst_n selects IDCODE. Both benches passed:

======================================================== =====================
run (``--only design,bench``)                            result with the fault
======================================================== =====================
top bench on rtl/ (signoff/cau_top.toml)                 22 of 22 items pass
revision 2's bench on its patched RTL (cau_top_eco.toml) 22 of 22 items pass
======================================================== =====================

The test
--------

The mbist run of revision 2's bench (eco/resets_tb.patch, 02e6c62) now
ends with three TMS resets. Each is followed by one cycle in
Run-Test/Idle and a 32-bit DR scan with no IR scan, which must read the
IDCODE:

* BYPASS loaded, TMS reset from Run-Test/Idle;
* MBIST_STATUS loaded, TMS reset from Shift-DR after four bits;
* MBIST_CTRL shifted into the IR, its last bit with TMS high, so that the
  TMS reset passes through Update-IR and loads MBIST_CTRL on its way.

Results of ``--only design,bench`` on signoff/cau_top_eco.toml at
02e6c62:

* patched RTL as committed: 22 of 22 items pass (with the lock, 2 of 2);
  the twelve runs take 5.6 s of simulation together;
* patched RTL with the fault: the mbist run fails, the other 21 items
  pass:

.. code-block:: text

   ERROR 115604.290 ns: IDCODE 00000000 after Test-Logic-Reset by TMS from Run-Test/Idle with BYPASS, expected 1ca00001
   ERROR 116804.290 ns: IDCODE 0000001f after Test-Logic-Reset by TMS from Shift-DR with MBIST_STATUS, expected 1ca00001
   ERROR 117824.290 ns: IDCODE 00000000 after Test-Logic-Reset by TMS from Exit1-IR through Update-IR of MBIST_CTRL, expected 1ca00001
   test mbist: 3 errors, first: IDCODE 00000000 after Test-Logic-Reset by TMS from Run-Test/Idle with BYPASS, expected 1ca00001
   BENCH FAIL

``make bench-eco`` in ``make ci`` runs this bench, and make eco-src
copies rtl/cau_tap.sv with the fault into revision 2's sources, since no
patch touches that line.

Not changed
-----------

The top's bench on rtl/ (``make bench``) is tb/ as released, which stays
equal to the locked bench, and still passes with the fault. rtl/ as
committed holds revision 1 of the top, which is not delivered.
