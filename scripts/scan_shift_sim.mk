# Scan shift simulation

CHECKS_DIR ?= build/checks
export CHECKS_DIR

# stitched netlists of cau_top and cau_part
SCAN_SHIFT_NETLISTS ?=

# The top's chain file comes with its layout where an ECO restitched the
# chains, and from the stitch otherwise.
TOP_CHAINS = $(or $(wildcard $(TOP_FINAL)/scan_chains.tsv),$(TOP_RESULTS)/scan_chains.tsv)

.PHONY: scan_shift_sim scan_shift_final scan_shift_sim_cases scan_shift_final_cases
scan_shift_sim:
	@test -n "$(SCAN_SHIFT_NETLISTS)" || { echo "scan_shift_sim: FAIL: SCAN_SHIFT_NETLISTS is not set"; exit 1; }
	scripts/scan_shift_sim $(SCAN_SHIFT_NETLISTS)

# every chain of the routed top and its four partitions, held to both chain files
scan_shift_final:
	scripts/run_check scan_shift_final scripts/scan_shift_sim \
	  $(TOP_FINAL)/6_final.v $(PART_FINAL)/6_final.v \
	  --chains cau_top=$(TOP_CHAINS) --chains cau_part=$(PART_FINAL)/scan_chains.tsv \
	  --work $(CHECKS_DIR)/scan_shift_final/work

# The small case shifts, also with functional loads on its flops and with
# flops behind an AO22 or OA22 scan multiplexer, and fails with a cut chain,
# a forked chain, a missing lockup latch, a chain file that lists another
# order or a multiplexer whose selects are swapped.
scan_shift_sim_cases:
	scripts/scan_shift_sim tests/cases/scan_shift_stitched.v --work $(CHECKS_DIR)/scan_shift_stitched
	scripts/scan_shift_sim tests/cases/scan_shift_functional_branch.v \
	  --chains scan_shift_case_part=tests/cases/scan_shift_chains_part.tsv \
	  --work $(CHECKS_DIR)/scan_shift_functional_branch
	scripts/scan_shift_sim tests/cases/scan_shift_multiplexed.v --work $(CHECKS_DIR)/scan_shift_multiplexed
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
	@mkdir -p $(CHECKS_DIR); swapped=$(CHECKS_DIR)/scan_shift_swapped_selects.v; log=$(CHECKS_DIR)/scan_shift_swapped_selects.log; \
	sed 's/\.A1(se_tree), \.A2(s0), \.B1(se_tree_n)/.A1(se_tree_n), .A2(s0), .B1(se_tree)/' \
	  tests/cases/scan_shift_multiplexed.v > $$swapped; \
	scripts/scan_shift_sim $$swapped --work $(CHECKS_DIR)/scan_shift_swapped_selects > $$log 2>&1; \
	status=$$?; cat $$log; \
	test $$status -ne 0 && grep -q "scan multiplexer m0 (AO22x1_ASAP7_75t_L) does not pass A2 to Y with scan_en high" $$log \
	  && grep -q "chain 0: the pattern does not come out" $$log
	@echo "scan_shift_sim_cases: the cut chain, the fork, the missing lockup latch, the wrong chain file and the" \
	  "swapped multiplexer selects failed as they must"

# The revision 2 top with the selects of spare_ahb_mux2_0, the scan
# multiplexer of REFUSED, swapped must fail at that multiplexer.
SCAN_SHIFT_MUX = spare_ahb_mux2_0

scan_shift_final_cases:
	@test "$(TOP_FINAL_REVISION)" = 2 \
	  || { echo "scan_shift_final_cases: FAIL: the case needs the revision 2 top, TOP_FINAL_REVISION=2"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan_shift_final_swapped; swapped=$(CHECKS_DIR)/scan_shift_final_swapped/cau_top.v; \
	log=$(CHECKS_DIR)/scan_shift_final_swapped.log; \
	scripts/netlist_edit $(TOP_FINAL)/6_final.v $(SCAN_SHIFT_MUX) --swap A1 B1 > $$swapped || exit 1; \
	scripts/scan_shift_sim $$swapped $(PART_FINAL)/6_final.v \
	  --work $(CHECKS_DIR)/scan_shift_final_swapped/work > $$log 2>&1; \
	status=$$?; cat $$log; \
	test $$status -ne 0 && grep -q "scan multiplexer $(SCAN_SHIFT_MUX) (.*) does not pass A2 to Y with scan_en high" $$log \
	  && grep -q "chain 0: the pattern does not come out" $$log
	@echo "scan_shift_final_cases: the routed top with the selects of $(SCAN_SHIFT_MUX) swapped failed as it must"
