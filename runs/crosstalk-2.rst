crosstalk-2: the coupling estimate on the 1.4 top
=================================================

``make crosstalk`` (part of ``make final-checks``) ran on the 1.4 top
(build/cau_top/eco_rev2, DEF md5 71127050) with the sign-off's extraction
of that top and the partition's of release 1.2, by the method of
crosstalk-1: coupling counted twice for late arrivals and not at all for
early ones, in every mode at SS and FF, the top alone and flat. It is an
estimate and not a bound, and the requirements set no bar on it.

The worst figures equal those of the 1.3 top to 0.1 ps in every run, since
the ECO added only 15 short nets and branches in the register slave's
corner and none of the failing paths runs through it. The list of failing
paths (build/checks/crosstalk/failing_paths.tsv) holds 2,618 rows, against
2,572 on the 1.3 top. The difference was not traced.

Worst slack by mode, corner and level, nominal (coupling x1) against the estimate (x2 late, x0 early), in ps.


=======  ======  =====  ========  =========  ======  =======  ========  ======  ===========
mode     corner  level  setup x1  setup est  change  hold x1  hold est  change  failing est
=======  ======  =====  ========  =========  ======  =======  ========  ======  ===========
func     SS      top    +53.8     -53.2      -107.0  +26.7    -29.9     -56.6   12 / 26
func     SS      flat   +26.9     -114.7     -141.6  +23.4    -29.9     -53.3   111 / 282
func     FF      top    +241.3    +199.3     -42.0   +7.1     -27.8     -34.9   0 / 604
func     FF      flat   +243.2    +187.8     -55.3   +5.3     -34.3     -39.6   0 / 778
mbist    SS      top    +53.8     -53.2      -107.0  +26.7    -29.9     -56.6   12 / 26
mbist    SS      flat   +26.9     -114.7     -141.6  +23.4    -29.9     -53.3   111 / 282
mbist    FF      top    +241.3    +199.3     -42.0   +7.1     -27.8     -34.9   0 / 604
mbist    FF      flat   +243.2    +187.8     -55.3   +5.3     -34.3     -39.6   0 / 778
shift    SS      top    +226.0    +187.6     -38.4   +26.7    -29.9     -56.6   0 / 74
shift    SS      flat   +228.9    +168.0     -60.9   +23.4    -29.9     -53.3   0 / 86
shift    FF      top    +451.3    +430.9     -20.4   +7.5     -27.9     -35.5   0 / 719
shift    FF      flat   +452.7    +419.2     -33.6   +5.3     -27.9     -33.2   0 / 839
capture  SS      top    +226.0    +187.6     -38.4   +26.7    -29.9     -56.6   0 / 74
capture  SS      flat   +228.9    +168.0     -60.9   +23.4    -29.9     -53.3   0 / 86
capture  FF      top    +451.3    +430.9     -20.4   +7.5     -27.9     -35.5   0 / 722
capture  FF      flat   +452.7    +419.2     -33.6   +5.3     -27.9     -33.2   0 / 842
=======  ======  =====  ========  =========  ======  =======  ========  ======  ===========

The figures above were made again by ``make crosstalk CROSSTALK_THREADS=2
CROSSTALK_JOBS=2`` at a52c3d3 (the scripts of crosstalk-3) on the same
layout (DEF md5 71127050) and the top's sign-off extraction in
``build/signoff-runs/top/parasitics``. Every worst figure and failing count
above is that run's, and its list of failing paths again holds 2,618 rows.
The 32 sessions took 3 min 18 s with two threads each, two at a time. An
earlier run at 319bc9b on an extraction of its own, by ``signoff run
signoff/cau_top_eco.toml --only parasitics`` from the same database, gave
the same summary and lists. That SPEF equals the sign-off's except for its
``*DATE`` line.

Failing paths
-------------

The failing ends of all 16 estimate runs are grouped by their start and
end, with the partition instance and the bit indices folded ([*]). A group
is named where it is one of the known hops, and otherwise carries its
folded start and end. "x1" is the worst end's slack at 1x, or "> +150"
where it was above the script's window. "ends" counts distinct end pins
over all runs, so an end counts once at the top alone (a partition pin) and
once flat (the register inside). The last column gives the failing ends per
run, where f, m, s and c stand for func, mbist, shift and capture. A path is
"internal" when its data path lies wholly inside one partition instance and
"barred" otherwise (crosstalk-3).

Setup fails in func and mbist at SS only:

