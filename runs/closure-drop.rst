closure-drop: static drop
=========================

The grids were not changed for the new outlines. The sign-off's drop at
1.0 times the workload is 0.236% in the partition and 1.73% at the top,
with the bumps regenerated for the narrower die (part-signoff-3,
top-signoff-3). The hand-off cases (ir-handoff-1) give 1.723% on VDD in
the functional case, 1.25 times the workload's peak window, of which
1.399% at the top and 0.324% in the partition, and at most 0.421% in the
five shift cases, each within its level's share and within 3% per rail.
