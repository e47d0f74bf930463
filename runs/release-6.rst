release-6: release 1.5 from a clean clone (not finished)
========================================================

A clean clone of 95dd85a with an empty build folder, and the locked
limits and bench beside it, started ``make signoff SIGNOFF_ARGS=--release``
at 18:34. While the top's views were written, the clone was fast-forwarded
to 4c6f902, which adds the 1.5 top's rows of runs/signoff.csv (the record
check needs them) and changes documents only; no input of any stage
changed. The session ended before the run did, so its exit status is not
known.

What it showed:

.. code-block:: text

   SIGNOFF PASS cau_part_eco: 31 passed; not applicable: antenna, levels, faults

Every layout came out byte for byte equal to the working build's:

=================================== ==================================
layout (6_final.def)                md5
=================================== ==================================
cau_part of 1.0                     5c8be8a7c312f90c9e717142247b6c4d
cau_part of 1.2, after its ECO      6418092c90e17ec73dadf964b99e5e77
cau_top of 1.3, routed              fac885a974b9638285e6996478a48970
cau_top of 1.3, after its hold ECO  a4d277e08285f539d0702ef150344018
cau_top of 1.3, after its power     379f8ab68672464bca8574046c138f73
recovery
cau_top of 1.4, revision 2 ECO      711270504669c92b2e1dd42e20fb2d3b
cau_top of 1.5, signal-integrity    326059571e8c6d0ff617f5d2d97522fa
ECO
=================================== ==================================

The top's sign-off (signoff/cau_top_si.toml with --release) was running
when the session ended. Every check that had ended had passed: lock,
placement, grid, rebuilt, size, structure, frozen, design, equiv,
crossings, macros, parasitics, electrical, corners, slack, bench,
routing, rtl, coverage, power, lvs, gatesim and ir. mutants, clocks, sdc,
drc, levels, goals and record had not ended.

Its make final-checks had not started. On the working build of the same
layouts the top's sign-off passed and the project's checks gave the
results of checks-si-1, with the crosstalk, windowed and glitch checks
failing as signoff/pending lists. A first start at 49c04de was stopped
after 8 minutes, because the working build's grid check found the new
fill cells' supply pins open (fixed in 95dd85a).

CI (.ci/run with an empty HOME, 3 cores) passed in a fresh clone of
49c04de in 2,793 s.
