# Top layout of release 1.6
# Include after eco/part_rst.mk, which writes the partition views that this
# top is placed on, and after flow/cau_top/Makefile.top.mk, whose hooks and
# settings it shares.

TOP16_WORK = $(abspath build/cau_top_16)
TOP16_RESULTS = $(TOP16_WORK)/results/asap7/cau_top/base
TOP16_REPORTS = $(TOP16_WORK)/reports/asap7/cau_top/base
TOP16_LOGS = $(TOP16_WORK)/logs/asap7/cau_top/base
TOP16_PART_VIEWS ?= $(PART_RST_DIR)
# revision 2 before the reset repairs (eco/eco.mk)
TOP16_NETLIST = $(SYNTH_HOME)/cau_top_16/cau_top.v

TOP16_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/cau_top_16/config.mk) WORK_HOME=$(TOP16_WORK) \
  NUM_CORES=$(FLOW_CORES) CAU_SDC=$(abspath $(TOP_SDC)) CAU_PART_VIEWS=$(TOP16_PART_VIEWS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" $(PNR_FLOW_VARS) CAU_NET_LAYERS=$(TOOLS_DIR)/eco_net_layers.tcl
TOP16_SEEDED = -o $(TOP16_RESULTS)/1_2_yosys.v -o $(TOP16_RESULTS)/1_2_yosys.sdc

TOP16_RULE_SCRIPTS = $(addprefix flow/cau_top_16/,config.mk rules.tcl rule_classes.tsv) tools/tools.mk

.PHONY: place-top-16 cts-top-16 grt-top-16 route-top-16 final-top-16

# seed the layout flow with the synthesis of revision 2
$(TOP16_RESULTS)/1_2_yosys.v: $(TOP16_NETLIST) $(call stamp,seed-top-16,$(TOP_SDC_FILES))
	@mkdir -p $(TOP16_RESULTS)
	cp $(TOP16_NETLIST) $(TOP16_RESULTS)/1_2_yosys.v
	echo 'source $$::env(CAU_SDC)' > $(TOP16_RESULTS)/1_2_yosys.sdc

place-top-16: $(TOP16_RESULTS)/3_5_place_dp.odb

$(TOP16_RESULTS)/3_5_place_dp.odb: $(TOP16_RESULTS)/1_2_yosys.v $(call stamp,place-top-16,$(TOP_PLACE_SCRIPTS) \
  $(TOP16_RULE_SCRIPTS) $(TOP_SDC_FILES) flow/cau_top/settings.mk) $(TOP16_PART_VIEWS)/cau_part.lef \
  | $(TOP16_PART_VIEWS)/6_final.gds
	rm -f $(TOP16_RESULTS)/1_synth.* $(TOP16_RESULTS)/2_*.odb $(TOP16_RESULTS)/3_*.odb $(TOP16_RESULTS)/3_*.def
	$(TOP16_FLOW) $(TOP16_SEEDED) $(TOP16_RESULTS)/3_5_place_dp.odb
	@sed -n '1,12p' $(TOP16_REPORTS)/3_3_place_gp_timing.rpt

# The tree and every later stage carry the plan's rules.
cts-top-16: $(TOP16_RESULTS)/4_cts.odb

$(TOP16_RESULTS)/4_cts.odb: $(TOP16_RESULTS)/3_5_place_dp.odb $(call stamp,cts-top-16,flow/cau_top/pre_cts.tcl \
  flow/cau_top/post_cts.tcl flow/cau_top/clock_roots.tcl flow/cau_top/scan_reorder.tcl flow/cau_top/shift_hold.tcl \
  flow/cau_top/timing_summary.tcl flow/common/post_cts.tcl flow/cau_top_16/pre_cts.tcl flow/cau_top_16/post_cts.tcl \
  $(TOP16_RULE_SCRIPTS) $(TOOLS_DIR)/eco_net_layers.tcl) \
  $(TOP16_PART_VIEWS)/cau_part_slow.lib $(TOP16_PART_VIEWS)/cau_part_fast.lib
	rm -f $(TOP16_RESULTS)/4_* $(TOP16_RESULTS)/5_* $(TOP16_RESULTS)/6_*
	$(TOP16_FLOW) $(TOP16_SEEDED) do-3_place do-3_place.sdc do-cts
	@cat $(TOP16_REPORTS)/4_1_cts_paths.rpt

grt-top-16: $(TOP16_RESULTS)/5_1_grt.odb

$(TOP16_RESULTS)/5_1_grt.odb: $(TOP16_RESULTS)/4_cts.odb $(call stamp,grt-top-16,flow/cau_top/post_global_route.tcl \
  flow/cau_top/shift_hold.tcl flow/cau_top/hold_trim.tcl flow/cau_top_16/post_global_route.tcl $(TOP16_RULE_SCRIPTS))
	rm -f $(TOP16_RESULTS)/5_* $(TOP16_RESULTS)/6_*
	$(TOP16_FLOW) $(TOP16_SEEDED) do-5_1_grt
	@cat $(TOP16_REPORTS)/5_1_grt_paths.rpt

route-top-16: $(TOP16_RESULTS)/5_route.odb

$(TOP16_RESULTS)/5_route.odb: $(TOP16_RESULTS)/5_1_grt.odb
	rm -f $(TOP16_RESULTS)/5_2_* $(TOP16_RESULTS)/5_3_* $(TOP16_RESULTS)/5_route.* $(TOP16_RESULTS)/6_*
	$(TOP16_FLOW) $(TOP16_SEEDED) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-top-16: $(TOP16_RESULTS)/6_final.gds

$(TOP16_RESULTS)/6_final.gds $(TOP16_RESULTS)/6_final.odb &: $(TOP16_RESULTS)/5_route.odb \
  $(call stamp,final-top-16,flow/cau_top/pre_final_report.tcl flow/cau_top/post_final_report.tcl)
	@test -f $(TOP16_PART_VIEWS)/6_final.gds || { echo "final-top-16: $(TOP16_PART_VIEWS)/6_final.gds is missing"; exit 1; }
	$(TOP16_FLOW) $(TOP16_SEEDED) do-finish do-gds
	@cat $(TOP16_REPORTS)/6_final_paths.rpt

# Hold ECO on the routed top, as on the 1.3 top: the sign-off's timing of the
# routed database names the inputs that fail hold, and the 1.3 ECO script
# repairs those alone on its own copy of the final views.
TOP16_ECO_DIR = $(TOP16_WORK)/eco_hold
TOP16_ECO_TIMING = $(abspath $(SIGNOFF_OUT)/top-16-pre-eco)
TOP16_ECO_LIBS = $(filter-out %/cau_part_fast.lib,$(ECO_FAST_LIBS)) $(TOP16_PART_VIEWS)/cau_part_fast.lib
# the top of release 1.6, after its hold ECO, on which the reset repairs'
# ECO runs (eco/top_resets.mk)
TOP16_FINAL = $(TOP16_ECO_DIR)
TOP16_FLAT_DIR = $(TOP16_WORK)/eco_flat

.PHONY: eco-top-16

eco-top-16: $(TOP16_ECO_DIR)/6_final.gds

$(TOP16_ECO_DIR)/hold_ends.tsv: $(TOP16_RESULTS)/6_final.odb $(call stamp,eco-ends-16,flow/cau_top/hold_ends.py \
  flow/cau_top/settings.mk)
	@mkdir -p $(TOP16_ECO_DIR)
	-$(SIGNOFF) run signoff/cau_top_16.toml -j $(SIGNOFF_CORES) --only slack -D layout_dir=$(TOP16_RESULTS) \
	  --out $(TOP16_ECO_TIMING) > $(TOP16_ECO_DIR)/timing.log 2>&1
	@grep -E '^(PASS|FAIL|SIGNOFF)' $(TOP16_ECO_DIR)/timing.log
	python3 flow/cau_top/hold_ends.py $(TOP16_ECO_TIMING) --scenes 12 --margin $(ECO_HOLD_TARGET) \
	  --port-pattern '$(ECO_OUTPUT_PORTS)' --port-margin $(ECO_OUTPUT_HOLD_TARGET) --window $(ECO_HOLD_WINDOW) --out $@

$(TOP16_ECO_DIR)/6_final.odb $(TOP16_ECO_DIR)/6_final.v &: $(TOP16_ECO_DIR)/hold_ends.tsv \
  $(call stamp,eco-top-16,flow/cau_top/eco_hold.tcl $(dir $(TOP_SDC))shift.sdc flow/cau_top/settings.mk)
	cp $(TOP16_RESULTS)/6_final.sdc $(TOP16_ECO_DIR)/6_final.sdc
	ECO_DIR=$(TOP16_ECO_DIR) ECO_DB_IN=$(TOP16_RESULTS)/6_final.odb ECO_SPEF=$(TOP16_ECO_TIMING)/parasitics/FF.spef \
	  ECO_THREADS=$(ECO_THREADS) ECO_LIBS="$(strip $(TOP16_ECO_LIBS))" ECO_SDC=$(abspath $(dir $(TOP_SDC))shift.sdc) \
	  ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_MAX_STAGES=$(ECO_MAX_STAGES) \
	  ECO_HOLD_LIST=$(TOP16_ECO_DIR)/hold_ends.tsv ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
	  ECO_FILL_CELLS="$(strip $(ECO_FILL_CELLS))" ECO_RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  ECO_SCRIPTS_DIR=$(FLOW_HOME)/scripts REPORTS_DIR=$(TOP16_ECO_DIR) \
	  $(PNR_EXE) -exit flow/cau_top/eco_hold.tcl > $(TOP16_ECO_DIR)/eco_hold.log 2>&1 \
	  || (tail -30 $(TOP16_ECO_DIR)/eco_hold.log; exit 1)
	@grep -E '^(eco_hold|FIGURE)' $(TOP16_ECO_DIR)/eco_hold.log
	cp $(TOP16_RESULTS)/scan_chains.tsv $(TOP16_ECO_DIR)/scan_chains.tsv

# stream the GDS as the final stage does, with the partition merged in
$(TOP16_ECO_DIR)/6_final.gds: $(TOP16_ECO_DIR)/6_final.odb
	@test -f $(TOP16_PART_VIEWS)/6_final.gds || { echo "eco-top-16: $(TOP16_PART_VIEWS)/6_final.gds is missing"; exit 1; }
	@mkdir -p $(TOP16_ECO_DIR)/objects $(TOP16_ECO_DIR)/logs $(TOP16_ECO_DIR)/reports
	$(TOP16_FLOW) RESULTS_DIR=$(TOP16_ECO_DIR) OBJECTS_DIR=$(TOP16_ECO_DIR)/objects LOG_DIR=$(TOP16_ECO_DIR)/logs \
	  REPORTS_DIR=$(TOP16_ECO_DIR)/reports do-gds

# Second hold ECO, from the flat timing
# It served the top that commits d96e6df to adaebd9 laid out again from the
# repaired synthesis, and its list names that layout's cells: run it at
# adaebd9. The 1.6 top that later commits build passes the flat timing
# without it.
# The top's sign-off times the ends behind its inputs against the register
# nearest the mean clock arrival, while the flat timing counts the ports from
# the hand-off's reference register and sees their capture clock up to
# about 9 ps later. The ends that the flat timing of the hold ECO's layout
# finds under its bar, and a scan_en branch that reaches a partition before
# its window, get delay cells in the same way, timed in capture. The list is
# committed; make flat-ends-16 writes it again, from make flat_timing on the
# hold ECO's layout, its hand-off and its sign-off's parasitics.
TOP16_FLAT_ENDS = flow/cau_top_16/flat_ends.tsv
TOP16_FLAT_MAX_STAGES ?= 28
# A shared input net with eight loads can need a round for each of them.
TOP16_FLAT_MAX_ROUNDS ?= 10

.PHONY: eco-flat-top-16 flat-ends-16

eco-flat-top-16: $(TOP16_FLAT_DIR)/6_final.gds

flat-ends-16:
	-$(MAKE) flat_timing TOP_FINAL=$(TOP16_ECO_DIR) PART_FINAL=$(PART_RST_DIR) PART_VIEWS=$(PART_RST_DIR) \
	  HANDOFF_DIR=build/handoff-1.6
	python3 flow/cau_top_16/flat_ends.py $(CHECKS_DIR)/flat_timing --hold-margin 1.0 --scan-en-margin 60 \
	  --source "the hold ECO of the 1.6 top stage (make flat_timing on $(TOP16_ECO_DIR), by make flat-ends-16)" \
	  --out $(TOP16_FLAT_ENDS)

$(TOP16_FLAT_DIR)/6_final.odb $(TOP16_FLAT_DIR)/6_final.v &: $(TOP16_ECO_DIR)/6_final.odb \
  $(call stamp,eco-flat-16,flow/cau_top/eco_hold.tcl $(TOP16_FLAT_ENDS) $(dir $(TOP_SDC))capture.sdc \
  flow/cau_top/settings.mk)
	@mkdir -p $(TOP16_FLAT_DIR)
	grep -v '^#' $(TOP16_FLAT_ENDS) > $(TOP16_FLAT_DIR)/flat_ends.tsv
	cp $(TOP16_ECO_DIR)/6_final.sdc $(TOP16_FLAT_DIR)/6_final.sdc
	ECO_DIR=$(TOP16_FLAT_DIR) ECO_DB_IN=$(TOP16_ECO_DIR)/6_final.odb ECO_SPEF=$(abspath $(TOP16_ECO_DIR))/6_final.spef \
	  ECO_THREADS=$(ECO_THREADS) ECO_LIBS="$(strip $(TOP16_ECO_LIBS))" ECO_SDC=$(abspath $(dir $(TOP_SDC))capture.sdc) \
	  ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_MAX_STAGES=$(TOP16_FLAT_MAX_STAGES) ECO_MAX_ROUNDS=$(TOP16_FLAT_MAX_ROUNDS) \
	  ECO_HOLD_LIST=$(TOP16_FLAT_DIR)/flat_ends.tsv ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
	  ECO_FILL_CELLS="$(strip $(ECO_FILL_CELLS))" ECO_RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  ECO_SCRIPTS_DIR=$(FLOW_HOME)/scripts REPORTS_DIR=$(TOP16_FLAT_DIR) \
	  $(PNR_EXE) -exit flow/cau_top/eco_hold.tcl > $(TOP16_FLAT_DIR)/eco_hold.log 2>&1 \
	  || (tail -30 $(TOP16_FLAT_DIR)/eco_hold.log; exit 1)
	@grep -E '^(eco_hold|FIGURE)' $(TOP16_FLAT_DIR)/eco_hold.log
	cp $(TOP16_ECO_DIR)/scan_chains.tsv $(TOP16_FLAT_DIR)/scan_chains.tsv

$(TOP16_FLAT_DIR)/6_final.gds: $(TOP16_FLAT_DIR)/6_final.odb
	@test -f $(TOP16_PART_VIEWS)/6_final.gds || { echo "eco-flat-top-16: $(TOP16_PART_VIEWS)/6_final.gds is missing"; exit 1; }
	@mkdir -p $(TOP16_FLAT_DIR)/objects $(TOP16_FLAT_DIR)/logs $(TOP16_FLAT_DIR)/reports
	$(TOP16_FLOW) RESULTS_DIR=$(TOP16_FLAT_DIR) OBJECTS_DIR=$(TOP16_FLAT_DIR)/objects LOG_DIR=$(TOP16_FLAT_DIR)/logs \
	  REPORTS_DIR=$(TOP16_FLAT_DIR)/reports do-gds

# Committed list of the 1.6 top's spares as the layout placed them. Revision
# 2 is synthesized into this top, so no spare is used.
TOP16_SPARE_LIST = views/1.6/cau_top/spare_cells.tsv

.PHONY: spare-list-16
spare-list-16: $(TOP16_REPORTS)/spare_cells.tsv
	@mkdir -p $(dir $(TOP16_SPARE_LIST)) $(CHECKS_DIR)
	python3 flow/cau_top/spare_list.py --placed $< \
	  --header "Generated by flow/cau_top/spare_list.py from the 1.6 top's legal placement (make place-top-16), by make spare-list-16" \
	  --out $(TOP16_SPARE_LIST) --summary $(CHECKS_DIR)/spare_summary_16.rst

# layout pictures of the 1.6 top and of the partition after its rst_n ECO,
# the partition up to M3 so that its SRAM walls, lanes and pins show
.PHONY: picture-16
picture-16: $(TOP16_FINAL)/6_final.def $(PART_RST_DIR)/6_final.def
	PICTURE_DEF=$(TOP16_FINAL)/6_final.def PICTURE_PART_LEF=$(PART_RST_DIR)/cau_part.lef \
	  PICTURE_OUT=$(abspath doc/images/cau_top_16_layout.png) PICTURE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl
	PICTURE_DEF=$(PART_RST_DIR)/6_final.def PICTURE_OUT=$(abspath doc/images/cau_part_16_layout.png) \
	  PICTURE_RESOLUTION=0.15 PICTURE_TOP_LAYER=M3 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
