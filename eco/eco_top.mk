# Release 1.4 ECO on the signed-off 1.3 top
# Include after flow/cau_top/Makefile.top.mk, whose power recovery stage
# writes the 1.3 top that this stage starts from.
#
# Revision 2 is carried into the routed 1.3 top as a metal-only change. The
# pins of eco/rev2_map.tsv move onto their new nets, every cell stays where
# it is, and only the wiring of M1 to M4 changes. The router works in a
# scratch session in which every other net is held as special wiring, and
# its wiring is spliced into the 1.3 DEF.
ECO_REV2_DIR = $(TOP_WORK)/eco_rev2
ECO_REV2_THREADS ?= 8
ECO_REV2_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x64.lef $(PART_VIEWS)/cau_part.lef

# Nets that lose a pin and whose pruned wiring would leave a line end too
# close to a neighbour; they are routed again whole, on M1 to M4 alone.
ECO_REV2_REROUTE = _07535_

# REFUSED joins chain 0 after this flop
ECO_REV2_CHAIN_AFTER = u_ahb_regs.underrun$$_SDFF_PP0_
ECO_REV2_FLOP = spare_ahb_dff_1
ECO_REV2_REGISTER = u_ahb_regs.refused$$_SDFF_PP0_

ECO_REV2_SCRIPTS = flow/cau_top/eco_rev2_netlist.tcl flow/cau_top/eco_rev2_wires.py flow/cau_top/eco_rev2_route.tcl \
  flow/cau_top/eco_rev2_final.tcl flow/cau_top/eco_rev2_chain.py flow/cau_top/eco_cones.py
ECO_REV2_SCRATCH = ECO_DIR=$(ECO_REV2_DIR) REPORTS_DIR=$(ECO_REV2_DIR) ECO_THREADS=$(ECO_REV2_THREADS) \
  ECO_LEFS="$(strip $(ECO_REV2_LEFS))" ECO_SCRIPTS_DIR=$(FLOW_HOME)/scripts

.PHONY: eco-rev2-top

eco-rev2-top: $(ECO_REV2_DIR)/6_final.gds

# move the pins and prove the changed netlist against the patched RTL's
$(ECO_REV2_DIR)/eco_netlist.def $(ECO_REV2_DIR)/cones_check.tsv &: $(POWER_RECOVERY_DIR)/6_final.odb \
  $(SYNTH_HOME)/cau_top_eco/cau_top.v $(call stamp,eco-rev2-netlist,eco/rev2_map.tsv eco/eco_top.mk $(ECO_REV2_SCRIPTS))
	@mkdir -p $(ECO_REV2_DIR)
	$(ECO_REV2_SCRATCH) ECO_DB_IN=$(POWER_RECOVERY_DIR)/6_final.odb ECO_MAP=eco/rev2_map.tsv \
	  $(PNR_EXE) -exit flow/cau_top/eco_rev2_netlist.tcl > $(ECO_REV2_DIR)/netlist.log 2>&1 \
	  || (tail -20 $(ECO_REV2_DIR)/netlist.log; exit 1)
	@grep -E '^eco_rev2: [0-9]' $(ECO_REV2_DIR)/netlist.log
	python3 flow/cau_top/eco_cones.py --old $(ECO_REV2_DIR)/eco_netlist.v --new $(SYNTH_HOME)/cau_top_eco/cau_top.v \
	  $(foreach lib,$(ECO_CONE_LIBS),--lib $(lib)) --rename '$(ECO_REV2_FLOP)=$(ECO_REV2_REGISTER)' \
	  --constant scan_en=0 --ignore 'u_part0/scan_in*' --expect-same --out $(ECO_REV2_DIR)/cones_check.tsv \
	  > $(ECO_REV2_DIR)/cones_check.log 2>&1 || (grep -v ' removed \| new ' $(ECO_REV2_DIR)/cones_check.log | tail; exit 1)
	@tail -1 $(ECO_REV2_DIR)/cones_check.log

