closure-electrical: slew and capacitance
========================================

Both levels failed the sign-off's electrical check once on the new
outline, each on its scan-enable tree: 13 pins at 379 ps in the partition
and 40 pins at 343 ps at the top, against the 320 ps limit at SS. The func
constraints hold scan_en (and test_mode) constant, so no repair in the
flow saw those nets' slew, while the sign-off checks every net. A hook
after global routing at each level frees those ports and repairs slew and
capacitance once more with a margin (20% in the partition, 10% at the
top, where 20% on every repair rebuffered the long chain hops; see
closure-setup). Both levels then passed electrical in every mode
(part-signoff-3, top-signoff-3).
