# Release 1.5 signal-integrity ECO on the 1.4 top
# Include after eco/eco_top.mk, whose revision 2 stage writes the top that
# this stage starts from.
#
# The plan (eco/si_fixes.tsv) sizes drivers, adds repeaters on the routes of
# long top-level nets and gives victims a rule of wider spacing. Only the
# plan's cells may move, and only its nets are routed again, in a scratch
# session that holds every other net, the clock nets among them, as special
# wiring.
ECO_SI_DIR ?= $(TOP_WORK)/eco_si
ECO_SI_FIXES ?= eco/si_fixes.tsv
ECO_SI_PLAN = $(ECO_SI_DIR)/si_plan.tsv
ECO_SI_THREADS ?= 6
ECO_SI_LAYERS ?= M2-M7
ECO_SI_RULE_LAYERS ?= M4-M7
ECO_SI_SCRIPTS = $(ECO_NET_LAYERS_HOOK) flow/cau_top/eco_si_edit.tcl flow/cau_top/eco_si_plan.py flow/cau_top/eco_si_route.tcl flow/cau_top/eco_si_rules.tcl \
  flow/cau_top/eco_si_final.tcl flow/cau_top/eco_si_wires.py
ECO_SI_SESSION = ECO_DIR=$(ECO_SI_DIR) REPORTS_DIR=$(ECO_SI_DIR) ECO_THREADS=$(ECO_SI_THREADS) \
  ECO_LEFS="$(strip $(ECO_REV2_LEFS))" ECO_SCRIPTS_DIR=$(FLOW_HOME)/scripts

.PHONY: eco-si-top

eco-si-top: $(ECO_SI_DIR)/6_final.gds $(ECO_SI_DIR)/wiring_check.tsv

# place each repeater on its net's 1.4 route
$(ECO_SI_PLAN): $(ECO_REV2_DIR)/6_final.def $(call stamp,eco-si-plan,$(ECO_SI_FIXES) flow/cau_top/eco_si_plan.py)
	@mkdir -p $(ECO_SI_DIR)
	python3 flow/cau_top/eco_si_plan.py --def $(ECO_REV2_DIR)/6_final.def --fixes $(ECO_SI_FIXES) \
	  --block-lef $(PART_VIEWS)/cau_part.lef --block-lef $(ASAP7_DIR)/lef/fakeram_256x64.lef --out $@

# size, add the repeaters and legalize them, with every other cell locked
$(ECO_SI_DIR)/eco_edit.def $(ECO_SI_DIR)/route_nets.tsv &: $(ECO_REV2_DIR)/6_final.odb $(ECO_SI_PLAN) \
  $(call stamp,eco-si-edit,eco/eco_si.mk $(ECO_SI_SCRIPTS))
	@mkdir -p $(ECO_SI_DIR)
	$(ECO_SI_SESSION) ECO_DB_IN=$(ECO_REV2_DIR)/6_final.odb ECO_PLAN=$(ECO_SI_PLAN) \
	  ECO_FILL_CELLS="$(strip $(ECO_FILL_CELLS))" \
	  $(PNR_EXE) -exit flow/cau_top/eco_si_edit.tcl > $(ECO_SI_DIR)/edit.log 2>&1 \
	  || (grep -E '^eco_si_edit|ERROR' $(ECO_SI_DIR)/edit.log | tail -20; exit 1)
	@grep -E '^eco_si_edit: [0-9]' $(ECO_SI_DIR)/edit.log

# route the plan's nets in the scratch session and splice them in
$(ECO_SI_DIR)/eco_spliced.def: $(ECO_SI_DIR)/eco_edit.def
	$(ECO_SI_SESSION) ECO_LAYERS=$(ECO_SI_LAYERS) ECO_RULE_LAYERS=$(ECO_SI_RULE_LAYERS) ECO_NET_LAYERS_HOOK=$(ECO_NET_LAYERS_HOOK) \
	  ECO_RULES=$(abspath flow/cau_top/eco_si_rules.tcl) \
	  $(PNR_EXE) -exit flow/cau_top/eco_si_route.tcl > $(ECO_SI_DIR)/route.log 2>&1 \
	  || (grep -E '^eco_si_route|ERROR' $(ECO_SI_DIR)/route.log | tail -20; exit 1)
	@grep -E '^eco_si_route: [0-9]' $(ECO_SI_DIR)/route.log
	python3 flow/cau_top/eco_si_wires.py splice --def-in $(ECO_SI_DIR)/eco_edit.def \
	  --routed $(ECO_SI_DIR)/eco_scratch_routed.def --nets $(ECO_SI_DIR)/route_nets_final.tsv --def-out $@

