part-signoff-4: whole sign-off of the partition for release 1.1
================================================================

The partition's layout is that of release 1.0: make rebuilt it on this
machine from the inputs of 1.0, which are unchanged (md5 of 6_final.def
5c8be8a7c312f90c9e717142247b6c4d). What changed in its sign-off inputs
since part-signoff-3 are the hand-off views it compares (the scan-mode
models and [[rebuilt]] entries of models-1). Its constraints are those of
1.0: the capture mode keeps scan_en at 0, because the partition's scan_en
pin has no buffer (scan-en-1). The whole run with ``--record`` at 308b2be:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   figures: synth_cells=16941 die_area_um2=13610 cell_area_um2=2913.2 power_mw=39.99
            setup_slack_ns=0.029631 hold_slack_ns=0.005312 timed_endpoints=22395
   SIGNOFF PASS cau_part: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures equal part-signoff-3's: setup +29.6 ps at SS, hold +5.3 ps at
FF, drop 0.236%, 40.0 mW. The run folder build/signoff-runs/part is the one
that the top's levels check reads.