# prune, route in the scratch session, splice, and write the final views
$(ECO_REV2_DIR)/6_final.odb $(ECO_REV2_DIR)/6_final.def $(ECO_REV2_DIR)/6_final.v $(ECO_REV2_DIR)/6_final.spef &: $(ECO_REV2_DIR)/eco_netlist.def
	python3 flow/cau_top/eco_rev2_wires.py prune --def-in $(ECO_REV2_DIR)/eco_netlist.def \
	  --touched $(ECO_REV2_DIR)/touched.tsv $(foreach net,$(ECO_REV2_REROUTE),--reroute $(net)) \
	  --def-out $(ECO_REV2_DIR)/eco_pruned.def --plan $(ECO_REV2_DIR)/wiring_plan.tsv > $(ECO_REV2_DIR)/prune.log 2>&1 \
	  || (tail -5 $(ECO_REV2_DIR)/prune.log; exit 1)
	$(ECO_REV2_SCRATCH) $(PNR_EXE) -exit flow/cau_top/eco_rev2_route.tcl > $(ECO_REV2_DIR)/route.log 2>&1 \
	  || (grep -E '^eco_rev2_route' $(ECO_REV2_DIR)/route.log | tail -20; exit 1)
	@grep -E '^eco_rev2_route: [0-9]|excused' $(ECO_REV2_DIR)/route.log
	python3 flow/cau_top/eco_rev2_wires.py splice --def-in $(ECO_REV2_DIR)/eco_pruned.def \
	  --routed $(ECO_REV2_DIR)/eco_scratch_routed.def --plan $(ECO_REV2_DIR)/wiring_plan.tsv \
	  --def-out $(ECO_REV2_DIR)/eco_spliced.def > $(ECO_REV2_DIR)/splice.log 2>&1 || (tail -5 $(ECO_REV2_DIR)/splice.log; exit 1)
	$(ECO_REV2_SCRATCH) ECO_START_PLACEMENT=$(ECO_REV2_DIR)/start_placement.tsv \
	  ECO_RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  $(PNR_EXE) -exit flow/cau_top/eco_rev2_final.tcl > $(ECO_REV2_DIR)/final.log 2>&1 \
	  || (tail -20 $(ECO_REV2_DIR)/final.log; exit 1)
	cp $(POWER_RECOVERY_DIR)/6_final.sdc $(ECO_REV2_DIR)/6_final.sdc
	python3 flow/cau_top/eco_rev2_chain.py --chains $(TOP_RESULTS)/scan_chains.tsv --after '$(ECO_REV2_CHAIN_AFTER)' \
	  --insert $(ECO_REV2_FLOP) --cell DFFHQNx1_ASAP7_75t_L --out $(ECO_REV2_DIR)/scan_chains.tsv

# stream the GDS as the final stage does, with the partition merged in
$(ECO_REV2_DIR)/6_final.gds: $(ECO_REV2_DIR)/6_final.odb
	@test -f $(PART_FINAL)/6_final.gds || { echo "eco-rev2-top: $(PART_FINAL)/6_final.gds is missing"; exit 1; }
	@mkdir -p $(ECO_REV2_DIR)/objects $(ECO_REV2_DIR)/logs $(ECO_REV2_DIR)/reports
	$(TOP_FLOW) RESULTS_DIR=$(ECO_REV2_DIR) OBJECTS_DIR=$(ECO_REV2_DIR)/objects LOG_DIR=$(ECO_REV2_DIR)/logs \
	  REPORTS_DIR=$(ECO_REV2_DIR)/reports do-gds

# the spares that revision 2 takes are marked used on the spare list
SPARE_LIST_MAPS = eco/rev2_map.tsv

# A gate of revision 2 whose outputs drive nothing, and that the 1.3 top
# did not already leave so, would be a spare for the list. There is none.
DEAD_GATES_DIR = $(CHECKS_DIR)/dead_gates
DEAD_GATES = $(PNR_EXE) -exit flow/cau_top/dead_gates.tcl

# $(call dead_gates_list,DATABASE,NAME[,CASE])
dead_gates_list = DEAD_GATES_DB=$(1) DEAD_GATES_OUT=$(DEAD_GATES_DIR)/$(2).tsv DEAD_GATES_CASE=$(3) \
  $(DEAD_GATES) > $(DEAD_GATES_DIR)/$(2).log 2>&1 || { tail -5 $(DEAD_GATES_DIR)/$(2).log; exit 1; }; \
  grep '^dead_gates: [0-9]' $(DEAD_GATES_DIR)/$(2).log

