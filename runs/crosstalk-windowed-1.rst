crosstalk-windowed-1: windowed crosstalk estimate on the 1.4 top
=================================================================

The 2x/0x estimate of crosstalk-2 counts every coupling capacitor twice for
late arrivals and not at all for early ones, whether or not the neighbour
switches at the same time. The router's timer has crosstalk terms of its
own that are said to count only the neighbours whose timing windows meet
the victim's. This run tried them as a second estimate, as a check with a
bar: every path at the top, in the partition and flat, in every mode at SS
and FF, must keep 0 ps of setup and hold slack.

The timer cannot make this estimate from a read SPEF. Its terms give the
same slack at every endpoint when every coupling capacitor of the
extraction is grounded on its own net, so they do not rest on the SPEF's
coupling or on the neighbours that it names. ``make crosstalk-windowed``
therefore fails, and its bad cases fail where a working estimate would
pass. The figures below are what the terms give, and they are recorded
because the check printed them, not as a crosstalk estimate.

What was run
------------

``make crosstalk`` and then ``make crosstalk-windowed`` ran at 324282c on
the 1.4 top (build/cau_top/eco_rev2, DEF md5 71127050) and the release 1.2
partition (build/cau_part/eco_scan_en). The top's SPEF came from the
sign-off's own parasitics step, run alone into a folder of its own
(``signoff run signoff/cau_top_eco.toml --only parasitics``), because the
top's sign-off run of the rebuilt working build had not reached it. Once
that run had written its own, the two were compared and differ only in the
``*DATE`` line. The partition's SPEF is that of its sign-off run. With these files ``make
crosstalk`` gave every figure of crosstalk-2 again, and 2,618 failing
paths as there. ``make crosstalk`` ran with 2 threads a session, two
sessions at a time, in 177 s.

Each of the 24 sessions of ``make crosstalk-windowed`` (three levels, four
modes, two corners) reads the netlists, SPEFs (with their coupling pairs
kept) and constraints once and times four readings in turn:

=========  ===================================================================
reading    what the timer counts
=========  ===================================================================
plain      the sign-off's reading, every coupling capacitor as ground
off        the router's aim with the crosstalk terms off and its fitted terms off
on         the same with the crosstalk terms on
grounded   the terms on again, on a copy of each SPEF in which every coupling
           capacitor is moved to ground on its own net, so that each net keeps
           its total
=========  ===================================================================

The router's own settings of the off and on readings are listed in
tools/README.rst, section Windowed crosstalk. The fitted terms, the data
share factor (set to 1) and the virtual clocks' following of the tree are
all off in both. At the top alone the partitions are their Liberty models,
and flat the partition's SPEF is read for each of its four instances. The
partition alone reads its source constraints (constraints/cau_part), as its
sign-off does, and the top and flat levels the hand-off constraints with the
top's environment. The port budgets that count from a clock pin get the
reconvergence credit of the 2x/0x estimate's script in every reading.

The sessions ran two at a time with 2 threads each. The whole target took
193 s with the grounded copies of the four SPEFs already made, which take
about 12 s more when they are made again.
``make crosstalk_windowed_cases`` took 22 s.

Calibration
-----------

With the terms off, every endpoint in the 150 ps window of every run has the
plain reading's slack to 0.001 ps, at every level, mode and corner. The
plain reading equals the nominal (1x) column of crosstalk-2 to 0.01 ps at
the top and flat in every run. The check's tolerances are 0.05 ps per
endpoint against the plain reading and 1.0 ps on the worst slack against
the 1x column. The mbist rows equal the func rows and capture equals shift.

=======  ======  =====  =============  ===========  ============  ==========
mode     corner  level  setup plain    setup 1x     hold plain    hold 1x
=======  ======  =====  =============  ===========  ============  ==========
func     SS      top    +53.76         +53.76       +26.70        +26.70
func     FF      top    +241.26        +241.26      +7.14         +7.14
shift    SS      top    +225.98        +225.98      +26.70        +26.70
shift    FF      top    +451.30        +451.30      +7.54         +7.54
func     SS      flat   +26.93         +26.93       +23.38        +23.38
func     FF      flat   +243.16        +243.16      +5.32         +5.32
shift    SS      flat   +228.91        +228.91      +23.38        +23.38
shift    FF      flat   +452.74        +452.74      +5.32         +5.32
func     SS      part   +26.93         -            +23.39        -
func     FF      part   +291.22        -            +5.33         -
shift    SS      part   +266.84        -            +23.39        -
shift    FF      part   +469.00        -            +5.33         -
=======  ======  =====  =============  ===========  ============  ==========

