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

Failing paths under the estimate, worst 10 of each run and side, in ps
