closure-setup: setup on the final outlines
==========================================

The narrower partition (part-signoff-3) placed with a setup miss of
19.8 ps at ideal clocks, on two paths from the row buffer's read register
into lane 2's partial sum behind an INVx1 with a fanout of 8. Repair after
the tree turned that into +18.8 ps at global route, and the sign-off
measured +29.6 ps at SS, on the lanes' multiply-accumulate carry chains.

At the top, setup went wrong three times on the chain hops between the
partitions, all in func at SS (top-signoff-3):

================================================ =========== ================================================
change                                           setup, SS   cause found in the paths
================================================ =========== ================================================
20% slew margin on every repair                  -74.8 ps    long hops rebuffered into chains of small buffers
margin kept to the hook after global routing     -146.1 ps   a BUFx2 pad drove u_part2's 29 fF clock wire at
                                                             146 ps of slew, 149 ps later than u_part3's
BUFx12 at each partition's clock multiplexer     -105 ps     the hops themselves: 282 ps inside the partition
                                                             and 190 ps left for up to 200 um in half a cycle
multicycle of two cycles on the hops in func     +69.4 ps    the port path rst_fabric_n to aff_ready
and mbist
================================================ =========== ================================================

The hops carry nothing in the mission modes (specification, Test), so the
multicycle is the fix at the cause, and the BUFx12 driver stays because
it removed the slew that made the partitions' clocks unequal. The flow's
own timing summary had left the paths between the partitions out; it
now reports them.
