closure-hold: hold and the ECO stage
====================================

The partition's hold repair aims at a 10 ps margin on estimated wires,
and the sign-off measured +5.3 ps at FF on extracted ones
(part-signoff-3), on scan-data hops from the free branch of its tree to a
flop behind a clock gate, which the gated branch reaches about 18 ps later.
Flat, the partition's paths keep that margin (flat-timing-2).

The top's hold ECO is now a stage that repairs only what the sign-off
finds failing. On the second top of the new outline it listed one input,
u_ahb_regs.underrun_count[8], at -0.5 ps in capture at FF, and put one
BUFx2 before it, which moved its earliest arrival by 11.1 ps; the
previous ECO had buffered 26 inputs chosen by name where 12 failed. On the
signed-off top (top-signoff-3) the stage found no input below 0 ps, wrote
the routed database again unchanged, and the sign-off's [frozen]
comparison reported cells_added 0 and nets_rerouted 0. Worst hold there is
+7.5 ps at FF, on AHB-Lite write data into the registers in shift and
capture, whose budget counts from the scan clock's mean arrival.
