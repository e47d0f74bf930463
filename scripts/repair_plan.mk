# Repair plan figures of the top

REPAIR_PLAN_DIR = runs/repair-plan
REPAIR_PLAN_POWER_RUN ?= $(SIGNOFF_OUT)/plan-power
REPAIR_PLAN_DEF = $(patsubst $(CURDIR)/%,%,$(TOP_FINAL)/6_final.def)
REPAIR_PLAN_LEF = $(patsubst $(CURDIR)/%,%,$(PART_FINAL)/cau_part.lef)

.PHONY: repair_plan repair_plan_power

# run the power check of the top on its own
repair_plan_power:
	$(SIGNOFF) run signoff/cau_top_eco.toml -j $(SIGNOFF_CORES) --only power --out $(REPAIR_PLAN_POWER_RUN)

# survey the long buses, space their repeaters and predict the power
repair_plan:
	python3 scripts/bus_survey.py $(REPAIR_PLAN_DEF) --lef $(REPAIR_PLAN_LEF) \
	  --out $(REPAIR_PLAN_DIR)/bus_survey.txt --bits $(REPAIR_PLAN_DIR)/bus_bits.tsv
	python3 scripts/repeater_plan.py $(REPAIR_PLAN_DIR)/bus_bits.tsv --out $(REPAIR_PLAN_DIR)/repeaters.txt
	python3 scripts/repair_power.py $(REPAIR_PLAN_POWER_RUN) --def $(REPAIR_PLAN_DEF) \
	  --netlist $(SYNTH_HOME)/cau_top/cau_top.v --lef $(REPAIR_PLAN_LEF) \
	  $(foreach sdc,$(wildcard constraints/cau_top/*.sdc),--sdc $(sdc)) \
	  --bits $(REPAIR_PLAN_DIR)/bus_bits.tsv --scenarios --out $(REPAIR_PLAN_DIR)/power.txt