The 2x/0x estimate has no partition level. The partition's plain setup of
+26.93 ps is 2.7 ps under its sign-off's +29.63 ps, and its hold at FF is
0.02 ps over the sign-off's +5.31 ps.

The terms and the coupling
--------------------------

In every one of the 24 runs the grounded reading gives exactly the slack
of the on reading at every endpoint compared (5,178 to 5,792 endpoints a run
in the partition). The summary ends with these lines:

.. code-block:: text

   crosstalk_windowed: problem: top_func_ss: with every coupling capacitor grounded the terms give the same slack at all 14353 endpoints compared, so they do not time the SPEF's coupling
   crosstalk_windowed: FAIL: 24 problem(s) and 26 run sides under 0 ps in 24 runs; the terms are blind to coupling in 24 runs

Keeping the coupling pairs, or not, changes no figure either. The pairs are
kept for reports, and timing counts them as ground. With the routed
database read as well, the terms move some setup endpoints of the partition
by up to 4.9 ps, but the grounded copy still gives the same slack as the
extraction (tools/README.rst).

The bad cases show the same from the other side. On the partition in func
at SS, 2.5 fF of net1088's ground was moved into a new coupling capacitor
to the input in_weight[22], whose window meets it, with both nets' totals
unchanged. net1088 lies on the path into
``g_lane[7].u_lane.partial[1][19]``, which keeps +6.93 ps with the terms
on. The case then made in_weight[22] quiet by case analysis:

.. code-block:: text

   crosstalk_windowed_cases: setup slack at the victim's endpoint: as extracted, terms on 6.93 ps; coupled, terms off 71.80 ps and on 6.91 ps; aggressor quiet, terms on 7.39 ps
   crosstalk_windowed_cases: FAIL: coupled: the moved coupling left the path at 6.91 ps with the terms on (6.93 ps as extracted) and 71.80 ps off, so the terms did not see it
   crosstalk_windowed_cases: FAIL: quiet: with the aggressor quiet the path has 7.39 ps against 6.91 ps coupled, so the case shows no loss that the window removes

Making an unrelated input (in_cost[0]) quiet moves that path by the same
0.5 ps, so what the terms take from switching depends on how much of the
design switches, not on which nets are neighbours. The summary's own bad
cases (a crash, a time-out, a missing figure, an unparsed line, an
unfinished log, a missing log, a slack under 0 ps, terms blind to coupling
and terms off away from the plain reading) each fail as they must.

Results
-------

Worst slack in ps with the terms on, against the plain reading, and the
endpoints under 0 ps. These are the figures of the router's own terms, not
of the extraction's coupling.

=======  ======  =====  =======  ========  ======  ======  =======  ======  =========
mode     corner  level  setup    setup on  change  hold    hold on  change  failing
=======  ======  =====  =======  ========  ======  ======  =======  ======  =========
func     SS      top    +53.8    -60.5     -114.3  +26.7   -34.2    -60.9   34 / 174
func     FF      top    +241.3   +208.6    -32.7   +7.1    -51.0    -58.1   0 / 687
shift    SS      top    +226.0   +216.8    -9.2    +26.7   -1.2     -27.9   0 / 4
shift    FF      top    +451.3   +445.5    -5.8    +7.5    -25.0    -32.5   0 / 178
capture  SS      top    +226.0   +213.0    -13.0   +26.7   -1.2     -27.9   0 / 4
capture  FF      top    +451.3   +443.0    -8.3    +7.5    -26.1    -33.6   0 / 179
func     SS      part   +26.9    -24.2     -51.1   +23.4   +12.6    -10.8   33 / 0
func     FF      part   +291.2   +275.8    -15.5   +5.3    -0.0     -5.4    0 / 1
shift    SS      part   +266.8   +230.2    -36.6   +23.4   +12.6    -10.8   0 / 0
shift    FF      part   +469.0   +444.7    -24.3   +5.3    -0.0     -5.4    0 / 1
capture  SS      part   +266.8   +227.5    -39.3   +23.4   +12.6    -10.8   0 / 0
capture  FF      part   +469.0   +443.2    -25.8   +5.3    -0.0     -5.4    0 / 1
func     SS      flat   +26.9    -116.8    -143.7  +23.4   -37.7    -61.1   462 / 181
func     FF      flat   +243.2   +204.7    -38.5   +5.3    -53.5    -58.8   0 / 733
shift    SS      flat   +228.9   +216.6    -12.3   +23.4   -1.2     -24.6   0 / 4
shift    FF      flat   +452.7   +445.2    -7.6    +5.3    -25.0    -30.3   0 / 182
capture  SS      flat   +228.9   +213.6    -15.3   +23.4   -1.2     -24.6   0 / 4
capture  FF      flat   +452.7   +443.6    -9.2    +5.3    -26.1    -31.4   0 / 183
=======  ======  =====  =======  ========  ======  ======  =======  ======  =========

