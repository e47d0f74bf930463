# Release 1.6 ECO: the partition's rst_n input buffer at its pin
#
# The stage runs on the partition of release 1.2 (eco-scan-en-part). It moves
# the buffer that rst_n drives to the pin and routes the port's net and the
# buffer's net again, the buffer's under twice the layer spacing on M4 and
# M5. Every other cell, wire and the clock tree stay as 1.2 has them.
PART_RST_DIR = $(PART_WORK)/eco_rst_n
PART_RST_THREADS ?= 4
PART_RST_LAYERS ?= M4-M5
PART_RST_FILL_WINDOW_UM ?= 3
PART_RST_VIEW_FILES = $(PART_RST_DIR)/cau_part.lef $(foreach corner,slow fast typical,$(PART_RST_DIR)/cau_part_$(corner).lib)

.PHONY: eco-rst-part

eco-rst-part: $(PART_RST_DIR)/6_final.gds $(PART_RST_VIEW_FILES)

$(PART_RST_DIR)/6_final.odb $(PART_RST_DIR)/6_final.def $(PART_RST_DIR)/6_final.v $(PART_RST_DIR)/6_final.spef &: \
  $(PART_ECO_DIR)/6_final.odb $(call stamp,eco-rst-part,eco/part_rst.mk flow/cau_part/eco/rst_n.tcl tools/eco_net_layers.tcl $(PART_SDC))
	@mkdir -p $(PART_RST_DIR)
	cp $(PART_ECO_DIR)/scan_chains.tsv $(PART_RST_DIR)/scan_chains.tsv
	ECO_DIR=$(PART_RST_DIR) ECO_DB_IN=$(PART_ECO_DIR)/6_final.odb ECO_THREADS=$(PART_RST_THREADS) \
	  ECO_LIBS="$(strip $(PART_ECO_LIBS))" ECO_SDC=$(abspath $(PART_SDC)) ECO_PORT=rst_n \
	  ECO_RULE_LAYERS=$(PART_RST_LAYERS) ECO_NET_LAYERS_HOOK=$(ECO_NET_LAYERS_HOOK) \
	  ECO_FILL_WINDOW_UM=$(PART_RST_FILL_WINDOW_UM) ECO_FILL_CELLS="$(strip $(ECO_FILL_CELLS))" \
	  ECO_RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules ECO_SCRIPTS_DIR=$(FLOW_HOME)/scripts REPORTS_DIR=$(PART_RST_DIR) \
	  /usr/bin/time -v $(PNR_EXE) -exit flow/cau_part/eco/rst_n.tcl > $(PART_RST_DIR)/eco_rst_n.log 2>&1 \
	  || (grep -E '^eco_rst_n' $(PART_RST_DIR)/eco_rst_n.log; tail -30 $(PART_RST_DIR)/eco_rst_n.log; exit 1)
	@grep -E '^(eco_rst_n|FIGURE)|Elapsed' $(PART_RST_DIR)/eco_rst_n.log

# stream the GDS as the partition's final stage does
$(PART_RST_DIR)/6_final.gds: $(PART_RST_DIR)/6_final.odb
	@mkdir -p $(PART_RST_DIR)/objects $(PART_RST_DIR)/logs $(PART_RST_DIR)/reports
	$(PART_FLOW) $(PART_SEEDED) RESULTS_DIR=$(PART_RST_DIR) OBJECTS_DIR=$(PART_RST_DIR)/objects \
	  LOG_DIR=$(PART_RST_DIR)/logs REPORTS_DIR=$(PART_RST_DIR)/reports do-gds

# abstract and timing views, one session a corner
$(PART_RST_VIEW_FILES) &: $(PART_RST_DIR)/6_final.odb $(call stamp,abstract-part-rst,flow/common/abstract.tcl $(PART_SDC_FILES))
	@mkdir -p $(PART_RST_DIR)/logs
	$(PART_FLOW) $(PART_SEEDED) RESULTS_DIR=$(PART_RST_DIR) LOG_DIR=$(PART_RST_DIR)/logs \
	  CORNERS=slow CAU_ABSTRACT_LEF=1 CAU_ABSTRACT_STAGE=6_final do-cau-abstract
	$(PART_FLOW) $(PART_SEEDED) RESULTS_DIR=$(PART_RST_DIR) LOG_DIR=$(PART_RST_DIR)/logs \
	  CORNERS=fast CAU_ABSTRACT_STAGE=6_final do-cau-abstract
	$(PART_FLOW) $(PART_SEEDED) RESULTS_DIR=$(PART_RST_DIR) LOG_DIR=$(PART_RST_DIR)/logs \
	  CORNERS=typical CAU_ABSTRACT_STAGE=6_final do-cau-abstract
