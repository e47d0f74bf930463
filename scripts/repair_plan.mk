# Repair plan figures of the top

REPAIR_PLAN_DIR = runs/repair-plan
REPAIR_PLAN_POWER_RUN ?= $(SIGNOFF_OUT)/plan-power
# The plan reads a routed release 1.2 top, which is built from its release
# commit (32354df), with its sign-off configuration signoff/cau_top_eco.toml,
# and the cell classes of that top, as scripts/cell_classes.py had them at
# the plan's commit 816e368.
REPAIR_PLAN_DEF ?=
REPAIR_PLAN_NETLIST ?=
REPAIR_PLAN_CONFIG ?=
REPAIR_PLAN_LEF = $(patsubst $(CURDIR)/%,%,$(PART_FINAL)/cau_part.lef)

.PHONY: repair_plan repair_plan_power

# run the power check of the top on its own
repair_plan_power:
	@test -n "$(REPAIR_PLAN_CONFIG)" || { echo "repair_plan_power: set REPAIR_PLAN_CONFIG to the 1.2 top's configuration"; exit 1; }
	$(SIGNOFF) run $(REPAIR_PLAN_CONFIG) -j $(SIGNOFF_CORES) --only power --out $(REPAIR_PLAN_POWER_RUN)

# survey the long buses, space their repeaters and predict the power
repair_plan:
	@test -n "$(REPAIR_PLAN_DEF)" -a -n "$(REPAIR_PLAN_NETLIST)" \
	  || { echo "repair_plan: set REPAIR_PLAN_DEF and REPAIR_PLAN_NETLIST to a routed 1.2 top"; exit 1; }
	python3 scripts/bus_survey.py $(REPAIR_PLAN_DEF) --lef $(REPAIR_PLAN_LEF) \
	  --out $(REPAIR_PLAN_DIR)/bus_survey.txt --bits $(REPAIR_PLAN_DIR)/bus_bits.tsv
	python3 scripts/repeater_plan.py $(REPAIR_PLAN_DIR)/bus_bits.tsv --out $(REPAIR_PLAN_DIR)/repeaters.txt
	python3 scripts/repair_power.py $(REPAIR_PLAN_POWER_RUN) --def $(REPAIR_PLAN_DEF) \
	  --netlist $(REPAIR_PLAN_NETLIST) --lef $(REPAIR_PLAN_LEF) \
	  $(foreach sdc,$(wildcard constraints/cau_top/*.sdc),--sdc $(sdc)) \
	  --bits $(REPAIR_PLAN_DIR)/bus_bits.tsv --scenarios --out $(REPAIR_PLAN_DIR)/power.txt