# extract and write the final views
$(ECO_SI_DIR)/6_final.odb $(ECO_SI_DIR)/6_final.def $(ECO_SI_DIR)/6_final.v $(ECO_SI_DIR)/6_final.spef &: \
  $(ECO_SI_DIR)/eco_spliced.def
	$(ECO_SI_SESSION) ECO_RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  $(PNR_EXE) -exit flow/cau_top/eco_si_final.tcl > $(ECO_SI_DIR)/final.log 2>&1 \
	  || (grep -E '^eco_si_final|ERROR' $(ECO_SI_DIR)/final.log | tail -20; exit 1)
	@grep -E '^eco_si_final: ' $(ECO_SI_DIR)/final.log
	cp $(ECO_REV2_DIR)/6_final.sdc $(ECO_SI_DIR)/6_final.sdc
	cp $(ECO_REV2_DIR)/scan_chains.tsv $(ECO_SI_DIR)/scan_chains.tsv

# every net outside the plan, each clock net among them, keeps its 1.4 wiring
$(ECO_SI_DIR)/wiring_check.tsv: $(ECO_SI_DIR)/6_final.def
	python3 flow/cau_top/eco_si_wires.py compare --old $(ECO_REV2_DIR)/6_final.def --new $< \
	  --nets $(ECO_SI_DIR)/route_nets_final.tsv --out $@.part
	mv $@.part $@

# stream the GDS as the final stage does, with the partition merged in
$(ECO_SI_DIR)/6_final.gds: $(ECO_SI_DIR)/6_final.odb
	@test -f $(PART_FINAL)/6_final.gds || { echo "eco-si-top: $(PART_FINAL)/6_final.gds is missing"; exit 1; }
	@mkdir -p $(ECO_SI_DIR)/objects $(ECO_SI_DIR)/logs $(ECO_SI_DIR)/reports
	$(TOP_FLOW) RESULTS_DIR=$(ECO_SI_DIR) OBJECTS_DIR=$(ECO_SI_DIR)/objects LOG_DIR=$(ECO_SI_DIR)/logs \
	  REPORTS_DIR=$(ECO_SI_DIR)/reports do-gds

# Plan the driver sizes from the 1.4 top under the coupling estimate (make
# eco-si-sizes); the rows go into eco/si_fixes.tsv by hand, with the rest of
# the plan.
ECO_SI_SIZE_DIR = $(TOP_WORK)/eco_si_sizes
ECO_SI_SIZE_SDC ?= $(HANDOFF_TOP)/cau_top_func_slow.sdc
ECO_SI_SIZE_SPEF ?= $(SIGNOFF_OUT)/top/parasitics/SS.spef
ECO_SI_SIZE_PART_SPEF ?= $(SIGNOFF_OUT)/part/parasitics/SS.spef
ECO_SI_SIZE_NETLIST ?= $(ECO_REV2_DIR)/6_final.v
ECO_SI_SIZE_MARGIN ?= 0.015

.PHONY: eco-si-sizes
eco-si-sizes:
	@mkdir -p $(ECO_SI_SIZE_DIR)
	ECO_THREADS=$(ECO_SI_THREADS) ECO_NETLIST=$(ECO_SI_SIZE_NETLIST) ECO_SPEF=$(ECO_SI_SIZE_SPEF) \
	  ECO_LEFS="$(filter-out %cau_part.lef,$(ECO_REV2_LEFS)) $(ASAP7_DIR)/lef/fakeram_256x128.lef" \
	  ECO_PART_NETLIST=$(PART_FINAL)/6_final.v ECO_PART_SPEF=$(ECO_SI_SIZE_PART_SPEF) \
	  ECO_LIBS="$(strip $(filter-out %cau_part_slow.lib,$(call power_recovery_libs,SS,slow)) $(ASAP7_LIB_DIR)/fakeram_256x128.lib)" ECO_SDC="$(ECO_SI_SIZE_SDC) $(CROSSTALK_ENVIRONMENT)" \
	  ECO_LATE_FACTOR=2 ECO_EARLY_FACTOR=0 ECO_SETUP_MARGIN=$(ECO_SI_SIZE_MARGIN) \
	  ECO_DONT_USE="$(TOP_DONT_USE) *_ASAP7_75t_SL" ECO_OUT=$(ECO_SI_SIZE_DIR)/sizes.tsv \
	  $(PNR_EXE) -exit flow/cau_top/eco_si_size.tcl > $(ECO_SI_SIZE_DIR)/size.log 2>&1 \
	  || (grep -E '^eco_si_size|ERROR' $(ECO_SI_SIZE_DIR)/size.log | tail -20; exit 1)
	@grep -E '^eco_si_size' $(ECO_SI_SIZE_DIR)/size.log

# Compare the masks of 1.4 and 1.5 layer by layer, for the record; this ECO
# may change the base layers under its new and sized cells.
.PHONY: mask-diff-si
mask-diff-si:
	@mkdir -p $(MASK_DIFF_DIR)
	$(or $(PYTHON_EXE),python3) scripts/mask_diff.py --top cau_top --layer-props $(ASAP7_DIR)/KLayout/asap7.lyp \
	  --old-name 1.4 --new-name 1.5 --old $(ECO_REV2_DIR)/6_final.gds --new $(ECO_SI_DIR)/6_final.gds \
	  --any-layer --out $(MASK_DIFF_DIR)/si.rst

# the top as released in 1.5, which the hand-off and the project's checks read
TOP_FINAL = $(ECO_SI_DIR)
