# Memory BIST from the TAP

CHECKS_DIR ?= build/checks
export CHECKS_DIR

.PHONY: mbist_final mbist_final_cases

# the routed netlists of both levels
mbist_final:
	scripts/run_check mbist_final scripts/mbist_final \
	  $(TOP_FINAL)/6_final.v $(PART_FINAL)/6_final.v --work $(CHECKS_DIR)/mbist_final/work

# a top whose TAP never drives TDO must fail at the IDCODE read
mbist_final_cases:
	@mkdir -p $(CHECKS_DIR); log=$(CHECKS_DIR)/mbist_final_silent_tap.log; \
	scripts/mbist_final tests/cases/mbist_final_silent_tap.v --work $(CHECKS_DIR)/mbist_final_silent_tap \
	  > $$log 2>&1; status=$$?; cat $$log; \
	test $$status -ne 0 && grep -q "IDCODE 00000000 after reset" $$log
	@echo "mbist_final_cases: the silent TAP failed as it must"
