# Top layout through global placement, with its floorplan checks and bumps
# Include after flow/cau_part/Makefile.part.mk, which synthesizes both levels,
# and after eco/eco.mk, which names the partition's ECO folder.

TOP_WORK = $(abspath build/cau_top)
TOP_RESULTS = $(TOP_WORK)/results/asap7/cau_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/cau_top/base
# The top is placed on the partition of release 1.2, after its scan_en ECO.
PART_VIEWS ?= $(PART_ECO_DIR)

include flow/cau_top/settings.mk

TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/cau_top/config.mk) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(FLOW_CORES) CAU_SDC=$(abspath $(TOP_SDC)) CAU_PART_VIEWS=$(PART_VIEWS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" $(PNR_FLOW_VARS)
TOP_SEEDED = -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/*.lef $(PART_VIEWS)/cau_part.lef
TOP_FLOORPLAN_CHECK = python3 scripts/check_floorplan_top.py --config flow/cau_top/config.mk \
  $(foreach lef,$(TOP_LEFS),--lef '$(lef)')

.PHONY: place-top cts-top grt-top route-top final-top check-top-placed check-top-floorplan check-top-floorplan-selftest \
  top-bumps check-bumps-selftest ci-top

# seed the layout flow with the synthesized top
$(TOP_RESULTS)/1_2_yosys.v: $(SYNTH_HOME)/cau_top/cau_top.v $(call stamp,seed-top,$(TOP_SDC_FILES))
	@mkdir -p $(TOP_RESULTS)
	cp $(SYNTH_HOME)/cau_top/cau_top.v $(TOP_RESULTS)/1_2_yosys.v
	echo 'source $$::env(CAU_SDC)' > $(TOP_RESULTS)/1_2_yosys.sdc

# Place the top on the partition's abstract. The chains are stitched and the
# placement timed after global placement, and the legalized placement is what
# the floorplan check reads. The partition's views and GDS are built first.
place-top: $(TOP_RESULTS)/3_5_place_dp.odb

TOP_PLACE_SCRIPTS = $(addprefix flow/cau_top/,geometry.tcl macro_place.tcl pins.tcl tapcell.tcl pdn.tcl \
  post_pdn.tcl clock_roots.tcl bus_repeaters.tcl scan_stitch.tcl spare_cells.tcl post_global_place.tcl \
  post_detail_place.tcl timing_summary.tcl) \
  flow/common/scan_swap.tcl flow/common/placed_report.tcl

$(TOP_RESULTS)/3_5_place_dp.odb: $(TOP_RESULTS)/1_2_yosys.v $(call stamp,place-top,$(TOP_PLACE_SCRIPTS) flow/cau_top/config.mk \
  $(TOP_SDC_FILES) flow/cau_top/settings.mk) $(PART_VIEWS)/cau_part.lef | $(PART_VIEWS)/6_final.gds
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/2_*.odb $(TOP_RESULTS)/3_*.odb $(TOP_RESULTS)/3_*.def
	$(TOP_FLOW) $(TOP_SEEDED) $(TOP_RESULTS)/3_5_place_dp.odb
	@sed -n '1,12p' $(TOP_REPORTS)/3_3_place_gp_timing.rpt

$(TOP_RESULTS)/3_5_place_dp.def: $(TOP_RESULTS)/3_5_place_dp.odb $(call stamp,export-top,flow/cau_top/export_legal.tcl)
	RESULTS_DIR=$(TOP_RESULTS) $(PNR_EXE) -exit flow/cau_top/export_legal.tcl > $(TOP_WORK)/export_legal.log 2>&1 \
	  || (tail -20 $(TOP_WORK)/export_legal.log; exit 1)

# Build the clock tree, route and finish, each stage from the one before. The
# tree is balanced to the partition's views, so new views build it again.
cts-top: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_5_place_dp.odb $(call stamp,cts-top,flow/cau_top/pre_cts.tcl flow/cau_top/post_cts.tcl \
  flow/cau_top/clock_roots.tcl flow/cau_top/scan_reorder.tcl flow/cau_top/shift_hold.tcl \
  flow/cau_top/timing_summary.tcl flow/common/post_cts.tcl flow/cau_top/config.mk) \
  $(PART_VIEWS)/cau_part_slow.lib $(PART_VIEWS)/cau_part_fast.lib
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_FLOW) $(TOP_SEEDED) do-3_place do-3_place.sdc do-cts
	@cat $(TOP_REPORTS)/4_1_cts_paths.rpt

grt-top: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(call stamp,grt-top,flow/cau_top/post_global_route.tcl flow/cau_top/shift_hold.tcl flow/cau_top/hold_trim.tcl \
  flow/cau_top/config.mk tools/tools.mk)
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_FLOW) $(TOP_SEEDED) do-5_1_grt
	@cat $(TOP_REPORTS)/5_1_grt_paths.rpt

route-top: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	$(TOP_FLOW) $(TOP_SEEDED) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final stage fills metal, reports at both corners and writes the DEF,
# then streams the GDS with the partition's layout merged in.
final-top: $(TOP_RESULTS)/6_final.gds

# The partition's layout is built before the top is placed and only checked
# for here, so that this rule never starts the partition's own flow.
$(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.odb &: $(TOP_RESULTS)/5_route.odb \
  $(call stamp,final-top,flow/cau_top/pre_final_report.tcl flow/cau_top/post_final_report.tcl)
	@test -f $(PART_VIEWS)/6_final.gds || { echo "final-top: $(PART_VIEWS)/6_final.gds is missing"; exit 1; }
	$(TOP_FLOW) $(TOP_SEEDED) do-finish do-gds
	@cat $(TOP_REPORTS)/6_final_paths.rpt

# Constraints, macros and grid of the placed top. The spare flops keep their
# clock pins on ties, and the check accepts exactly the flops on the spare list.
TOP_SPARE_LIST = views/cau_top/spare_cells.tsv
TOP_PLACED_CHECK = $(TOP_FLOW) CAU_CHECK_SPARES=$(abspath $(TOP_SPARE_LIST))

check-top-placed: place-top
	$(TOP_PLACED_CHECK) $(TOP_SEEDED) do-cau-placed-check

# outline, channels, orientations, keep-outs, pin sides and layers
check-top-floorplan: $(TOP_RESULTS)/3_5_place_dp.def
	$(TOP_FLOORPLAN_CHECK) $(TOP_RESULTS)/3_5_place_dp.def

# the same check must fail on a spoiled copy of the placed top
check-top-floorplan-selftest: $(TOP_RESULTS)/3_5_place_dp.def
	scripts/check_floorplan_top_selftest.sh $(TOP_RESULTS)/3_5_place_dp.def $(TOP_WORK)/selftest \
	  $(foreach lef,$(TOP_LEFS),--lef '$(lef)')

# bump feed points for the top's power.sources
top-bumps: $(TOP_WORK)/bump_sources.toml

$(TOP_WORK)/bump_sources.toml: $(TOP_RESULTS)/3_5_place_dp.def $(call stamp,bumps-top,scripts/bumps.py)
	python3 scripts/bumps.py $(TOP_RESULTS)/3_5_place_dp.def $@

check-bumps-selftest: $(TOP_RESULTS)/3_5_place_dp.def
	scripts/bumps_selftest.sh $(TOP_RESULTS)/3_5_place_dp.def $(TOP_WORK)/selftest

ci-top: check-top-placed check-top-floorplan check-top-floorplan-selftest top-bumps check-bumps-selftest

# The same check on the signed-off top, which is checked as placed. On
# revision 2 the spares that the list marks used are logic.
TOP_FINAL_CHECK = $(TOP_PLACED_CHECK) RESULTS_DIR=$(TOP_FINAL) LOG_DIR=$(abspath $(CHECKS_DIR))/check_placed \
  CAU_CHECK_DESIGN=6_final.odb CAU_CHECK_SDC=6_final.sdc CAU_CHECK_LEGALIZE=0 \
  CAU_CHECK_USED_SPARES=$(if $(filter 2,$(TOP_FINAL_REVISION)),1,0)

.PHONY: check_placed_final check_placed_cases
check_placed_final:
	@mkdir -p $(CHECKS_DIR)/check_placed
	$(TOP_FINAL_CHECK) CAU_CHECK_LOG=$(abspath $(CHECKS_DIR))/check_placed/final.log do-cau-placed-check

# A flop with a tied clock must fail when it is not on the spare list, both
# when it carries another name and when its name is dropped from the list,
# and on revision 2 when the list marks it used.
# $(call check_placed_case,CASE,OPTIONS,EXPECTED)
check_placed_case = log=$(abspath $(CHECKS_DIR))/check_placed/$(1).log; \
  $(TOP_FINAL_CHECK) CAU_CHECK_LOG=$$log $(strip $(2)) do-cau-placed-check > /dev/null 2>&1; status=$$?; \
  grep '^check_placed: FAIL' $$log; \
  if [ $$status -ne 0 ] && grep -qF "FAIL constraints: $(strip $(3))" $$log; then \
    echo "check_placed_cases: $(1) failed as it must"; \
  else echo "check_placed_cases: FAIL: $(1) ended with exit $$status, wanted 1 and '$(strip $(3))'"; exit 1; fi

check_placed_cases:
	@mkdir -p $(CHECKS_DIR)/check_placed
	@$(call check_placed_case,unlisted_flop,CAU_CHECK_CASE=$(abspath tests/cases/check_placed_unlisted_flop.tcl), \
	  dead_flop_0/CLK has no clock and dead_flop_0 is not on the spare list)
	@list=$(abspath $(CHECKS_DIR))/check_placed/dropped_flop.tsv; \
	  flop=$$(awk -F'\t' '$$2 ~ /^DFF/ {print $$1; exit}' $(TOP_SPARE_LIST)); \
	  test -n "$$flop" || { echo "check_placed_cases: FAIL: no flop on $(TOP_SPARE_LIST)"; exit 1; }; \
	  awk -F'\t' -v flop=$$flop '$$1 != flop' $(TOP_SPARE_LIST) > $$list; \
	  echo "check_placed_cases: $$flop dropped from the spare list"; \
	  $(call check_placed_case,dropped_flop,CAU_CHECK_SPARES=$$list, \
	  $$flop/CLK has no clock and $$flop is not on the spare list)
	@$(if $(filter 2,$(TOP_FINAL_REVISION)),$(call check_placed_case,used_flop, \
	  CAU_CHECK_CASE=$(abspath tests/cases/check_placed_used_flop.tcl), \
	  spare_ahb_dff_1/CLK has no clock and spare_ahb_dff_1 is listed as used),true)

# Spare cells, when the layout is run with CAU_SPARE_CELLS=1. The check reads
# a saved top (make spare_cells_check SPARE_CHECK_DB=...), and must fail on
# each spoiled copy that tests/cases makes of it. On a top after a metal-only
# ECO, SPARE_CHECK_LIST names the spare list, whose used spares are checked
# for their place alone.
SPARE_CHECK_DB ?= $(TOP_RESULTS)/6_final.odb
SPARE_CHECK_LIST ?=
SPARE_CHECK = SPARE_CHECK_DB=$(SPARE_CHECK_DB) SPARE_CHECK_LIST=$(SPARE_CHECK_LIST) \
  $(PNR_EXE) -exit flow/cau_top/spare_check.tcl

spare_comma := ,

# $(call spare_case,CASE,EXPECTED)
spare_case = log=$(CHECKS_DIR)/spare_cells_$(1).log; \
  SPARE_CHECK_CASE=tests/cases/spare_cells_$(1).tcl $(SPARE_CHECK) > $$log 2>&1; status=$$?; \
  grep '^spare_cells: FAIL' $$log; test $$status -ne 0 && grep -q '$(2)' $$log \
  && echo "spare_cells_cases: $(1) failed as it must"

.PHONY: spare_cells_check spare_cells_cases spare_cells_final spare-list
# the spares of the signed-off top, after its ECO stages
SPARE_FINAL_LIST = $(if $(filter 2,$(TOP_FINAL_REVISION)),$(abspath $(TOP_SPARE_LIST)))

spare_cells_final:
	$(MAKE) spare_cells_check SPARE_CHECK_DB=$(TOP_FINAL)/6_final.odb SPARE_CHECK_LIST=$(SPARE_FINAL_LIST)

# Refresh the committed list of the spares as the layout placed them, each
# marked used where an ECO map of the top connects it.
SPARE_LIST_MAPS ?=

spare-list: $(TOP_REPORTS)/spare_cells.tsv $(SPARE_LIST_MAPS)
	@mkdir -p $(CHECKS_DIR)
	python3 flow/cau_top/spare_list.py --placed $< $(foreach map,$(SPARE_LIST_MAPS),--map $(map)) \
	  --header "Generated by flow/cau_top/spare_list.py from the top's legal placement (make place-top) and $(or $(SPARE_LIST_MAPS),no ECO map), by make spare-list" \
	  --out $(TOP_SPARE_LIST) --summary $(CHECKS_DIR)/spare_summary.rst

spare_cells_check:
	@mkdir -p $(CHECKS_DIR)
	$(SPARE_CHECK) > $(CHECKS_DIR)/spare_cells.log 2>&1; status=$$?; \
	  grep -E '^spare_(cells|check):' $(CHECKS_DIR)/spare_cells.log; exit $$status

# the cases spoil the signed-off top, and on revision 2 one moves a used spare
spare_cells_cases: SPARE_CHECK_DB = $(TOP_FINAL)/6_final.odb
spare_cells_cases: SPARE_CHECK_LIST = $(SPARE_FINAL_LIST)
spare_cells_cases:
	@mkdir -p $(CHECKS_DIR)
	@$(call spare_case,buffered,FAIL spare_gather_dff_2/CLK is on spare_case_buffered)
	@$(call spare_case,placed,FAIL spare_tap_nand2_1 is PLACED)
	@$(call spare_case,removed,FAIL spare_mbist_mux2_0 is missing)
	@$(call spare_case,clocked,FAIL spare_spine_dff_0/CLK is on)
	@$(call spare_case,wired,FAIL spare_ahb_inv_3/A is on _07641_$(spare_comma) not on a tie net of ahb)
	@$(if $(SPARE_FINAL_LIST),$(call spare_case,moved,FAIL spare_ahb_nand2_0 moved from (178.146$(spare_comma) 242.190)),true)

# Hold ECO on the routed top. The sign-off's timing of the routed database
# names the inputs that fail hold, and the ECO script repairs those alone on
# its own copy of every final view in build/cau_top/eco, so that the flow's
# files stay as they are and the sign-off can compare the two.
ECO_DIR = $(TOP_WORK)/eco

# the top as signed off, after its hold ECO and its power recovery
TOP_FINAL = $(POWER_RECOVERY_DIR)

ECO_DB_IN = $(TOP_RESULTS)/6_final.odb
ECO_TIMING = $(abspath build/signoff-runs/top-pre-eco)
ECO_SPEF = $(ECO_TIMING)/parasitics/FF.spef
ECO_THREADS ?= 6
ECO_MAX_STAGES ?= 8
ECO_FAST_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(PART_VIEWS)/cau_part_fast.lib
ECO_FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10, \
  $(cell)_ASAP7_75t_$(vt)))

.PHONY: eco-top

eco-top: $(ECO_DIR)/6_final.gds

# time the routed top as the sign-off does, and list the failing inputs
# The timing run fails whenever hold does, so its verdict is not taken here;
# the list is made only if every mode and corner was timed.
$(ECO_DIR)/hold_ends.tsv: $(ECO_DB_IN) $(call stamp,eco-ends,flow/cau_top/hold_ends.py flow/cau_top/settings.mk)
	@mkdir -p $(ECO_DIR)
	-$(SIGNOFF) run signoff/cau_top.toml -j $(SIGNOFF_CORES) --only slack -D layout_dir=$(TOP_RESULTS) \
	  --out $(ECO_TIMING) > $(ECO_DIR)/timing.log 2>&1
	@grep -E '^(PASS|FAIL|SIGNOFF)' $(ECO_DIR)/timing.log
	python3 flow/cau_top/hold_ends.py $(ECO_TIMING) --scenes 12 --margin $(ECO_HOLD_TARGET) \
	  --port-pattern '$(ECO_OUTPUT_PORTS)' --port-margin $(ECO_OUTPUT_HOLD_TARGET) --window $(ECO_HOLD_WINDOW) --out $@

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.v &: $(ECO_DIR)/hold_ends.tsv $(call stamp,eco-top,flow/cau_top/eco_hold.tcl $(dir $(TOP_SDC))shift.sdc flow/cau_top/settings.mk)
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_DIR)/6_final.sdc
	ECO_DIR=$(ECO_DIR) ECO_DB_IN=$(ECO_DB_IN) ECO_SPEF=$(ECO_SPEF) ECO_THREADS=$(ECO_THREADS) \
	  ECO_LIBS="$(strip $(ECO_FAST_LIBS))" ECO_SDC=$(abspath $(dir $(TOP_SDC))shift.sdc) \
	  ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_MAX_STAGES=$(ECO_MAX_STAGES) \
	  ECO_HOLD_LIST=$(ECO_DIR)/hold_ends.tsv ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
	  ECO_FILL_CELLS="$(strip $(ECO_FILL_CELLS))" ECO_RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  ECO_SCRIPTS_DIR=$(FLOW_HOME)/scripts REPORTS_DIR=$(ECO_DIR) \
	  $(PNR_EXE) -exit flow/cau_top/eco_hold.tcl > $(ECO_DIR)/eco_hold.log 2>&1 \
	  || (tail -30 $(ECO_DIR)/eco_hold.log; exit 1)
	@grep -E '^(eco_hold|FIGURE)' $(ECO_DIR)/eco_hold.log

# Stream the GDS as the final stage does, with the partition merged in.
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb
	@test -f $(PART_VIEWS)/6_final.gds || { echo "eco-top: $(PART_VIEWS)/6_final.gds is missing"; exit 1; }
	@mkdir -p $(ECO_DIR)/objects $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(TOP_FLOW) RESULTS_DIR=$(ECO_DIR) OBJECTS_DIR=$(ECO_DIR)/objects LOG_DIR=$(ECO_DIR)/logs \
	  REPORTS_DIR=$(ECO_DIR)/reports do-gds

# run a script of your own in the top's flow settings (make top-run RUN_SCRIPT=...)
.PHONY: top-run
top-run:
	$(TOP_FLOW) $(TOP_SEEDED) run RUN_SCRIPT=$(abspath $(RUN_SCRIPT)) RUN_LOG_NAME_STEM=$(basename $(notdir $(RUN_SCRIPT)))

# Power recovery on the routed top after its hold ECO. The stage swaps Vt
# flavours wherever every mode keeps the margins below in its own timing,
# and writes its own copy of the final views in build/cau_top/power_recovery.
# The margins are the specification's, and the guard is added to both.
# Downsizing is measured but left out unless POWER_RECOVERY_DOWNSIZE names
# how many cells may shrink, since each one needs its nets routed again.
POWER_RECOVERY_DIR = $(TOP_WORK)/power_recovery
POWER_RECOVERY_DB_IN ?= $(ECO_DIR)/6_final.odb
POWER_RECOVERY_THREADS ?= 8
POWER_RECOVERY_MODES = func mbist shift capture

# $(call power_recovery_libs,CORNER,PARTITION_VIEW)
power_recovery_libs = $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(PART_FINAL)/cau_part_$(2).lib

.PHONY: power-recovery-top

power-recovery-top: $(POWER_RECOVERY_DIR)/6_final.gds

$(POWER_RECOVERY_DIR)/6_final.odb: $(POWER_RECOVERY_DB_IN) \
  $(call stamp,power-recovery-top,flow/cau_top/power_recovery.tcl flow/cau_top/settings.mk $(TOP_MODE_SDC_FILES))
	@mkdir -p $(POWER_RECOVERY_DIR)
	cp $(dir $(POWER_RECOVERY_DB_IN))6_final.sdc $(POWER_RECOVERY_DIR)/6_final.sdc
	ECO_DIR=$(POWER_RECOVERY_DIR) ECO_DB_IN=$(POWER_RECOVERY_DB_IN) ECO_SPEF=$(dir $(POWER_RECOVERY_DB_IN))6_final.spef \
	  ECO_THREADS=$(POWER_RECOVERY_THREADS) ECO_MODES="$(POWER_RECOVERY_MODES)" ECO_SDC_DIR=$(abspath $(dir $(TOP_SDC))) \
	  ECO_SLOW_LIBS="$(strip $(call power_recovery_libs,SS,slow))" \
	  ECO_FAST_LIBS="$(strip $(call power_recovery_libs,FF,fast))" \
	  ECO_TYPICAL_LIBS="$(strip $(call power_recovery_libs,TT,typical))" \
	  ECO_SETUP_MARGIN=$(POWER_RECOVERY_SETUP_MARGIN) ECO_HOLD_MARGIN=$(POWER_RECOVERY_HOLD_MARGIN) \
	  ECO_GUARD=$(POWER_RECOVERY_GUARD) ECO_DOWNSIZE=$(POWER_RECOVERY_DOWNSIZE) ECO_DONT_USE="$(TOP_DONT_USE)" \
	  ECO_FILL_CELLS="$(strip $(ECO_FILL_CELLS))" ECO_RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  ECO_SCRIPTS_DIR=$(FLOW_HOME)/scripts REPORTS_DIR=$(POWER_RECOVERY_DIR) \
	  /usr/bin/time -v $(PNR_EXE) -exit flow/cau_top/power_recovery.tcl > $(POWER_RECOVERY_DIR)/power_recovery.log 2>&1 \
	  || (tail -30 $(POWER_RECOVERY_DIR)/power_recovery.log; exit 1)
	@grep -E '^(power_recovery|FIGURE)|Elapsed' $(POWER_RECOVERY_DIR)/power_recovery.log

# stream the GDS as the final stage does, with the partition merged in
$(POWER_RECOVERY_DIR)/6_final.gds: $(POWER_RECOVERY_DIR)/6_final.odb
	@test -f $(PART_FINAL)/6_final.gds || { echo "power-recovery-top: $(PART_FINAL)/6_final.gds is missing"; exit 1; }
	@mkdir -p $(POWER_RECOVERY_DIR)/objects $(POWER_RECOVERY_DIR)/logs $(POWER_RECOVERY_DIR)/reports
	$(TOP_FLOW) RESULTS_DIR=$(POWER_RECOVERY_DIR) \
	  OBJECTS_DIR=$(POWER_RECOVERY_DIR)/objects LOG_DIR=$(POWER_RECOVERY_DIR)/logs \
	  REPORTS_DIR=$(POWER_RECOVERY_DIR)/reports do-gds
