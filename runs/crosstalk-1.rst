crosstalk-1: coupling estimate of the release 1.3 top
======================================================

The router runs with its crosstalk repair turned off, and the sign-off
times no crosstalk. The top's 512-bit cost and agg buses run in long
parallel bundles across the band, so this run puts a figure on what
switching neighbours could cost. The requirements set no bar on it. The
result is an estimate, and every path that it makes fail is an open item.

What was run
------------

``make crosstalk`` ran at b990963 on copies of the signed-off release 1.3
build. Each of the 32 sessions of the router's timer had four threads, two
sessions at a time, and the whole target took 65 s.

=========================================================== ============ =========
input                                                       bytes        level
=========================================================== ============ =========
``6_final.v`` of ``build/cau_top/power_recovery``           2,764,992    top
``SS.spef`` and ``FF.spef`` of the top's sign-off run       37,010,275   top
``6_final.v`` of ``build/cau_part/eco_scan_en``             2,427,678    partition
``SS.spef`` and ``FF.spef`` of the partition's sign-off run 31,850,900   partition
``cau_part_slow.lib``, ``cau_part_fast.lib`` (top alone)    937,978      partition
``cau_top_MODE_slow.sdc``, ``cau_top_MODE_fast.sdc``        566,286      hand-off
=========================================================== ============ =========

The top's SPEF is the sign-off's extraction of the layout that it judged.
Its script read ``layout/final.odb``, written from the same
``6_final.def`` (equal SHA-256 in the sign-off report), with the kit's
``rcx_patterns.rules``. The sign-off extracts once and copies the file to
each corner, so ``SS.spef``, ``TT.spef`` and ``FF.spef`` are the same file
and the corners differ by their libraries alone.

