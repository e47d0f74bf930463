# Floorplan and scan check of the routed partition

CHECKS_DIR ?= build/checks
CHECK_FLOORPLAN_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config flow/cau_part/config.mk \
  $(foreach lef,$(CHECK_FLOORPLAN_LEFS),--lef $(lef)) --utilization 53

.PHONY: check_floorplan_final check_floorplan_cases

# The tree and repair buffers stand in the routed layout, so no growth is added.
check_floorplan_final:
	scripts/run_check check_floorplan_final $(CHECK_FLOORPLAN) --def $(PART_FINAL)/6_final.def \
	  --growth 0 --chains 8 --chain-file $(PART_FINAL)/scan_chains.tsv

# A chain whose flop output feeds two scan inputs must be reported, while
# the functional branch of the other chain must not break its trace.
check_floorplan_cases:
	@mkdir -p $(CHECKS_DIR); log=$(CHECKS_DIR)/check_floorplan_fork.log; \
	$(CHECK_FLOORPLAN) --def tests/cases/check_floorplan_fork.def --chains 2 --growth 0 > $$log 2>&1; \
	status=$$?; cat $$log; test $$status -ne 0 && grep -q "FAIL chain 1 splits after f1_0: f1_1, l1" $$log \
	  && ! grep -q "FAIL chain 0" $$log
	@echo "check_floorplan_cases: the forked chain failed as it must"
