# Four-state reset check

CHECKS_DIR ?= build/checks
export CHECKS_DIR

# RTL, or the netlists of cau_top and cau_part when RESET_CHECK_NETLISTS is set
RESET_CHECK_NETLISTS ?=

.PHONY: reset_check reset_check_final reset_check_cases
reset_check:
	scripts/reset_check $(if $(RESET_CHECK_NETLISTS),--netlist $(RESET_CHECK_NETLISTS))

# the routed netlists of both levels
reset_check_final:
	scripts/run_check reset_check_final scripts/reset_check \
	  --netlist $(TOP_FINAL)/6_final.v $(PART_FINAL)/6_final.v --work $(CHECKS_DIR)/reset_check_final/work

# a top whose agg_valid register has no reset must fail on agg_valid
reset_check_cases:
	@log=$(CHECKS_DIR)/reset_check_unreset_valid.log; \
	scripts/reset_check --rtl-list tests/cases/reset_check_unreset_valid.f \
	  --work $(CHECKS_DIR)/reset_check_unreset_valid > $$log 2>&1; status=$$?; cat $$log; \
	test $$status -ne 0 && grep -q "agg_valid is unknown" $$log
	@echo "reset_check_cases: the unreset agg_valid failed as it must"
