checks-si-1: sign-off and project checks of the 1.5 top
=======================================================

The working build of 95dd85a (the 1.5 top, build/cau_top/eco_si, DEF md5
32605957) was signed off with ``signoff run signoff/cau_top_si.toml -j 8
--record``, which wrote the configuration's rows of runs/signoff.csv
(4c6f902), and then ran ``make final-checks``. Its partition is the 1.2
partition, signed off in the same build (SIGNOFF PASS, 31 checks).

.. code-block:: text

   SIGNOFF PASS cau_top_si (lock, frozen against the 1.4 DEF with 19 sized cells
   moved, equiv and rtl against the patched RTL, the patched bench on the final
   netlist, goals: cells_added 0, cells_resized 30, cells_moved 19,
   nets_rerouted 153, placed_cells 22,693, cell_area_um2 3,714.4, power_mw 196.49)

=========================== ==================================================
figure                      1.5 top
=========================== ==================================================
setup at SS / hold at FF    +54.2 / +8.6 ps (every mode)
static drop, 1.0x           1.72%
hold share / SLVT share     3.34% / 0.19% (1,725 hold cells)
census                      85,126 instances in 9 classes
=========================== ==================================================

make final-checks passed scan shift through all 8 chains, the capture
simulation (63,908 bits), MBIST from the TAP (IDCODE 0x1CA00001), the reset
check, census, shares, the floorplan check, flat timing (every bar, the
agg_data output hold and scan_en into every group), crosstalk_split, and
the bad cases of each. These fail, as signoff/pending lists:

.. code-block:: text

   crosstalk: FAIL: 20 run sides under the bar of 0 ps on paths with a top-level net
   crosstalk_windowed: FAIL: 24 problem(s) and 26 run sides under 0 ps in 24 runs; the terms are blind to coupling in 24 runs
   glitch: glitch_flat: FAIL, exit 1 (glitch: FAIL: clknet_0__07524_ clock 25.33% of VDD at FF)

Under the estimate the worst figures are setup -26.1 ps flat and -9.9 ps
at the top (func, SS), and hold -35.7 ps flat and -25.7 ps at the top
(func, FF). Six nets peak above 25% of VDD, worst 44.6%.

The drop cases, the clock report, the spare and placed checks and the
hand-off checks were still running when this record was first written.
They were run again in a later session on the same working build, with
the same layouts, and passed: 18 drops within each level's limits
(functional case 1.392% of VDD at the top and 0.324% in the partition),
the clock report at SS and FF in func and shift, all 220 spare and tie
cells in place, the placed check, the hand-off constraints (12 mode and
corner pairs within 1.0 ps) and the 18 timing models, each with its bad
cases failing as they must. The clean-clone run release-7 ran them all
once more.