# $(call dead_gates_compare,NAME)
dead_gates_compare = new=$$(comm -13 <(sort $(DEAD_GATES_DIR)/release_1_3.tsv) <(sort $(DEAD_GATES_DIR)/$(1).tsv)); \
  if [ -n "$$new" ]; then echo "dead_gates: FAIL: new dead gates in $(1):"; echo "$$new"; exit 1; fi; \
  echo "dead_gates: $(1) leaves no gate dead that the 1.3 top drove"

.PHONY: dead-gates dead-gates-cases
dead-gates:
	@mkdir -p $(DEAD_GATES_DIR)
	@$(call dead_gates_list,$(POWER_RECOVERY_DIR)/6_final.odb,release_1_3)
	@$(call dead_gates_list,$(ECO_REV2_DIR)/6_final.odb,rev2)
	@$(call dead_gates_compare,rev2)

# the revision 2 top with one gate cut from its load must fail
dead-gates-cases: dead-gates
	@$(call dead_gates_list,$(ECO_REV2_DIR)/6_final.odb,rev2_cut,$(abspath tests/cases/dead_gates_cut.tcl))
	@if ($(call dead_gates_compare,rev2_cut)) | grep -q '^_16739_'; then \
	  echo "dead-gates-cases: the cut gate _16739_ was found as it must"; \
	else echo "dead-gates-cases: FAIL: the cut gate _16739_ was not reported"; exit 1; fi

# Compare the masks of 1.3 and 1.4 layer by layer, flat with the partition
# merged in. Only M1 to M4 and V1 to V3 may differ.
MASK_DIFF_DIR = $(CHECKS_DIR)/mask_diff
MASK_DIFF = $(or $(PYTHON_EXE),python3) scripts/mask_diff.py --top cau_top \
  --layer-props $(ASAP7_DIR)/KLayout/asap7.lyp --old-name 1.3 --new-name 1.4 \
  --old $(POWER_RECOVERY_DIR)/6_final.gds

.PHONY: mask-diff mask-diff-cases
mask-diff:
	@mkdir -p $(MASK_DIFF_DIR)
	$(MASK_DIFF) --new $(ECO_REV2_DIR)/6_final.gds --out $(MASK_DIFF_DIR)/rev2.rst

# $(call mask_diff_case,CASE,LAYER,EXPECTED)
mask_diff_case = folder=$(MASK_DIFF_DIR)/$(1); mkdir -p $$folder; \
  $(or $(PYTHON_EXE),python3) tests/cases/mask_diff_extra_shape.py $(ECO_REV2_DIR)/6_final.gds cau_top $(2) \
    $$folder/6_final.gds || exit 1; \
  $(MASK_DIFF) --new $$folder/6_final.gds --out $$folder/table.rst > $$folder/mask_diff.log 2>&1; status=$$?; \
  grep 'FAIL' $$folder/mask_diff.log; \
  if [ $$status -ne 0 ] && grep -q 'FAIL $(3)' $$folder/mask_diff.log; then echo "mask-diff-cases: $(1) failed as it must"; \
  else echo "mask-diff-cases: FAIL: $(1) ended with exit $$status"; exit 1; fi

# a box added on the gate layer, and one on M5, must each fail
mask-diff-cases:
	@$(call mask_diff_case,gate_box,7/0,base layer 7/0 (Gate drawing) has 1 changed shapes)
	@$(call mask_diff_case,m5_box,50/0,frozen layer 50/0 (M5 drawing) has 1 changed shapes)

# Bad cases of the ECO stage's own checks, each in a folder of its own.
ECO_REV2_CASES_DIR = $(CHECKS_DIR)/eco_rev2_cases

# $(call eco_rev2_case_netlist,CASE)
eco_rev2_case_netlist = $(ECO_REV2_SCRATCH) ECO_DIR=$(ECO_REV2_CASES_DIR)/$(1) ECO_THREADS=4 \
  ECO_DB_IN=$(POWER_RECOVERY_DIR)/6_final.odb ECO_MAP=$(ECO_REV2_CASES_DIR)/$(1)/rev2_map.tsv \
  $(PNR_EXE) -exit flow/cau_top/eco_rev2_netlist.tcl > $(ECO_REV2_CASES_DIR)/$(1)/netlist.log 2>&1 \
  || { tail -5 $(ECO_REV2_CASES_DIR)/$(1)/netlist.log; exit 1; }; \
  grep -E '^eco_rev2: [0-9]' $(ECO_REV2_CASES_DIR)/$(1)/netlist.log

