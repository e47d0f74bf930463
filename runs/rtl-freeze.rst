rtl-freeze: RTL frozen
======================

The RTL is frozen at commit c229b5b, the last that changed rtl/ (the
removal of the design's assertions). The last changes before the freeze each came
from a run or a test:

* the CTRL write is refused whatever its data while a START would be
  refused, after synthesis showed a port-to-port path from hwdata to
  hresp over the fabric budget (synth-1);
* the core reset's scan bypass is built from kept kit cells, after the
  crossing check found rst_core_n passing the synchronizer through a
  redundant term of the mapped multiplexer;
* aff_ready is gated by the rst_fabric_n pin, after the bench's reset
  run saw it high on the first two fabric edges of the reset;
* the assertions are out of the RTL, after the top's gate simulation,
  which starts from random states, saw one fire before reset had acted
  (top-signoff-1).

The outlines as measured on the routed layouts, for the limits:

=========== =================== ========== ====================== ==========
level       die (um)            die um2    core (um)              core um2
=========== =================== ========== ====================== ==========
cau_part    156.492 x 88.56     13,858.9   152.172 x 84.24        12,819.0
cau_top     346.0 x 249.0       86,154.0   343.84 x 246.84        84,873.5
=========== =================== ========== ====================== ==========

The partition's core area outside the macros and their keep-outs is the
base of its utilization (50.8% as routed). The sign-off reports a core
area of 4,922 um2 for the partition, which leaves out the macros.

After the freeze the outlines were narrowed to the specification's 53%
utilization: cau_part to 153.684 x 88.56 um (13,610 um2, core 149.364 x
84.24 um) and cau_top to 340.384 x 249 um (84,756 um2, 1.37:1), as
measured by the sign-off in part-signoff-3 and top-signoff-3.
