# Four-state reset check

CHECKS_DIR ?= build/checks
export CHECKS_DIR

# RTL, or the netlists of cau_top and cau_part when RESET_CHECK_NETLISTS is set
RESET_CHECK_NETLISTS ?=

# revision, ID and IDCODE of a top
reset_check_revision = --revision $(1) --id $(REVISION_$(1)_ID) --idcode $(REVISION_$(1)_IDCODE)

.PHONY: reset_check reset_check_eco reset_check_final reset_check_cases reset_check_final_cases
reset_check:
	scripts/reset_check $(call reset_check_revision,$(if $(RESET_CHECK_NETLISTS),$(TOP_FINAL_REVISION),1)) \
	  $(if $(RESET_CHECK_NETLISTS),--netlist $(RESET_CHECK_NETLISTS))

# the RTL of revision 2, patched in a copy
reset_check_eco: $(ECO_SRC)/rtl/files.f
	scripts/reset_check $(call reset_check_revision,2) --rtl-list $(ECO_SRC)/rtl/files.f \
	  --work $(CHECKS_DIR)/reset_check_eco

# the routed netlists of both levels
reset_check_final:
	@test -n "$(REVISION_$(TOP_FINAL_REVISION)_ID)" \
	  || { echo "reset_check_final: FAIL: no ID for revision $(TOP_FINAL_REVISION)"; exit 1; }
	scripts/run_check reset_check_final scripts/reset_check $(call reset_check_revision,$(TOP_FINAL_REVISION)) \
	  --netlist $(TOP_FINAL)/6_final.v $(PART_FINAL)/6_final.v --work $(CHECKS_DIR)/reset_check_final/work

# a top whose agg_valid register has no reset must fail on agg_valid
reset_check_cases:
	@log=$(CHECKS_DIR)/reset_check_unreset_valid.log; \
	scripts/reset_check $(call reset_check_revision,1) --rtl-list tests/cases/reset_check_unreset_valid.f \
	  --work $(CHECKS_DIR)/reset_check_unreset_valid > $$log 2>&1; status=$$?; cat $$log; \
	test $$status -ne 0 && grep -q "agg_valid is unknown" $$log
	@echo "reset_check_cases: the unreset agg_valid failed as it must"

# REFUSED's hold term passes rst_fabric_n through spare_ahb_mux2_1/B1. The
# revision 2 top with that pin on net1617, the inverted scan_en that the
# next spare multiplexer takes on the same pin, keeps REFUSED through the
# reset and must fail on it.
RESET_CHECK_CUT_NET = net1617

reset_check_final_cases:
	@test "$(TOP_FINAL_REVISION)" = 2 \
	  || { echo "reset_check_final_cases: FAIL: the case needs the revision 2 top, TOP_FINAL_REVISION=2"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/reset_check_cut_refused; folder=$(CHECKS_DIR)/reset_check_cut_refused; \
	log=$(CHECKS_DIR)/reset_check_cut_refused.log; \
	scripts/netlist_edit $(TOP_FINAL)/6_final.v spare_ahb_mux2_1 --set B1 $(RESET_CHECK_CUT_NET) > $$folder/cau_top.v \
	  || exit 1; \
	scripts/reset_check $(call reset_check_revision,2) --netlist $$folder/cau_top.v $(PART_FINAL)/6_final.v \
	  --work $$folder/work > $$log 2>&1; status=$$?; cat $$log; \
	test $$status -ne 0 && grep -q "REFUSED is unknown after power-up" $$log
	@echo "reset_check_final_cases: REFUSED without its reset term failed as it must"
