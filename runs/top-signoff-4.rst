top-signoff-4: whole sign-off of the release 1.1 top
=====================================================

The whole sign-off ran with ``--record`` on the ECO'd top
(build/cau_top/eco_ready, make eco-ready-top) with its own configuration,
signoff/cau_top_eco.toml, at b92436e. The [frozen] check compares it with
the routed top of release 1.0 after its hold stage, and the levels check
reads the partition's whole run part-signoff-4.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed
   PASS  bench        22 of 22 items passed
   PASS  slack        96 of 96 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed
   figures: synth_cells=16035 cell_area_um2=5108.4 power_mw=199.23 setup_slack_ns=0.092604 hold_slack_ns=0.007518
            timed_endpoints=66071 exceptions=30 excepted_endpoints=14790 multicycles=3
   SIGNOFF FAIL cau_top_eco (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, faults, record

The one failure is the rebuilt check: the hand-off views of the ECO'd top
had not been written when the run started, so there was no built LEF to
compare. Every other check passed, and the figures were written to
runs/signoff.csv. The run that signs the release off is release-2.

============================== ============== ==============
figure                         top-signoff-3  top-signoff-4
                               (1.0)          (1.1)
============================== ============== ==============
setup, SS                      +69.4 ps       +92.6 ps
hold, FF                       +7.5 ps        +7.5 ps
static drop, 1.0x workload     1.73%          1.73%
power, workload at TT          199.2 mW       199.2 mW
cells of the top's own         5,108.3 um2    5,108.4 um2
timed endpoints                59,441         66,071
============================== ============== ==============

The worst setup path is no longer rst_fabric_n to aff_ready, which the ECO
removed, but the affinity buffer's read address into its end-of-line
compare. The endpoints grew with scan_en, which capture mode now times
into every SE pin of the top. The worst paths of func and mbist at SS and
FF, from scripts/signoff_paths:

.. code-block:: text

   func     SS     setup              92.6  u_aff_buffer.read_word[1]$_SDFFE_PP0P_/QN -> u_aff_buffer.read_end[20]$_SDFFE_PP0P_/D
   func     SS     output setup      105.2  u_part3/scan_out[1] -> scan_out[1]
   func     SS     output setup      112.8  u_part3/scan_out[4] -> scan_out[4]
   func     SS     hold               21.1  u_normalizer.magnitude[3][3]$_DFF_P_/QN -> u_normalizer.magnitude_sign[1]$_DFF_P_/SI
   func     SS     hold               23.1  u_aff_buffer.fetch_tag[3]$_DFF_P_/QN -> u_aff_buffer.word_tag[3]$_DFF_P_/D
   func     SS     hold               30.4  u_gather.g_slice[2].first_cost_slice[100]$_DFF_P_/QN -> u_gather.g_slice[2].second_cost_slice[101]$_DFF_P_/SI
   func     FF     output setup      248.0  u_part3/scan_out[1] -> scan_out[1]
   func     FF     output setup      254.2  u_part3/scan_out[3] -> scan_out[3]
   func     FF     output setup      254.9  u_part3/scan_out[4] -> scan_out[4]
   func     FF     hold                9.6  u_normalizer.magnitude[3][3]$_DFF_P_/QN -> u_normalizer.magnitude_sign[1]$_DFF_P_/SI
   func     FF     hold                9.8  u_gather.g_slice[2].second_cost_slice[18]$_DFF_P_/QN -> u_gather.g_slice[2].agg_data_slice[18]$_DFF_P_/D
   func     FF     hold               10.1  u_gather.g_slice[0].second_cost_slice[98]$_DFF_P_/QN -> u_gather.g_slice[0].second_cost_slice[96]$_DFF_P_/SI
