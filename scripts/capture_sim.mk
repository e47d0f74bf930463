# Scan capture simulation

CHECKS_DIR ?= build/checks
export CHECKS_DIR

CAPTURE_SIM_PATTERNS ?= 4

# The reference of the revision 2 top is the patched RTL's synthesis, in
# which REFUSED is a register of its own name, not the spare flop that holds
# it in the layout.
CAPTURE_SIM_TOP_REFERENCE_1 = $(SYNTH_HOME)/cau_top/cau_top.v
CAPTURE_SIM_TOP_REFERENCE_2 = $(SYNTH_HOME)/cau_top_eco/cau_top.v
CAPTURE_SIM_RENAME_2 = '$(ECO_REV2_FLOP)=$(ECO_REV2_REGISTER)'
CAPTURE_SIM_REFERENCE = $(CAPTURE_SIM_TOP_REFERENCE_$(TOP_FINAL_REVISION)) $(SYNTH_HOME)/cau_part/cau_part.v
CAPTURE_SIM_RENAME = $(CAPTURE_SIM_RENAME_$(TOP_FINAL_REVISION))
CAPTURE_SIM_SMALL = tests/cases/capture_sim_small.v --reference tests/cases/capture_sim_small_ref.v \
  --chains capture_case=tests/cases/capture_sim_chains_top.tsv \
  --chains capture_case_part=tests/cases/capture_sim_chains_part.tsv

.PHONY: capture_sim_final capture_sim_cases capture_sim_final_cases

# the routed top and its four partitions against the synthesized netlists
capture_sim_final: $(filter $(CAPTURE_SIM_TOP_REFERENCE_2),$(CAPTURE_SIM_REFERENCE))
	@test -n "$(CAPTURE_SIM_TOP_REFERENCE_$(TOP_FINAL_REVISION))" \
	  || { echo "capture_sim_final: FAIL: no reference for revision $(TOP_FINAL_REVISION)"; exit 1; }
	scripts/run_check capture_sim_final scripts/capture_sim \
	  $(TOP_FINAL)/6_final.v $(PART_FINAL)/6_final.v \
	  $(foreach file,$(CAPTURE_SIM_REFERENCE),--reference $(file)) \
	  $(foreach rename,$(CAPTURE_SIM_RENAME),--rename $(rename)) \
	  --chains cau_top=$(TOP_CHAINS) --chains cau_part=$(PART_FINAL)/scan_chains.tsv \
	  --patterns $(CAPTURE_SIM_PATTERNS) --work $(CHECKS_DIR)/capture_sim_final/work

