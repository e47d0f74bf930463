top-layout-1: the release 1.3 top at global route
================================================

The top was laid out again from the folded RTL (0c1f9c7) on the release
1.2 partition, with the outline, partition and SRAM positions and pins of
release 1.2. Each idea was judged at global route, where the flow prints
its paths by kind (timing_summary) and the cells by name were counted on
5_1_grt.odb. Setup is at SS and hold at FF in func, on global-route
estimates, in ps. The runs are in the order they were made, each with
every change of the runs above it unless said otherwise.

======= ================================================ ======== ======== ======= ======= =========
run     change                                           cells    area um2 setup   hold    hold cells
======= ================================================ ======== ======== ======= ======= =========
1.2     the signed-off top (census-1)                    35,841   5,108    -       -       4,213
a       router's cures against crosstalk off             25,123   3,932    +62.8   +11.2   5,000
b       a, cost input registers led 26 ps by their       27,512   4,125    +90.3   +10.8   7,418
        clock gates hung two levels higher
c       a, hold repaired on the global routes only       25,169   3,938    +62.8   +11.2   5,050
d       c, delay cells HB1xp67 to HB4xp67 allowed        23,219   3,764    +46.8   +11.5   2,515
e       d, hold margin +5 ps                             30,959   4,207    +111.1  +12.3   10,255
f       d, failing ends aimed 1 ps past the margin       23,392   3,765    +58.9   +11.5   2,688
g       f, port budgets read again before the repair     23,393   3,765    +57.9   +11.5   2,689
i       g, spine's 12 clock gates sized up and hoisted   27,947   4,131    +16.2   +4.7    7,137
k       g, hold cells trimmed to 6 ps (two passes)       22,826   3,712    +102.2  +6.0    2,122
l       k, pairs of hold cells joined into one           22,544   3,701    +102.6  +6.0    1,840
m       l, planned bus repeaters (2 placed)              22,494   3,689    +58.5   +5.8    1,764
======= ================================================ ======== ======== ======= ======= =========

Repair cells
------------

With the router's cures against switching neighbours on, the repair after
global routing put 9,771 buffers into 8,100 nets of the 1.2 top for one
slew violation (census-1). No limit of the specification or the sign-off
asks for them, since the sign-off times no crosstalk (tools/README.rst,
Repair settings of the top). Turned off (run a), the same repair inserts 12 buffers in 12
nets, and the repair after placement 459. The top at run m holds 4,174
repair cells by the census: 2,446 of setup repair, 976 port buffers, 578
buffers of the repair after placement (the scan_en tree among them) and
181 of slew and load repair.

The repair plan counted 299 repeaters on the 1.2 top's routes. On the new
global placement the timing-driven placer spreads each register stage
along its bus, so the spine to u_part1 and u_part3 reaches 168 and 189 um
at most (median 34 and 75 um), and of the point-to-point nets only two are
longer than the 215 um spacing. The repeater stage (bus_repeaters.tcl)
places those two, and the setup repair after the clock tree, which removed
921 buffers that did not pay for their delay, took both out again. Of
all nets, 45 are longer than 200 um, and these are
control nets with several loads, which the repair after placement buffers.

Hold cells
----------

Run a had 5,000 hold cells, 2,311 of them between the cost_data ports and
the spine's input registers. The cost_data budget counts from the register
nearest the mean clock arrival, and a port path gets no common-path
credit, so the 5% derate of about 320 ps of tree on either side costs
about 35 ps. A typical input needed 39 to 50 ps before repair.

* Leading the input registers' clock (run b) only moved the hold into the
  spine registers behind them, because the spine's three stages carry no
  logic and no wire long enough to absorb the skew. Leading all three
  stages together (run i) took clock gates with four times the input load
  up the tree, which slowed the whole tree and tripled the hold cells.
  Neither is in the flow, and the cost inputs' clock stays at the mean.
* The repair after the tree padded on placement estimates. Moving all hold
  repair to the global routes (run c) changed little by itself.
* The kit's delay cells give two to three buffers' delay in one cell. With
  them allowed (run d) the hold cells fell to half.
* The repair lands every failing end 10 to 25 ps past its margin, since it
  pads in whole cells and for the worse edge. Neither a smaller overshoot
  setting (run f) nor a margin above zero (run e, which also pads every end
  that meets narrowly) helped. A trim stage (hold_trim.tcl) then takes a
  hold cell out where its chain still keeps 6 ps in func and shift at the
  fast corner, or makes it smaller, and joins two cells in a row into one
  larger cell (runs k and l): 2,689 cells of 198.9 um2 became 1,840 of
  135.0 um2.

After routing (run m) the worst hold in func is +1.3 ps, and the hold ECO
stage repairs the 28 inputs that the sign-off's timing finds under 6 ps
with 29 delay cells. The census then counts 1,801 hold cells, 3.47% of the
top's cell area.

Not judged here: the sign-off's own checks beyond slack, electrical,
frozen and power, the flat timing and the project's other checks, which
run on the final layout (release-4).
