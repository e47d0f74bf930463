# Scan capture simulation

CHECKS_DIR ?= build/checks
export CHECKS_DIR

# the routed partition, which a later release may take from its ECO
PART_FINAL ?= $(PART_RESULTS)

CAPTURE_SIM_PATTERNS ?= 4
CAPTURE_SIM_REFERENCE = $(SYNTH_HOME)/cau_top_eco/cau_top.v $(SYNTH_HOME)/cau_part/cau_part.v

.PHONY: capture_sim_final

# the routed top and its four partitions against the synthesized netlists
capture_sim_final:
	scripts/run_check capture_sim_final scripts/capture_sim \
	  $(TOP_FINAL)/6_final.v $(PART_FINAL)/6_final.v \
	  $(foreach file,$(CAPTURE_SIM_REFERENCE),--reference $(file)) \
	  --chains cau_top=$(TOP_RESULTS)/scan_chains.tsv --chains cau_part=$(PART_RESULTS)/scan_chains.tsv \
	  --patterns $(CAPTURE_SIM_PATTERNS) --work $(CHECKS_DIR)/capture_sim_final/work
