# Cell choices and margins of the top's layout stages

# The top's hold repair may take the kit's delay cells (HB1xp67 to HB4xp67),
# which give two to three buffers' delay in one cell. The other cells of
# the partition's *xp* bar stay barred by name.
TOP_XP_CELLS = $(sort $(filter-out HB%,$(shell sed -n 's/^MACRO \([A-Z0-9a-z]*xp[0-9]*\)_ASAP7_75t_R$$/\1/p' \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef)))
TOP_DONT_USE = $(filter-out *xp*_ASAP7*,$(FLOW_DONT_USE)) $(TOP_XP_CELLS:%=%_ASAP7*)

# hold ECO: delay cell, and the slack that every input must reach, in ps
ECO_DELAY_CELL ?= HB1xp67_ASAP7_75t_R
# The sign-off's hold must keep 5 ps beyond the uncertainty in every mode,
# and flat timing found paths from the partitions 1.6 ps worse than the
# sign-off, which times the partitions by their models.
ECO_HOLD_TARGET ?= 9
# agg_data must also keep 10 ps of output hold when its budget counts from
# the mean over every register of the unit. That register's clock comes
# 38.5 ps after the top's reference at FF (flat timing), so the outputs are
# held to 56 ps in the top's own timing.
ECO_OUTPUT_PORTS = agg_(valid|data\[[0-9]+\])
ECO_OUTPUT_HOLD_TARGET ?= 56
# Ends up to this far above their target are watched while other loads of
# their nets take delay cells.
ECO_HOLD_WINDOW ?= 20

# power recovery: the margins that it may not spend, in ps, and its guard
POWER_RECOVERY_SETUP_MARGIN = 30
POWER_RECOVERY_HOLD_MARGIN = 5
POWER_RECOVERY_GUARD ?= 15
POWER_RECOVERY_DOWNSIZE ?= 0