Each level is timed at SS and FF in func, mbist, shift and capture, once
with every coupling capacitor grounded at 1x (the sign-off's reading) and
once with the estimate, 2x for late arrivals and 0x for early ones
(``read_spef -max`` and ``-min`` with ``-coupling_reduction_factor``). The
factors act per net, so setup sees slow data and a slow launch clock
against a fast capture clock, and hold the reverse. At the top alone the
partitions are their Liberty models, as in the sign-off, so couplings
inside them stay at 1x there. Flat, both levels' netlists and SPEFs are
read and the partition's SPEF is scaled too. The constraints are the
hand-off's with the environment's 5% OCV, driver and loads, and 10 ps of
hold uncertainty.

Coupling in the extraction
--------------------------

Both SPEFs hold coupling capacitors, each listed under both of its nets, so
no new extraction was needed. The extraction grounds couplings under
0.1 fF, which are written as 0 fF entries.

========= ======= ============= ============== ============== ==============
level     nets    coupled nets  ground (fF)    coupling (fF)  coupling share
========= ======= ============= ============== ============== ==============
top       24,371  23,981        27,283         35,069         56.2%
partition 23,692  22,777        11,355         11,864         51.1%
========= ======= ============= ============== ============== ==============

The top's cost and agg buses, followed through their repeaters from the
ports, the spine's and gather's registers and the partitions' pins, are
6,657 nets (4,051 cost, 2,606 agg), with 61.1% of their capacitance to
other nets. The shares below are of the net's wire capacitance in the SPEF,
without pin loads. The short stubs between hold buffers lead the list.

============ ===== ========== ============= =====
net          bus   total (fF) coupling (fF) share
============ ===== ========== ============= =====
net6649      cost  0.026      0.024         91.6%
net6703      cost  0.026      0.024         91.6%
net6743      cost  0.095      0.085         89.9%
net6421      cost  0.145      0.130         89.8%
net5551      agg   0.483      0.431         89.3%
net757       agg   0.412      0.366         89.0%
_06858_      agg   6.899      6.138         89.0%
net6493      cost  0.050      0.044         88.4%
net6960      cost  0.048      0.043         88.1%
_06859_      agg   7.689      6.773         88.1%
net1027      agg   0.729      0.641         88.0%
net1033      agg   0.700      0.613         87.6%
_06857_      agg   5.923      5.183         87.5%
net5225      cost  2.307      2.018         87.5%
_07141_      agg   14.917     13.032        87.4%
_07979_      cost  0.293      0.255         87.3%
net6628      cost  0.029      0.025         87.1%
net2472      agg   2.165      1.885         87.1%
net6552      cost  0.020      0.017         87.0%
net6645      cost  0.020      0.017         87.0%
============ ===== ========== ============= =====

By absolute coupling the largest are the long hops of the spine and the
gather, 22 to 23 fF each (net6079 on the cost side, net2432 and
``agg_data[312]`` on the agg side). ``_06857_`` to ``_06859_`` and
``_07141_`` are the wires from ``u_part2`` and ``u_part0``'s ``out_cost``
pins to their first hold buffer.

Reconvergence credit on the ports
---------------------------------

The router's timer gives no clock reconvergence credit to a port budget
that counts from a clock pin (``-reference_pin``), which every port of the
hand-off constraints does. Under the estimate that gap grows to the whole
late-early spread of the clock tree, and ``cost_data[509]`` failed hold by
-59.9 ps at the top in func at SS with 0.0 ps of credit. The script now
finds the last clock pin that the reference pin and the register's clock
pin share, and adds the late minus early arrival there, as the timer does
for a register pair. With it, the nominal reading of the top comes close
to the sign-off's own figures.

======= ====== ================ ================ ============== ==============
mode    corner setup, this run  setup, sign-off  hold, this run hold, sign-off
======= ====== ================ ================ ============== ==============
func    SS     +53.8 ps         +54.3 ps         +26.7 ps       +26.8 ps
func    FF     +241.8 ps        +263.8 ps        +7.1 ps        +9.0 ps
shift   SS     +226.0 ps        +221.4 ps        +26.7 ps       +26.8 ps
shift   FF     +451.3 ps        +449.3 ps        +8.0 ps        +8.6 ps
======= ====== ================ ================ ============== ==============

The 22 ps gap in setup at FF in func was not traced. The sign-off times
with OpenROAD on its own copy of the sequential library, from the source
constraints, where this run uses the router's timer and the hand-off
constraints. Flat at 1x, func SS gives +26.9 and +23.4 ps, as ``make
flat_timing`` does. The flat setup figures at FF and in shift are higher
than flat timing's, which counts the ports without the credit.

Results
-------

Worst slack in ps, with the number of failing setup and hold endpoints
under the estimate. The mbist rows equal the func rows, and capture
equals shift except for two hold endpoints at FF.

======= ====== ===== ======== ========= ====== ======= ======== ====== =========
mode    corner level setup x1 setup est change hold x1 hold est change failing
======= ====== ===== ======== ========= ====== ======= ======== ====== =========
func    SS     top   +53.8    -53.2     -107.0 +26.7   -29.9    -56.6  12 / 26
func    SS     flat  +26.9    -114.7    -141.6 +23.4   -29.9    -53.3  112 / 282
func    FF     top   +241.8   +202.1    -39.7  +7.1    -27.8    -34.9  0 / 605
func    FF     flat  +243.7   +190.6    -53.1  +5.3    -34.3    -39.6  0 / 779
mbist   SS     top   +53.8    -53.2     -107.0 +26.7   -29.9    -56.6  12 / 26
mbist   SS     flat  +26.9    -114.7    -141.6 +23.4   -29.9    -53.3  112 / 282
mbist   FF     top   +241.8   +202.1    -39.7  +7.1    -27.8    -34.9  0 / 605
mbist   FF     flat  +243.7   +190.6    -53.1  +5.3    -34.3    -39.6  0 / 779
shift   SS     top   +226.0   +187.6    -38.4  +26.7   -29.9    -56.6  0 / 62
shift   SS     flat  +228.9   +168.0    -60.9  +23.4   -29.9    -53.3  0 / 74
shift   FF     top   +451.3   +430.9    -20.4  +8.0    -27.9    -36.0  0 / 719
shift   FF     flat  +452.7   +419.2    -33.6  +5.3    -27.9    -33.3  0 / 839
capture SS     top   +226.0   +187.6    -38.4  +26.7   -29.9    -56.6  0 / 62
capture SS     flat  +228.9   +168.0    -60.9  +23.4   -29.9    -53.3  0 / 74
capture FF     top   +451.3   +430.9    -20.4  +8.0    -27.9    -36.0  0 / 721
capture FF     flat  +452.7   +419.2    -33.6  +5.3    -27.9    -33.3  0 / 841
======= ====== ===== ======== ========= ====== ======= ======== ====== =========

Under the estimate 118 setup endpoints and 436 hold endpoints fail in at
least one run. Setup fails in func and mbist at SS only. Hold fails in
every mode at both corners.

Failing paths
-------------

The paths are grouped by their start and end registers, with bit indices
and the partition instance (N) folded. "x1" is the same endpoint's slack
at 1x, or "> +150" where it was above the window that the script lists.
The net is the one on the path with the most coupling capacitance, with
its coupling share.

========= ======= ===== ================================================ ================================================= ============================
worst est x1      ends  from                                             to                                                most coupled net
========= ======= ===== ================================================ ================================================= ============================
-114.7    > +150  4     ``u_spine.out_weight[*]``                        ``u_partN/left_weight_q[*]``                      net4143 (9.6 fF, 77%)
-105.7    > +150  3     ``u_spine.g_out[*].out_cost_slice[*]``           ``u_partN/cost_q[*]``                             _07805_ (12.6 fF, 77%)
-62.1     > +150  6     ``u_core_reset_sync.u_sync.sync_later[0]``       ``u_partN/u_row_buffer.read_next[*]``             _07837_ (10.2 fF, 77%)
-53.2     > +150  3     ``u_pass_ctrl.pass_active``                      ``u_aff_fifo.read_gray[*]``                       net2238 (22.7 fF, 82%)
-26.7     +66.9   1     ``u_part3/scan_lockup_4``                        ``scan_out[4]``                                   net6043 (7.0 fF, 41%)
-11.5     +34.4   48    ``u_partN/up_weight_base[*]``                    ``u_partN/g_lane[*].u_lane.partial[*][*]``        u_part2/_01002_ (2.7 fF)
-11.2     > +150  2     ``u_pass_ctrl.pass_active``                      ``u_aff_fifo.read_binary[*]``                     net2238 (22.7 fF, 82%)
-11.0     +31.0   20    ``u_partN/u_row_buffer.above[*]``                ``u_partN/g_lane[*].u_lane.partial[*][*]``        u_part2/_08903_ (1.1 fF)
-9.4      +34.3   8     ``u_partN/self_weight_q[*]``                     ``u_partN/g_lane[*]...self_product[*]``           u_part1/net2436 (4.0 fF)
-9.2      +26.9   12    ``u_partN/cost_q[*]``                            ``u_partN/g_lane[*]...self_product[*]``           u_part1/_17598_ (0.4 fF)
-6.2      +28.0   4     ``u_partN/u_row_buffer.above[*]``                ``u_partN/g_lane[*]...upleft_product[*]``         u_part2/_10039_ (0.6 fF)
-3.6      +75.7   1     ``u_part3/scan_lockup_7``                        ``scan_out[7]``                                   net6045 (4.5 fF, 46%)
========= ======= ===== ================================================ ================================================= ============================

These are the setup failures, flat in func and mbist at SS. The first four
groups also fail at the top alone, into the partitions' pins, and so do
``u_core_reset_sync`` into ``u_partN/rst_n`` and ``u_part3/scan_out[4]``
to its port. Each path has several long wires, on which the coupling is
77% to 82% of the capacitance, behind small drivers.

========= ======= ===== ================================================ ================================================= ============================
worst est x1      ends  from                                             to                                                most coupled net
========= ======= ===== ================================================ ================================================= ============================
-34.3     +36.7   199   ``u_partN/out_cost[*]``                          ``u_gather.g_slice[*].first_cost_slice[*]``       _07141_ (13.0 fF, 87%)
-29.9     +40.8   1     ``u_core_reset_sync.u_sync.sync_later[0]``       ``u_gather.g_slice[0].first_cost_slice[3]`` SI    _06531_ (8.2 fF, 72%)
-27.9     +20.2   144   ``aff_data[*]``                                  ``u_aff_fifo.g_entry[*].entry_data[*]``           net4790 (4.9 fF, 60%)
-27.8     +14.7   1     ``u_aff_buffer.head_data[28]``                   ``u_gather.g_slice[0].first_cost_slice[43]`` SI   _03273_ (1.0 fF, 58%)
-22.6     +12.9   6     ``u_partN/bist_fail[*]``                         ``u_mbist.fail_all[*]``                           _07006_ (2.5 fF, 42%)
-21.2     +8.5    1     ``u_status_link.status_done``                    ``u_ahb_regs.busy``                               _06538_ (1.2 fF, 70%)
-21.0     +17.8   2     ``u_status_link.status_underrun_count[*]``       ``u_gather.g_slice[0].first_cost_slice[*]`` SI    _03934_ (3.3 fF, 55%)
-20.1     +19.4   2     ``u_aff_buffer.read_address[*]``                 ``u_aff_buffer.g_bank[*].u_sram`` ce_in           _08257_ (11.3 fF, 78%)
-20.0     +15.4   4     ``rst_fabric_n``                                 ``fabric_cross_rst_n``, ``u_ahb_regs`` sizes      rst_fabric_n (3.2 fF, 59%)
-19.7     +8.0    15    ``u_status_link.status_underrun_count[*]``       ``u_ahb_regs.underrun_count[*]``                  _12756_ (1.2 fF, 70%)
-19.2     +21.3   21    ``hwrite``, ``hwdata``, ``hready``, ``haddr``,   ``u_ahb_regs`` phase and size registers           net5338 (2.5 fF, 51%)
                        ``htrans``
-18.6     +16.2   1     ``scan_in[*]``                                   ``u_aff_fifo.beat_word[*]`` SI                    net3909 (5.1 fF, 34%)
-18.1     +12.3   6     ``u_aff_buffer.write_address``, ``read_address`` ``u_aff_buffer.g_bank[*].u_sram`` addr_in         _08429_ (7.8 fF, 70%)
-16.0     +10.8   1     ``u_status_link.acknowledge``                    ``u_status_link.u_acknowledge_sync.sync_stage1``  _06504_ (1.3 fF, 66%)
-18.4     +20.2   4     ``u_gather`` bus registers                       the next scan flop of the chain (SI)              _05026_ (0.2 fF, 28%)
-13.0     +10.4   2     ``u_spine.spine_line_start``, ``first_line``     ``u_spine.out_line_start``, ``out_first_line``    _06530_ (0.6 fF, 51%)
-12.7     +15.0   1     ``u_status_link.status_line0_ready``             ``u_ahb_regs.line0_ready``                        _06539_ (1.3 fF, 68%)
-10.6     +15.9   7     ``u_gather.g_slice[*].first_cost_slice[*]``      ``u_gather.g_slice[*].second_cost_slice[*]``      _13873_ (2.3 fF, 69%)
-12.3     +27.4   5     ``u_spine.in_flight``, ``u_aff_buffer``          ``u_normalizer``, ``u_spine``, ``u_aff_fifo`` SI  _05562_ (1.1 fF, 41%)
-4.4      +28.0   12    ``u_partN/g_lane[*].u_lane.loop_partial[*]``,    ``u_partN/g_lane[*]`` partial products (SI)       u_part2/_00478_ (0.3 fF)
                        ``u_partN/bist_data_q``
========= ======= ===== ================================================ ================================================= ============================

These are the hold failures. Most of them have a launch and capture clock
that part early in the tree, so the capture clock gains at 2x what the
launch clock loses at 0x, and the data path has too little delay to cover
it. The largest group is the agg bus back from the partitions into the
gather's first register, at FF in func and mbist (181 endpoints at the
top alone, 199 flat). The affinity inputs fail from their port budget in
shift and capture at FF.

