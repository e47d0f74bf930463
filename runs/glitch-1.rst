glitch-1: crosstalk glitches on the quiet nets of release 1.4
=============================================================

Some nets of the unit must hold their level between events: the clocks
between their edges, the resets while released, test_mode and scan_en in
function, and the TAP's inputs. A neighbour's edge couples charge onto
such a net, and a glitch that crosses a receiver's threshold changes the
state of the design. The router's cures against switching neighbours are
off and the sign-off measures no glitch, so ``make glitch`` estimates the
peak on every one of these nets of the partition and of the top, and fails
when one exceeds 25% of VDD. The requirements set no bar on crosstalk. The
25% bar is the one that the signal-integrity ECO of release 1.5 must meet.

Running it
----------

``make glitch`` runs the partition alone (``glitch_part``) and the top
with the four partitions' netlists and parasitics in place
(``glitch_flat``). Each level has four sessions of the router's timer, in
func and shift at SS and FF, one thread each and two at a time. Each
session lists every driver of its level with its slews and value, and
every victim net with its class and the level that it holds. Then
``scripts/glitch.py`` reads the sign-off's SPEF and the Liberty of each
corner, writes every victim net to ``build/checks/glitch/LEVEL_nets.tsv``,
prints the worst nets of each class and exits 1 with the failing nets
listed. ``make glitch_cases`` shows the estimate failing on its bad cases.

The inputs are those of the signed-off release 1.4: the partition in
``build/cau_part/eco_scan_en`` (release 1.2, DEF md5 6418092c) with the
partition sign-off's ``parasitics/SS.spef`` and ``FF.spef``, and the top in
``build/cau_top/eco_rev2`` with the top sign-off's extraction and the
hand-off constraints. The partition alone is timed with
``constraints/cau_part/func.sdc`` and ``shift.sdc``.

Victim nets
-----------

The nets are found in the netlist by the timer, not by their names.

======  ================================================================
class   nets
======  ================================================================
clock   every net whose driver the timer places in a clock network, in
        func or in shift
reset   from rst_core_n, rst_fabric_n and trst_n (rst_n in the partition
        alone), every net driven by a gate whose inputs all carry the
        reset or stand at a constant of func, or by a register whose D
        input carries it. This takes in the synchronizers, the bypass
        multiplexer, core_cross_rst_n and fabric_cross_rst_n and the
        partitions' own rst_n trees, and ends where the reset meets data.
        Every asynchronous clear or preset pin is also traced back
        through buffers and inverters.
test    from test_mode and scan_en, every net that func's case analysis
        holds at a constant
tap     tms and tdi, with the buffers and inverters behind them. tck is a
        clock and trst_n a reset.
======  ================================================================

A net in two classes takes the first of clock, reset, test and tap. A
net crossing a partition pin is one victim, with the segments of both
SPEFs joined at the pin and the driver on whichever side it stands.

Peak estimate
-------------

Each aggressor couples to the victim by charge sharing against the
victim's holding driver, and the aggressors are summed as if they all
switched at once in the same direction:

.. code-block:: text

   V / VDD = sum over aggressors of (Cc / Ctotal) * (tau / tr) * (1 - exp(-tr / tau))
   tau     = (Rhold + Rwire) * Ctotal

=========  ============================================================
term       where it comes from
=========  ============================================================
Cc         the coupling capacitors between the victim and that
           aggressor in the sign-off's SPEF, over all segments
Ctotal     the victim's wire capacitance in the SPEF (ground and
           coupling) plus the Liberty capacitance of its leaf loads