The mbist rows equal the func rows at every level. The partition's hold at
FF is -0.03 ps, on the scan hop from ``g_lane[4].u_lane.loop_partial[20]``
into ``g_lane[2].u_lane.g_partial[1].self_product[2]`` (SI).

Against the 2x/0x estimate
--------------------------

The groups below fold bits and partition instances as crosstalk-2 does, and
take the worst endpoint of each over the top and flat runs. "failing" counts
endpoints under 0 ps summed over the runs, so an endpoint that fails in func
and mbist counts twice. The whole list is build/checks/crosstalk_windowed/groups.tsv.

======  ========  =======  ========  =======  ===================================================  ======================================================
side    terms on  failing  2x/0x     failing  from                                                 to
======  ========  =======  ========  =======  ===================================================  ======================================================
setup   -116.8    8        -114.7    8        ``u_spine.out_weight[*]``                            ``u_partN/left_weight_q[*]``
setup   -18.0     4        -105.7    6        ``u_spine.g_out[*].out_cost_slice[*]``               ``u_partN/cost_q[*]``
setup   -78.7     14       -62.1     12       ``u_core_reset_sync.u_sync.sync_later[0]``           ``u_partN/u_row_buffer.read_next[*]``
setup   -60.5     4        -5.6      4        ``u_core_reset_sync.u_sync.sync_later[0]``           ``u_partN/rst_n`` (top alone)
setup   -6.1      2        -53.2     12       ``u_pass_ctrl.pass_active``                          ``u_aff_fifo.read_gray[*]``
setup   -51.1     268      -11.5     96       ``u_partN/up_weight_base[*]``                        ``u_partN/g_lane[*].u_lane.partial[*][*]``
setup   -47.1     32       -9.2      24       ``u_partN/cost_q[*]``                                ``u_partN/g_lane[*]...self_product[*]``
setup   -46.5     224      -9.4      16       ``u_partN/self_weight_q[*]``                         ``u_partN/g_lane[*]...self_product[*]``
setup   -42.7     4        +114.5    0        ``scan_in[*]``                                       ``u_aff_fifo.beat_word[*]``
setup   -39.5     200      +2.2      0        ``u_partN/upleft_weight_q[*]``                       ``u_partN/g_lane[*]...upleft_product[*]``
setup   +0.9      0        -20.0     2        ``u_partN/scan_lockup_4``                            ``scan_out[*]``
hold    -53.5     3282     -27.9     1712     ``aff_data[*]``                                      ``u_aff_fifo.g_entry[*].entry_data[*]``
hold    -43.9     68       -19.5     40       ``hwdata[*]``                                        ``u_ahb_regs.width[*]``
hold    -38.8     8        -19.8     8        ``rst_fabric_n``                                     ``u_ahb_regs.height[*]``
hold    -26.1     8        +13.6     0        ``trst_n``                                           ``u_tap.state[*]``
hold    -9.0      280      -34.3     1340     ``u_partN/out_cost[*]``                              ``u_gather.g_slice[*].first_cost_slice[*]``
hold    +1.1      0        -29.9     16       ``u_core_reset_sync.u_sync.sync_later[0]``           ``u_gather.g_slice[0].first_cost_slice[3]`` (SI)
hold    -4.7      10       -22.6     42       ``u_partN/bist_fail[*]``                             ``u_mbist.fail_all[*]``
hold    -15.0     78       -18.1     110      ``u_aff_buffer.write_address[*]``                    ``u_aff_buffer.g_bank[*].u_sram`` addr_in
hold    +0.4      0        -10.6     856      ``u_gather.g_slice[*].first_cost_slice[*]``          ``u_gather.g_slice[*].second_cost_slice[*]``
======  ========  =======  ========  =======  ===================================================  ======================================================

The two readings disagree group by group, in both directions. The terms
spare the cost bus into the partitions, the agg bus back into the gather
and the register hops of the gather, where the extraction puts 77% to 87% of
each long net's capacitance to its neighbours. They add the most to the lane
products inside the partitions and to every input port's hold. Counted per
run, 4,126 endpoints fail worse with the terms on than under the 2x/0x
estimate (build/checks/crosstalk_windowed/worse_than_estimate.tsv).