# $(call eco_rev2_case_verdict,CASE,STATUS,LOG,EXPECTED)
eco_rev2_case_verdict = grep FAIL $(3); \
  if [ $(2) -ne 0 ] && grep -qF '$(strip $(4))' $(3); then echo "eco_rev2_cases: $(1) failed as it must"; \
  else echo "eco_rev2_cases: FAIL: $(1) ended with exit $(2), wanted '$(strip $(4))'"; exit 1; fi

.PHONY: eco_rev2_cases eco_rev2_case_start_gate eco_rev2_case_chain eco_rev2_case_high_wiring
eco_rev2_cases: eco_rev2_case_start_gate eco_rev2_case_chain eco_rev2_case_high_wiring

# The start select left out must fail the proof. Its NOR and inverter are
# left out with _18272_/B, because their nets would float and fail the
# netlist step before the proof.
eco_rev2_case_start_gate:
	@folder=$(ECO_REV2_CASES_DIR)/start_gate; mkdir -p $$folder; \
	awk -F'\t' '$$1 != "spare_ahb_inv_0" && $$1 != "spare_ahb_nor2_0" && $$1 != "_18272_"' eco/rev2_map.tsv \
	  > $$folder/rev2_map.tsv; \
	echo "eco_rev2_cases: start_gate maps $$(grep -vc '^#' $$folder/rev2_map.tsv) pins"; \
	$(call eco_rev2_case_netlist,start_gate); \
	python3 flow/cau_top/eco_cones.py --old $$folder/eco_netlist.v --new $(SYNTH_HOME)/cau_top_eco/cau_top.v \
	  $(foreach lib,$(ECO_CONE_LIBS),--lib $(lib)) --rename '$(ECO_REV2_FLOP)=$(ECO_REV2_REGISTER)' \
	  --constant scan_en=0 --ignore 'u_part0/scan_in*' --expect-same --out $$folder/cones_check.tsv \
	  > $$folder/cones_check.log 2>&1; status=$$?; \
	grep '^eco_cones: changed' $$folder/cones_check.log | head -5; \
	$(call eco_rev2_case_verdict,start_gate,$$status,$$folder/cones_check.log,endpoints differ)

# the chain script must fail when the flop to follow is on no chain
eco_rev2_case_chain:
	@folder=$(ECO_REV2_CASES_DIR)/chain; mkdir -p $$folder; \
	python3 flow/cau_top/eco_rev2_chain.py --chains $(TOP_RESULTS)/scan_chains.tsv --after 'u_ahb_regs.no_such_flop' \
	  --insert $(ECO_REV2_FLOP) --cell DFFHQNx1_ASAP7_75t_L --out $$folder/scan_chains.tsv > $$folder/chain.log 2>&1; \
	status=$$?; $(call eco_rev2_case_verdict,chain,$$status,$$folder/chain.log,u_ahb_regs.no_such_flop is on 0 rows)

# Moving line0's net off _16739_/A2 prunes wiring of M5, which the ECO
# must keep, so the prune must fail.
eco_rev2_case_high_wiring:
	@folder=$(ECO_REV2_CASES_DIR)/high_wiring; mkdir -p $$folder; \
	(cat eco/rev2_map.tsv; printf '_16739_\tA2\t_07533_\t_07548_\n_16726_\tA2\t_07548_\t_07533_\n') \
	  > $$folder/rev2_map.tsv; \
	$(call eco_rev2_case_netlist,high_wiring); \
	python3 flow/cau_top/eco_rev2_wires.py prune --def-in $$folder/eco_netlist.def --touched $$folder/touched.tsv \
	  $(foreach net,$(ECO_REV2_REROUTE),--reroute $(net)) --def-out $$folder/eco_pruned.def \
	  --plan $$folder/wiring_plan.tsv > $$folder/prune.log 2>&1; status=$$?; \
	$(call eco_rev2_case_verdict,high_wiring,$$status,$$folder/prune.log,would lose wiring on M5)

# the top as released in 1.4, which the hand-off and the project's checks read
TOP_FINAL = $(ECO_REV2_DIR)
TOP_FINAL_REVISION = 2
