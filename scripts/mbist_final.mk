# Memory BIST from the TAP

CHECKS_DIR ?= build/checks
export CHECKS_DIR

# IDCODE of the top that the check reads
MBIST_FINAL_IDCODE ?= $(REVISION_$(TOP_FINAL_REVISION)_IDCODE)

.PHONY: mbist_final mbist_final_cases mbist_final_idcode_case

# the routed netlists of both levels
mbist_final:
	@test -n "$(MBIST_FINAL_IDCODE)" || { echo "mbist_final: FAIL: no IDCODE for revision $(TOP_FINAL_REVISION)"; exit 1; }
	scripts/run_check mbist_final scripts/mbist_final \
	  $(TOP_FINAL)/6_final.v $(PART_FINAL)/6_final.v --idcode $(MBIST_FINAL_IDCODE) \
	  --work $(CHECKS_DIR)/mbist_final/work

# a top whose TAP never drives TDO must fail at the IDCODE read
mbist_final_cases:
	@mkdir -p $(CHECKS_DIR); log=$(CHECKS_DIR)/mbist_final_silent_tap.log; \
	scripts/mbist_final tests/cases/mbist_final_silent_tap.v --idcode $(REVISION_1_IDCODE) \
	  --work $(CHECKS_DIR)/mbist_final_silent_tap > $$log 2>&1; status=$$?; cat $$log; \
	test $$status -ne 0 && grep -q "IDCODE 00000000 after reset" $$log
	@echo "mbist_final_cases: the silent TAP failed as it must"

# The routed top must fail when the other revision's IDCODE is expected.
MBIST_FINAL_WRONG_IDCODE = $(if $(filter 2,$(TOP_FINAL_REVISION)),$(REVISION_1_IDCODE),$(REVISION_2_IDCODE))

mbist_final_idcode_case:
	@mkdir -p $(CHECKS_DIR); log=$(CHECKS_DIR)/mbist_final_wrong_idcode.log; \
	scripts/mbist_final $(TOP_FINAL)/6_final.v $(PART_FINAL)/6_final.v --idcode $(MBIST_FINAL_WRONG_IDCODE) \
	  --work $(CHECKS_DIR)/mbist_final_wrong_idcode > $$log 2>&1; status=$$?; cat $$log; \
	test $$status -ne 0 && grep -qi "IDCODE $(patsubst 0x%,%,$(MBIST_FINAL_IDCODE)) after reset, not $(patsubst 0x%,%,$(MBIST_FINAL_WRONG_IDCODE))" $$log
	@echo "mbist_final_idcode_case: the routed top failed against IDCODE $(MBIST_FINAL_WRONG_IDCODE) as it must"