``build/checks/crosstalk/summary.rst`` and ``failing_paths.tsv`` hold the
whole list, 2,572 rows over the 16 estimate runs. Each run's log lists the
nets of every failing path with the wire delay on the path.

Notes
-----

* The figures are an estimate, not a bound. A Miller factor of 0 to 2
  holds for neighbours with slews comparable to the victim's, and every
  neighbour is taken to switch against the victim at the same moment,
  without timing windows. A neighbour that switches more slowly than the
  victim can cost more than 2x. Nothing here is a sign-off figure.
* At the top alone the partitions are timed by their models, which carry
  the partition's own coupling at 1x.
* The nominal top at FF in func is 22 ps above the sign-off in setup. It
  was not traced.
* An endpoint whose slack at 1x is above +150 ps is shown as "> +150".
  ``u_aff_fifo.read_gray[2]`` is one of them. At 1x it has +206.2 ps, so
  the estimate moves it by 259 ps, on a path of two long nets (net2238 and
  net6221) behind an INVx5 and an INVx3.
* The router's timer hands Tcl path points that no longer name their pins
  after a search over many endpoints, and the first runs failed on it. The
  script now reads each failing path's nets from the text report.
* Crosstalk glitches on quiet nets, and the coupling of the SPEF's
  couplings under 0.1 fF, which the extraction grounds, are not counted.
