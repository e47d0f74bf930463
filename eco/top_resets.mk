# Release 1.7 ECO: the reset repairs of revision 2 on the routed 1.6 top
# Include after flow/cau_top_16/Makefile.top16.mk, whose hold ECO writes the
# 1.6 top that this stage starts from.
#
# eco/resets_eco.tsv adds 19 cells and moves their pins and those of 12
# registers onto new nets. Every cell of the 1.6 top stays where it is; the
# fill around the new cells gives way, and the router wires again the nets
# whose pins changed and those whose M1 or M2 wiring lies over a new cell.
# The changed netlist is then held against the synthesis of the repaired
# sources at every register input and output port.
TOP17_DIR = $(TOP16_WORK)/eco_resets
TOP17_FINAL = $(TOP17_DIR)
TOP17_THREADS ?= 8
TOP17_FILL_WINDOW_UM ?= 3
TOP17_PLAN = eco/resets_eco.tsv

.PHONY: eco-resets-top

eco-resets-top: $(TOP17_DIR)/6_final.gds $(TOP17_DIR)/cones_check.tsv

$(TOP17_DIR)/6_final.odb $(TOP17_DIR)/6_final.def $(TOP17_DIR)/6_final.v $(TOP17_DIR)/6_final.spef &: \
  $(TOP16_ECO_DIR)/6_final.odb $(call stamp,eco-resets-top,$(TOP17_PLAN) eco/top_resets.mk \
  flow/cau_top_16/eco_resets.tcl flow/cau_top_16/rules.tcl flow/cau_top_16/rule_classes.tsv \
  $(TOOLS_DIR)/eco_net_layers.tcl $(TOP_SDC_FILES))
	@mkdir -p $(TOP17_DIR)
	ECO_DIR=$(TOP17_DIR) ECO_DB_IN=$(TOP16_ECO_DIR)/6_final.odb ECO_THREADS=$(TOP17_THREADS) \
	  ECO_LIBS="$(strip $(TOP16_ECO_LIBS))" ECO_SDC=$(abspath $(dir $(TOP_SDC))func.sdc) ECO_PLAN=$(TOP17_PLAN) \
	  ECO_FILL_WINDOW_UM=$(TOP17_FILL_WINDOW_UM) ECO_FILL_CELLS="$(strip $(ECO_FILL_CELLS))" \
	  ECO_RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules ECO_SCRIPTS_DIR=$(FLOW_HOME)/scripts REPORTS_DIR=$(TOP17_DIR) \
	  CAU_TOP16_DIR=$(abspath flow/cau_top_16) CAU_RULE_CLASSES=$(abspath flow/cau_top_16/rule_classes.tsv) \
	  ECO_NET_LAYERS_HOOK=$(abspath $(TOOLS_DIR)/eco_net_layers.tcl) \
	  $(PNR_EXE) -exit flow/cau_top_16/eco_resets.tcl > $(TOP17_DIR)/eco_resets.log 2>&1 \
	  || (grep -E '^eco_resets' $(TOP17_DIR)/eco_resets.log; tail -30 $(TOP17_DIR)/eco_resets.log; exit 1)
	@grep -E '^(eco_resets|FIGURE)' $(TOP17_DIR)/eco_resets.log
	cp $(TOP16_ECO_DIR)/6_final.sdc $(TOP17_DIR)/6_final.sdc
	cp $(TOP16_ECO_DIR)/scan_chains.tsv $(TOP17_DIR)/scan_chains.tsv

# every register input and output port of the changed netlist against the
# synthesis of the repaired sources (the sign-off proves the equivalence)
$(TOP17_DIR)/cones_check.tsv: $(TOP17_DIR)/6_final.v $(SYNTH_HOME)/cau_top_eco/cau_top.v \
  $(call stamp,eco-resets-cones,flow/cau_top/eco_cones.py)
	python3 flow/cau_top/eco_cones.py --old $(TOP17_DIR)/6_final.v --new $(SYNTH_HOME)/cau_top_eco/cau_top.v \
	  $(foreach lib,$(ECO_CONE_LIBS),--lib $(lib)) --constant scan_en=0 --ignore 'u_part0/scan_in*' \
	  --expect-same --out $@.tmp > $(TOP17_DIR)/cones_check.log 2>&1 \
	  || (grep -v ' removed ' $(TOP17_DIR)/cones_check.log | tail; exit 1)
	@tail -1 $(TOP17_DIR)/cones_check.log
	mv $@.tmp $@

# stream the GDS as the final stage does, with the partition merged in
$(TOP17_DIR)/6_final.gds: $(TOP17_DIR)/6_final.odb
	@test -f $(TOP16_PART_VIEWS)/6_final.gds || { echo "eco-resets-top: $(TOP16_PART_VIEWS)/6_final.gds is missing"; exit 1; }
	@mkdir -p $(TOP17_DIR)/objects $(TOP17_DIR)/logs $(TOP17_DIR)/reports
	$(TOP16_FLOW) RESULTS_DIR=$(TOP17_DIR) OBJECTS_DIR=$(TOP17_DIR)/objects LOG_DIR=$(TOP17_DIR)/logs \
	  REPORTS_DIR=$(TOP17_DIR)/reports do-gds

# Layout pictures of the 1.7 top: the whole top, and the same with the
# ECO's cells and new nets marked. Marking needs the viewer's own session.
PICTURE17_CELLS = build/eco_resets_cells.txt
PICTURE17_NETS = build/eco_resets_nets.txt

.PHONY: picture-17
picture-17: $(TOP17_FINAL)/6_final.def $(TOP17_PLAN)
	grep -v '^#' $(TOP17_PLAN) | awk -F'\t' '$$1 == "cell" {print $$2}' > $(PICTURE17_CELLS)
	grep -v '^#' $(TOP17_PLAN) | awk -F'\t' '$$1 == "pin" && $$4 ~ /^eco_/ {print $$4}' | sort -u > $(PICTURE17_NETS)
	PICTURE_DEF=$(TOP17_FINAL)/6_final.def PICTURE_PART_LEF=$(PART_RST_DIR)/cau_part.lef \
	  PICTURE_OUT=$(abspath doc/images/cau_top_17_layout.png) PICTURE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl
	PICTURE_DEF=$(TOP17_FINAL)/6_final.def PICTURE_PART_LEF=$(PART_RST_DIR)/cau_part.lef \
	  PICTURE_MARK=$(PICTURE17_CELLS) PICTURE_MARK_NETS=$(PICTURE17_NETS) PICTURE_AREA="0 0 340.384 249" \
	  PICTURE_OUT=$(abspath doc/images/cau_top_17_eco.png) PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init scripts/layout_picture.tcl
