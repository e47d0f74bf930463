# Scan shift simulation

CHECKS_DIR ?= build/checks
export CHECKS_DIR

# stitched netlists of cau_top and cau_part
SCAN_SHIFT_NETLISTS ?=

.PHONY: scan_shift_sim scan_shift_final scan_shift_sim_cases
scan_shift_sim:
	@test -n "$(SCAN_SHIFT_NETLISTS)" || { echo "scan_shift_sim: FAIL: SCAN_SHIFT_NETLISTS is not set"; exit 1; }
	scripts/scan_shift_sim $(SCAN_SHIFT_NETLISTS)

# every chain of the routed top and its four partitions, held to both chain files
scan_shift_final:
	scripts/run_check scan_shift_final scripts/scan_shift_sim \
	  $(TOP_FINAL)/6_final.v $(PART_FINAL)/6_final.v \
	  --chains cau_top=$(TOP_RESULTS)/scan_chains.tsv --chains cau_part=$(PART_FINAL)/scan_chains.tsv \
	  --work $(CHECKS_DIR)/scan_shift_final/work

# The small case shifts, also with functional loads on its flops, and fails
# with a cut chain, a forked chain, a missing lockup latch or a chain file
# that lists another order.
scan_shift_sim_cases:
	scripts/scan_shift_sim tests/cases/scan_shift_stitched.v --work $(CHECKS_DIR)/scan_shift_stitched
	scripts/scan_shift_sim tests/cases/scan_shift_functional_branch.v \
	  --chains scan_shift_case_part=tests/cases/scan_shift_chains_part.tsv \
	  --work $(CHECKS_DIR)/scan_shift_functional_branch
	@log=$(CHECKS_DIR)/scan_shift_broken.log; \
	scripts/scan_shift_sim tests/cases/scan_shift_broken.v --work $(CHECKS_DIR)/scan_shift_broken > $$log 2>&1; \
	status=$$?; cat $$log; \
	test $$status -ne 0 && grep -q "chain 5: the pattern does not come out" $$log
	@log=$(CHECKS_DIR)/scan_shift_split.log; \
	scripts/scan_shift_sim tests/cases/scan_shift_split.v --work $(CHECKS_DIR)/scan_shift_split > $$log 2>&1; \
	status=$$?; cat $$log; \
	test $$status -ne 0 && grep -q "chain 3 splits after 1 flops: f3_1, f4_1" $$log
	@log=$(CHECKS_DIR)/scan_shift_no_lockup.log; \
	scripts/scan_shift_sim tests/cases/scan_shift_no_lockup.v --work $(CHECKS_DIR)/scan_shift_no_lockup > $$log 2>&1; \
	status=$$?; cat $$log; \
	test $$status -ne 0 && grep -q "chain 3: 10 flops true in the netlist, but the shift took 9 cycles" $$log
	@log=$(CHECKS_DIR)/scan_shift_chains_swapped.log; \
	scripts/scan_shift_sim tests/cases/scan_shift_stitched.v \
	  --chains scan_shift_case_part=tests/cases/scan_shift_chains_swapped.tsv \
	  --work $(CHECKS_DIR)/scan_shift_chains_swapped > $$log 2>&1; \
	status=$$?; cat $$log; \
	test $$status -ne 0 && grep -q "chain 1: u_part0 has 3 elements, the chain file of scan_shift_case_part 3, first difference at position 0" $$log
	@echo "scan_shift_sim_cases: the cut chain, the fork, the missing lockup latch and the wrong chain file failed as they must"