=========  ======  ====  ========  ==========================================================================================  ==========================================================  =================================================
worst est  x1      ends  class     group                                                                                       worst end                                                   failing ends (f m s c = func mbist shift capture)
=========  ======  ====  ========  ==========================================================================================  ==========================================================  =================================================
-114.7     > +150  6     barred    spine weights into the partitions                                                           u_part0/left_weight_q[10]/D                                 f m SS: top 2, flat 4
-105.7     > +150  5     barred    spine costs into the partitions                                                             u_part3/cost_q[109]/D                                       f m SS: top 2, flat 3
-62.1      > +150  8     barred    core reset into the partitions                                                              u_part3/u_row_buffer.read_next[7]/D                         f m SS: top 2, flat 6
-53.2      > +150  5     barred    pass_active into the affinity FIFO read pointers                                            u_aff_fifo.read_gray[2]/D                                   f m SS: top 5, flat 5
-20.0      +66.4   1     barred    partition lockup latches to scan_out                                                        scan_out[4]                                                 f m SS: top 1, flat 1
-11.5      +34.4   48    internal  u_partN/up_weight_base[*] to u_partN/g_lane[*].u_lane.partial[*][*]/D                       u_part2/g_lane[2].u_lane.partial[0][21]/D                   f m SS: flat 48
-11.0      +31.0   20    internal  u_partN/u_row_buffer.above[*] to u_partN/g_lane[*].u_lane.partial[*][*]/D                   u_part2/g_lane[4].u_lane.partial[1][21]/D                   f m SS: flat 20
-9.4       +34.3   8     internal  u_partN/self_weight_q[*] to u_partN/g_lane[*].u_lane.g_partial[*].self_product[*]/D         u_part1/g_lane[5].u_lane.g_partial[1].self_product[19]/D    f m SS: flat 8
-9.2       +26.9   12    internal  u_partN/cost_q[*] to u_partN/g_lane[*].u_lane.g_partial[*].self_product[*]/D                u_part1/g_lane[5].u_lane.g_partial[0].self_product[19]/D    f m SS: flat 12
-6.2       +28.0   4     internal  u_partN/u_row_buffer.above[*] to u_partN/g_lane[*].u_lane.g_partial[*].upleft_product[*]/D  u_part2/g_lane[6].u_lane.g_partial[1].upleft_product[19]/D  f m SS: flat 4
=========  ======  ====  ========  ==========================================================================================  ==========================================================  =================================================

Hold fails in every mode:

=========  =====  ====  ========  ====================================================================================  =================================================  =============================================================================
worst est  x1     ends  class     group                                                                                 worst end                                          failing ends (f m s c = func mbist shift capture)
=========  =====  ====  ========  ====================================================================================  =================================================  =============================================================================
-34.3      +36.7  428   barred    partition outputs into the gather                                                     u_gather.g_slice[0].first_cost_slice[121]/D        f m SS: top 5, flat 242; f m FF: top 378, flat 428
-29.9      +40.8  40    barred    scan hops                                                                             u_gather.g_slice[0].first_cost_slice[3]/SI         f m s c SS: top 12, flat 12; f m FF: top 39, flat 39; s c FF: top 40, flat 40
-27.9      +20.2  389   barred    affinity stream into the affinity FIFO                                                u_aff_fifo.g_entry[1].entry_data[32]/D             s c SS: top 41, flat 41; s c FF: top 389, flat 389
-22.6      +12.9  14    barred    partition BIST flags into the BIST controller                                         u_mbist.fail_all[10]/D                             f m FF: top 11, flat 14; f m SS: flat 7
-22.4      +7.5   25    barred    status link into the register slave                                                   u_ahb_regs.busy/D                                  s c SS: top 7, flat 7; s c FF: top 25, flat 25
-20.3      +16.4  36    barred    AHB-Lite inputs and fabric reset                                                      fabric_cross_rst_n/D                               s c SS: top 5, flat 5; s FF: top 35, flat 35; c FF: top 36, flat 36
-20.1      +19.4  21    barred    affinity SRAM pins                                                                    u_aff_buffer.g_bank[4].u_sram.u_macro/ce_in        f m c FF: top 21, flat 21; s FF: top 19, flat 19
-16.0      +10.9  1     barred    u_status_link.acknowledge to u_status_link.u_acknowledge_sync.sync_stage1/D           u_status_link.u_acknowledge_sync.sync_stage1/D     s c FF: top 1, flat 1
-13.0      +10.4  1     barred    u_spine.spine_line_start to u_spine.out_line_start/D                                  u_spine.out_line_start/D                           f m s c SS: top 1, flat 1; f m s c FF: top 1, flat 1
-10.6      +15.9  151   barred    gather stages                                                                         u_gather.g_slice[3].second_cost_slice[63]/D        f m s c SS: top 7, flat 7; f m s c FF: top 151, flat 151
-10.5      +12.8  1     barred    u_spine.spine_first_line to u_spine.out_first_line/D                                  u_spine.out_first_line/D                           f m s c SS: top 1, flat 1; f m s c FF: top 1, flat 1
-10.5      +47.3  10    barred    register slave into the pass control                                                  u_pass_ctrl.length_last[0]/D                       s c FF: top 10, flat 10
-10.4      +12.3  4     barred    u_aff_fifo.read_gray[*] to u_aff_fifo.u_read_sync.sync_stage1[*]/D                    u_aff_fifo.u_read_sync.sync_stage1[3]/D            s c FF: top 4, flat 4
-9.9       +22.5  35    barred    u_aff_fifo.g_entry[*].entry_data[*] to u_aff_buffer.head_data[*]/D                    u_aff_buffer.head_data[14]/D                       s c FF: top 35, flat 35
-9.6       +6.8   84    internal  scan hops                                                                             u_part2/g_lane[6].u_lane.g_partial[0].base[20]/SI  f m s c SS: flat 12; f m s c FF: flat 84
-7.4       +16.6  1     barred    u_status_link.request to u_status_link.u_request_sync.sync_stage1/D                   u_status_link.u_request_sync.sync_stage1/D         s c FF: top 1, flat 1
-4.3       +17.7  4     barred    u_aff_fifo.write_gray[*] to u_aff_fifo.u_write_sync.sync_stage1[*]/D                  u_aff_fifo.u_write_sync.sync_stage1[1]/D           s c FF: top 4, flat 4
-3.8       +10.6  32    internal  u_partN/left_weight_q[*] to u_partN/left_weight_product[*]/D                          u_part1/left_weight_product[11]/D                  f m s c FF: flat 32
-1.9       +19.4  1     barred    u_mbist.operation to u_mbist.bist_we/D                                                u_mbist.bist_we/D                                  f m s c FF: top 1, flat 1
-1.3       +41.6  1     barred    cost_data[*] to u_spine.g_input[*].input_cost_slice[*]/D                              u_spine.g_input[3].input_cost_slice[125]/D         s c FF: top 1, flat 1
-0.7       +18.4  1     barred    u_normalizer.step_valid[*] to u_normalizer.step_valid[*]/D                            u_normalizer.step_valid[4]/D                       f m s c FF: top 1, flat 1
-0.4       +54.6  1     barred    u_mbist.bist_en_part[*] to u_partN/bist_en_q/D                                        u_part2/bist_en_q/D                                f m FF: flat 1
-0.1       +26.1  4     internal  u_partN/g_lane[*].u_lane.partial[*][*] to u_partN/g_lane[*].u_lane.loop_partial[*]/D  u_part1/g_lane[5].u_lane.loop_partial[12]/D        f m s c FF: flat 4
=========  =====  ====  ========  ====================================================================================  =================================================  =============================================================================

The worst setup path, flat in func at SS, is two hops of the spine's
weight bus. The launch clock reaches ``u_spine.out_weight[22]`` at
654.7 ps, and the data then takes 1,059.6 ps through six repeaters (INVx1
to BUFx4) on long nets, with up to 356 ps of slew:

.. code-block:: text

   22.6  356.2  228.7 1343.5 ^ rebuffer4146/Y (INVx1_ASAP7_75t_R)
                              net4143 (net)
   41.6  181.5  186.1 1529.6 ^ rebuffer3842/Y (BUFx4_ASAP7_75t_R)
                              net3839 (net)
   0.7   22.9  122.2 1651.7 ^ u_part0/input167/Y (BUFx4_ASAP7_75t_R)
                     1714.3   data arrival time
                     1599.7   data required time
                     -114.7   slack (VIOLATED)

The worst hold path, flat in func at FF, runs from a partition's
``out_cost`` register over ``_07141_`` to the gather. Its capture clock
arrives 113 ps after its launch clock, and the data takes 69 ps:

.. code-block:: text

         13.4    0.5  315.0 ^ u_part0/out_cost[121]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          7.8    0.0  384.2 v u_gather.g_slice[0].first_cost_slice[121]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
         20.7    3.1  428.0 ^ u_gather.g_slice[0].first_cost_slice[121]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
               -26.1  411.9   clock reconvergence pessimism
                      -34.3   slack (VIOLATED)

``runs/crosstalk-2-failing.tsv`` lists every failing end (1,402 rows), with
its class, worst slack and run, its slack at 1x, the number of runs in
which it fails, its worst start and its group. It is written by
``scripts/crosstalk_summary.py`` as ``failing_endpoints.tsv`` beside the
run's logs, and is committed as generated. The groups above are its
``failing_groups.tsv``.

The lockup latch path to ``scan_out[4]`` reads -20.0 ps flat and -0.4 ps at
the top alone on this run, and the one to ``scan_out[7]`` no longer fails.
The 1.3 top's figures for them in crosstalk-1 (-26.7 and -3.6 ps) are not
those of the 1.4 top.