Why the terms read worse
------------------------

The lane paths fail worse because the terms load weak drivers of long
wires far beyond their coupling. On the partition's worst path in func at
SS (up_weight_base[5] into ``g_lane[7].u_lane.partial[1][21]``, +41.5 ps
plain, -6.6 ps under 2x/0x in the partition alone, -24.2 ps with the terms
on), two stages carry nearly all of it:

===========================  ========  =======  ==========  =================  ================
stage                        wire, fF  coupled  plain, ps   2x/0x, ps          terms on, ps
===========================  ========  =======  ==========  =================  ================
``up_weight_base[5]`` QN     9.0       39%      82.1        87.8               103.4
``rebuffer1088`` (INVx1)     4.6       41%      53.3        62.2               85.9
the 27 stages after them     -         -        19 to 65    -5.0 to +6.9 each  0.0 to +2.0 each
===========================  ========  =======  ==========  =================  ================

Doubling the coupling adds 5.6 and 8.9 ps to those two stages, and the
terms add 21.3 and 32.6 ps, the same with the coupling grounded. Slews and
the clock tree are left as they are.

The input ports fail worse in hold because the terms also raise the hold
requirement of the registers that they feed. On ``aff_data[37]`` into
``u_aff_fifo.g_entry[7].entry_data[37]`` at FF in func, the terms take
23.4 ps off the input buffer (input65, 33.4 to 10.1 ps) and raise the
flop's library hold time from 2.85 ps to 79.5 ps, so the slack goes from
+14.3 ps to -88.8 ps before the reconvergence credit (+52.2 to -51.0 ps
with it). The raised hold time is no coupling term at all, and none of the
router's separate settings takes it off. Of the top's 687 failing hold
endpoints at FF in func, 536 start at ports. Between registers the worst
hold with the terms on is -15.3 ps (``u_ahb_regs.error_second`` into
``u_ahb_regs.width[2]``, SI).

The reset path into ``u_part3/rst_n`` (-60.5 ps against -5.6 ps) runs
through three heavy nets behind small drivers (16.0 fF on the reset
bypass's AO22x2, 13.5 and 37.0 fF on the rebuffers), as the lane paths do.
It was not followed stage by stage.

What failed and what stays open
-------------------------------

* ``make crosstalk-windowed`` fails, because the router's crosstalk terms
  do not time the SPEF's coupling in any of the 24 runs, and 26 of its 48
  run sides are under 0 ps.
* ``make crosstalk_windowed_cases`` fails on its first two cases, since the
  moved coupling and the quiet aggressor leave the victim's slack where it
  was. Its ten summary cases pass. Neither target is part of ``make ci``
  or ``make final-checks``, because both need the routed layouts.
* No windowed estimate of the extraction's coupling was made. The router
  does not give one on a read SPEF, and the sign-off times no coupling.
* The top's SPEF is the sign-off's parasitics step run alone on the same
  layout. It equals the file of the top's whole sign-off run but for the
  ``*DATE`` line, and the 2x/0x figures made with it equal crosstalk-2's.

Tried again on the 1.5 top
--------------------------

Both targets have since joined ``make final-checks``. The clean-clone
release run of 1.5 (release-7, at dc4e979, with the router at the
version that tools/README.rst names) ran them again on the 1.5 top
(DEF md5 32605957) and the sign-off's own extraction of it. Nothing
changed in the outcome:

.. code-block:: text

   crosstalk_windowed: problem: top_func_ss: with every coupling capacitor grounded the terms give the same slack at all 14366 endpoints compared, so they do not time the SPEF's coupling
   crosstalk_windowed: FAIL: 24 problem(s) and 26 run sides under 0 ps in 24 runs; the terms are blind to coupling in 24 runs
   crosstalk_windowed_cases: FAIL: coupled: the moved coupling left the path at 6.91 ps with the terms on (6.93 ps as extracted) and 71.80 ps off, so the terms did not see it
   crosstalk_windowed_cases: FAIL: quiet: with the aggressor quiet the path has 7.39 ps against 6.91 ps coupled, so the case shows no loss that the window removes

The router's own help was read again for another way in. Its extraction
hands results to the timer without a list of couplings
(``extract_parasitics -for_timing``), and ``read_spef
-keep_capacitive_coupling`` keeps the pairs for reports only, so the
tool row in signoff/pending stands.