Rhold      the slope of the driving cell's output transition against
           load, at the fastest input slew over the two largest loads,
           divided by ln 9 (the kit's slews run from 10% to 90%). A net
           held high takes the pull-up, a net held low the pull-down,
           and a clock or a net of unknown level the weaker one. The
           weakest input arc is taken. A port is driven by
           BUFx4_ASAP7_75t_R, as the sign-off drives it.
Rwire      the largest resistance in the SPEF from the driver to a
           receiver
tr         the aggressor's full swing, its slew divided by 0.8. The slew
           is the faster of rise and fall at the aggressor's driver,
           from the timer at the corner in func.
=========  ============================================================

An aggressor that func holds at a constant is quiet and left out. The
coupling share in the tables is the coupling over the net's wire
capacitance, without pin loads. Each net is estimated at SS (0.63 V) and
FF (0.77 V), and the worse corner is reported, in percent of that
corner's VDD.

Note that the estimate leans to the pessimistic side in these ways:

* Every aggressor switches at the same moment, in the same direction, with
  no timing windows and no logic correlation between neighbours.
* The whole net's capacitance is charged through the resistance to the
  farthest receiver, where a distributed line would see less.
* The aggressor's slew is the one at its driver, the fastest along its
  wire.

It leaves these out:

* The receiver's noise immunity. The bar is on the peak, whatever its
  width, and a glitch is not followed through the receiving gate.
* Couplings under 0.1 fF, which the extraction grounds, so they count
  with Ctotal only.
* Any difference between the corners' parasitics. The sign-off extracts
  once and copies the file to each corner (the two files are equal).
* Clock nets of shift only (the scan clocks) are estimated against
  aggressors with func's slews.
* A net whose driver has no timing table (a tie cell) cannot be
  estimated, and it fails the check as such.

In the partition alone every port is driven at its pin by the sign-off's
port driver, so a port's stub inside the partition stands alone. At the
top the same stub is joined to the top's net and its real driver.

Results
-------

Partition alone, ``make glitch_part`` at this commit, 45 s for the four
sessions and the estimate. One net of 304 is above the bar.

=====  =====  ===================  ====================  ========  ==========================================  ======  ======
net    class  driver               Rhold SS / FF (kOhm)  coupling  worst aggressors (Cc, slew at FF)           peak    corner
=====  =====  ===================  ====================  ========  ==========================================  ======  ======
rst_n  reset  port, BUFx4_ASAP7_   1.63 / 0.70           64.5%     in_first_line 0.72 fF 13.3 ps,              39.2%   FF
              75t_R                                                in_valid 0.81 fF 26.6 ps,
                                                                   net1000 0.97 fF 40.8 ps
=====  =====  ===================  ====================  ========  ==========================================  ======  ======

rst_n runs 13.5 fF and 2.4 kOhm of wire inside the partition from its pin
to its input buffer, beside the pixel inputs. The worst nets of each class
under the bar:

=====  =====  =======================  ==================  ========  ======  ======
class  nets   net                      driver              coupling  peak    corner
=====  =====  =======================  ==================  ========  ======  ======
clock  150    clknet_3_5__f_clk        BUFx4_ASAP7_75t_L   44.7%     17.0%   SS
              clknet_3_2__f_clk        BUFx4_ASAP7_75t_L   38.1%     16.0%   SS
              clknet_2_2__f__03022_    BUFx12_ASAP7_75t_L  56.2%     15.5%   FF
reset  5      net481                   INVx2_ASAP7_75t_R   39.1%     4.1%    SS
              net201                   BUFx4_ASAP7_75t_R   41.5%     1.4%    SS
test   149    net337                   INVx2_ASAP7_75t_R   58.1%     23.0%   FF
              net473                   INVx1_ASAP7_75t_SL  61.0%     22.0%   SS
              net3011                  BUFx2_ASAP7_75t_R   55.6%     20.9%   SS
=====  =====  =======================  ==================  ========  ======  ======

The top was not yet run.

Bad cases
---------

``make glitch_cases`` runs the partition's sessions at SS and then the
estimate on changed copies. Each must fail with its own message, and each
did:

==============  ====================================================================
case            change
==============  ====================================================================
coupling        net337 (23.0%) with its 5.4 fF of ground moved into coupling to
                net53, whose driver switches in 5 ps, and its total kept
                (``scripts/glitch_case.py``). It rose to 44.8% at SS.
missing_spef    no SPEF at the given path
unparsed_spef   a stray line in a capacitor list of the SPEF
unparsed_log    a DRIVER line of a session with a word too many
missing_slew    the slews of an aggressor's driver (input53/Y) taken out
missing_driver  the DRIVER line of that aggressor taken out
unfinished      a session's log without its closing line
crash           a session's exit status of 139
==============  ====================================================================