# The small case passes, and fails with scan_en changed too close to the
# edge, with no dead cycle, with one expected bit inverted and with one gate
# of the partition changed.
capture_sim_cases:
	scripts/capture_sim $(CAPTURE_SIM_SMALL) --work $(CHECKS_DIR)/capture_sim_small
	@log=$(CHECKS_DIR)/capture_sim_early_scan_en.log; \
	scripts/capture_sim $(CAPTURE_SIM_SMALL) --program tests/cases/capture_sim_early_scan_en.prog \
	  --work $(CHECKS_DIR)/capture_sim_early_scan_en > $$log 2>&1; \
	status=$$?; cat $$log; \
	test $$status -ne 0 && grep -q "protocol: scan_en changes to 0 at .*, 0.50 ns after the scan_clk_p3 edge, outside 1 ns to 5 ns" $$log
	@log=$(CHECKS_DIR)/capture_sim_no_dead_cycle.log; \
	scripts/capture_sim $(CAPTURE_SIM_SMALL) --program tests/cases/capture_sim_no_dead_cycle.prog \
	  --work $(CHECKS_DIR)/capture_sim_no_dead_cycle > $$log 2>&1; \
	status=$$?; cat $$log; \
	test $$status -ne 0 && grep -q "protocol: scan_clk_p0 rises at .* before the dead cycle ends at 12 ns" $$log
	@log=$(CHECKS_DIR)/capture_sim_flipped_bit.log; \
	scripts/capture_sim $(CAPTURE_SIM_SMALL) --flip-expected 1:3:6 \
	  --work $(CHECKS_DIR)/capture_sim_flipped_bit > $$log 2>&1; \
	status=$$?; cat $$log; \
	test $$status -ne 0 && grep -q "mismatch: pattern 1, chain 3, position 6, u_part2/f3_0: expected 0, got 1" $$log \
	  && grep -q "1 captured bit(s) differ" $$log
	@mkdir -p $(CHECKS_DIR); wrong=$(CHECKS_DIR)/capture_sim_wrong_gate.v; log=$(CHECKS_DIR)/capture_sim_wrong_gate.log; \
	sed 's/XOR2xp5_ASAP7_75t_R x5 /XNOR2xp5_ASAP7_75t_R x5 /' tests/cases/capture_sim_small.v > $$wrong; \
	scripts/capture_sim $$wrong $(wordlist 2,$(words $(CAPTURE_SIM_SMALL)),$(CAPTURE_SIM_SMALL)) \
	  --work $(CHECKS_DIR)/capture_sim_wrong_gate > $$log 2>&1; \
	status=$$?; cat $$log; \
	test $$status -ne 0 && grep -q "mismatch: pattern 0, chain 5, position 3, u_part0/f5_1" $$log
	@echo "capture_sim_cases: the early scan_en, the missing dead cycle, the inverted expected bit and the wrong gate" \
	  "failed as they must"

# On the revision 2 top, the run fails without the name of REFUSED's flop
# in the reference, and with the functional input of its scan multiplexer
# left on its spare tie.
capture_sim_final_cases: $(CAPTURE_SIM_TOP_REFERENCE_2)
	@test "$(TOP_FINAL_REVISION)" = 2 \
	  || { echo "capture_sim_final_cases: FAIL: the cases need the revision 2 top, TOP_FINAL_REVISION=2"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/capture_sim_final_cases; log=$(CHECKS_DIR)/capture_sim_final_cases/no_rename.log; \
	scripts/capture_sim $(TOP_FINAL)/6_final.v $(PART_FINAL)/6_final.v \
	  $(foreach file,$(CAPTURE_SIM_REFERENCE),--reference $(file)) \
	  --chains cau_top=$(TOP_CHAINS) --chains cau_part=$(PART_FINAL)/scan_chains.tsv \
	  --work $(CHECKS_DIR)/capture_sim_final_cases/no_rename > $$log 2>&1; \
	status=$$?; cat $$log; \
	test $$status -ne 0 && grep -q "1 chain flops are not registers of the reference, first $(ECO_REV2_FLOP)" $$log
	@folder=$(CHECKS_DIR)/capture_sim_final_cases; log=$$folder/spare_tie.log; \
	scripts/netlist_edit $(TOP_FINAL)/6_final.v spare_ahb_mux2_0 --set B2 spare_ahb_tie_net_2 > $$folder/spare_tie.v \
	  || exit 1; \
	scripts/capture_sim $$folder/spare_tie.v $(PART_FINAL)/6_final.v \
	  $(foreach file,$(CAPTURE_SIM_REFERENCE),--reference $(file)) --rename $(CAPTURE_SIM_RENAME_2) \
	  --chains cau_top=$(TOP_CHAINS) --chains cau_part=$(PART_FINAL)/scan_chains.tsv \
	  --work $$folder/spare_tie > $$log 2>&1; \
	status=$$?; cat $$log; \
	test $$status -ne 0 && grep -q 'mismatch: pattern .*, chain 0, position 571, u_ahb_regs.refused$$_SDFF_PP0_: expected 1, got 0' $$log
	@echo "capture_sim_final_cases: the top without REFUSED's reference name and with its functional input cut" \
	  "failed as they must"
