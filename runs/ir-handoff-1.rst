ir-handoff-1: static drop of the hand-off cases
================================================

make ir_cases (scripts of 30b9644) solved the static drop of the top's
grid from the bump feed points of signoff/cau_top.bumps.toml, and of the
partition's grid from its M6 supply pins, on copies of the signed-off
layouts (the top after its ECO stage of top-signoff-3, the partition of
part-signoff-3). The functional case is 1.25 times the power of the
workload's busiest window of 100 core cycles, scaled from the sign-off's
instance power of each level by the window's peak-to-average factor
(1.086 for the top's own cells, 1.095 for a partition). Each shift case
has one group's flops and chain buffers at 50% toggle within its 1.5 ns
window, the rest at leakage and idle SRAMs at 0.2 mW.

=========== ==== ========= =========== ======== ======
case        rail top       partition   sum      result
                 (2.5%)    (0.5%)      (3%)
=========== ==== ========= =========== ======== ======
func        VDD  1.399%    0.324%      1.723%   pass
func        VSS  1.400%    0.299%      1.698%   pass
shift_top   VDD  0.350%    0.003%      0.354%   pass
shift_top   VSS  0.389%    0.003%      0.393%   pass
shift_part0 VDD  0.246%    0.174%      0.421%   pass
shift_part0 VSS  0.235%    0.160%      0.395%   pass
=========== ==== ========= =========== ======== ======

The other three partitions' shift cases lie between 0.399% and 0.415%
(doc/power_integrity.rst has them all). Every figure is an estimate: the
SRAM powers are the specification's, the cell power is Liberty's at the
typical corner, and the 50% shift toggle is assumed. Not analysed:
dynamic drop, decoupling and current density. The top's own scan group
counts every top clock-tree cell, those that feed the partitions' clocks
included, so shift_top reads slightly high.

The top's functional case draws 173.3 mW from its bumps, below the
sign-off's 199.2 mW for the whole unit at 1.0x. The sign-off counts 32.9 mW
for each partition's five SRAMs (part-signoff-3), the specification's
4 mW each plus the power that their Liberty views give their pins, where
the drop cases take the specification's macro powers alone.

The same cases were solved once more with the router's own grid solver in
place of OpenROAD's, on the same layouts, bumps and powers: it read 0.995%
at the top and 0.365% in the partition on VDD in the functional case, and
at most 0.425% at the top in the shift cases. The top's figures lie 29%
below OpenROAD's and further from the sign-off's 1.73% at 1.0x, so the
drop cases keep OpenROAD's solver (tools/README.rst).
