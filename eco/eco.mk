# Release 1.1 ECO: the patched sources and their synthesis
#
# rtl/ and tb/ stay as released in 1.0, so that make rebuilds the 1.0 top.
# The ECO's RTL and test changes are patches in eco/, applied here in the
# order of ECO_PATCHES to a copy of both folders. The copy's file list names
# its own files from the checkout's root, where synthesis runs.

ECO_SRC = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
TB_FILES = $(wildcard tb/*.sv tb/*.f tb/models/*.sv)

.PHONY: eco-src synth-eco

eco-src: $(ECO_SRC)/rtl/files.f

$(ECO_SRC)/rtl/files.f: $(call stamp,eco-src,eco/eco.mk $(RTL_FILES) $(RTL_FILE_LIST) $(TB_FILES) $(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; \
	done
	sed -i 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f

# synthesize the patched top with the partition as a black box
synth-eco: $(SYNTH_HOME)/cau_top_eco/cau_top.v

$(SYNTH_HOME)/cau_top_eco/cau_top.v: $(ECO_SRC)/rtl/files.f $(call stamp,synth-eco,$(TOP_SDC_FILES) tools/synth.tcl)
	@mkdir -p $(SYNTH_HOME)/cau_top_eco
	$(call synthesize,cau_top,$(TOP_SDC),cau_part,$(TOP_MACRO_LIBS),$(SYNTH_HOME)/cau_top_eco,$(ECO_SRC)/rtl/files.f)
	@grep -E 'FLOW-040|Elapsed|Maximum resident' $(SYNTH_HOME)/cau_top_eco/synth.log

# Carry the change into the routed 1.0 top. The endpoints that the RTL change
# reaches are listed in eco/*.endpoints; the patch copies their new logic
# down to nets that the routed top already has, and the layout stage sweeps
# the gates left without loads, places the new ones and routes incrementally.
ECO_READY_DIR = $(TOP_WORK)/eco_ready

ECO_ENDPOINT_FILES = $(sort $(wildcard eco/*.endpoints))
ECO_READY_THREADS ?= 8
ECO_FILL_WINDOW_UM ?= 3
ECO_READY_HOLD_TARGET ?= 25
ECO_CONE_LIBS = $(SYNTH_CELL_LIBS) $(TOP_MACRO_LIBS) $(PART_VIEWS)/cau_part_slow.lib

.PHONY: eco-ready-top

eco-ready-top: $(ECO_READY_DIR)/6_final.gds

$(ECO_READY_DIR)/patch.tcl: $(SYNTH_HOME)/cau_top/cau_top.v $(SYNTH_HOME)/cau_top_eco/cau_top.v \
  $(call stamp,eco-patch,flow/cau_top/eco_cone.py $(ECO_ENDPOINT_FILES))
	@mkdir -p $(@D)
	python3 flow/cau_top/eco_cone.py --old $(SYNTH_HOME)/cau_top/cau_top.v --new $(SYNTH_HOME)/cau_top_eco/cau_top.v \
	  $(foreach lib,$(ECO_CONE_LIBS),--lib $(lib)) --prefix eco_ready_ \
	  $$(cat $(ECO_ENDPOINT_FILES) | sed 's/^/--endpoint /') --out $@.partial > $(@D)/eco_cone.log 2>&1 \
	  || (cat $(@D)/eco_cone.log; exit 1)
	@cat $(@D)/eco_cone.log
	mv $@.partial $@

$(ECO_READY_DIR)/6_final.odb: $(ECO_DIR)/6_final.odb $(ECO_READY_DIR)/patch.tcl \
  $(call stamp,eco-ready-top,flow/cau_top/eco_ready.tcl $(TOP_SDC_FILES))
	cp $(ECO_DIR)/6_final.sdc $(ECO_READY_DIR)/6_final.sdc
	ECO_DIR=$(ECO_READY_DIR) ECO_DB_IN=$(ECO_DIR)/6_final.odb ECO_PATCH=$(ECO_READY_DIR)/patch.tcl \
	  ECO_THREADS=$(ECO_READY_THREADS) ECO_LIBS="$(strip $(ECO_FAST_LIBS))" ECO_SDC=$(abspath $(TOP_SDC)) \
	  ECO_FILL_WINDOW_UM=$(ECO_FILL_WINDOW_UM) ECO_HOLD_TARGET=$(ECO_READY_HOLD_TARGET) \
	  ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_MAX_STAGES=$(ECO_MAX_STAGES) ECO_FILL_CELLS="$(strip $(ECO_FILL_CELLS))" \
	  ECO_RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules ECO_SCRIPTS_DIR=$(FLOW_HOME)/scripts REPORTS_DIR=$(ECO_READY_DIR) \
	  /usr/bin/time -v $(PNR_EXE) -exit flow/cau_top/eco_ready.tcl > $(ECO_READY_DIR)/eco_ready.log 2>&1 \
	  || (tail -30 $(ECO_READY_DIR)/eco_ready.log; exit 1)
	@grep -E '^(eco_ready|FIGURE)|Elapsed' $(ECO_READY_DIR)/eco_ready.log

# stream the GDS as the final stage does, with the partition merged in
$(ECO_READY_DIR)/6_final.gds: $(ECO_READY_DIR)/6_final.odb
	@test -f $(PART_VIEWS)/6_final.gds || { echo "eco-ready-top: $(PART_VIEWS)/6_final.gds is missing"; exit 1; }
	@mkdir -p $(ECO_READY_DIR)/objects $(ECO_READY_DIR)/logs $(ECO_READY_DIR)/reports
	$(TOP_FLOW) RESULTS_DIR=$(ECO_READY_DIR) OBJECTS_DIR=$(ECO_READY_DIR)/objects LOG_DIR=$(ECO_READY_DIR)/logs \
	  REPORTS_DIR=$(ECO_READY_DIR)/reports do-gds

# Release 1.2 ECO: a buffer at the partition's scan_en input
#
# The stage runs on the routed partition of release 1.0. It places one buffer
# at the pin, routes the port's net and the buffer's net again and keeps every
# other cell, wire and the clock tree. Its views and GDS then serve all four
# instances of the 1.1 top, whose own layout stays as the aff_ready stage left it.
PART_ECO_DIR = $(PART_WORK)/eco_scan_en
PART_ECO_THREADS ?= 8
PART_ECO_LIBS = $(subst $(ASAP7_LIB_DIR)/fakeram_256x64.lib,$(ASAP7_LIB_DIR)/fakeram_256x128.lib, \
  $(filter-out %/cau_part_fast.lib,$(ECO_FAST_LIBS)))
PART_ECO_VIEW_FILES = $(PART_ECO_DIR)/cau_part.lef $(foreach corner,slow fast typical,$(PART_ECO_DIR)/cau_part_$(corner).lib)
TOP_ECO_PART_DIR = $(TOP_WORK)/eco_part

.PHONY: eco-scan-en-part eco-part-top

eco-scan-en-part: $(PART_ECO_DIR)/6_final.gds $(PART_ECO_VIEW_FILES)

$(PART_ECO_DIR)/6_final.odb: $(PART_RESULTS)/6_final.gds $(call stamp,eco-scan-en-part,flow/cau_part/eco/scan_en.tcl $(PART_SDC))
	@mkdir -p $(PART_ECO_DIR)
	cp $(PART_RESULTS)/scan_chains.tsv $(PART_ECO_DIR)/scan_chains.tsv
	ECO_DIR=$(PART_ECO_DIR) ECO_DB_IN=$(PART_RESULTS)/6_final.odb ECO_THREADS=$(PART_ECO_THREADS) \
	  ECO_LIBS="$(strip $(PART_ECO_LIBS))" ECO_SDC=$(abspath $(PART_SDC)) \
	  ECO_BUFFER_CELL=BUFx4_ASAP7_75t_R ECO_BUFFER_NAME=input_scan_en ECO_FILL_WINDOW_UM=$(ECO_FILL_WINDOW_UM) \
	  ECO_FILL_CELLS="$(strip $(ECO_FILL_CELLS))" ECO_RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules ECO_SCRIPTS_DIR=$(FLOW_HOME)/scripts REPORTS_DIR=$(PART_ECO_DIR) \
	  /usr/bin/time -v $(PNR_EXE) -exit flow/cau_part/eco/scan_en.tcl > $(PART_ECO_DIR)/eco_scan_en.log 2>&1 \
	  || (tail -30 $(PART_ECO_DIR)/eco_scan_en.log; exit 1)
	@grep -E '^(eco_scan_en|FIGURE)|Elapsed' $(PART_ECO_DIR)/eco_scan_en.log

# stream the GDS as the partition's final stage does
$(PART_ECO_DIR)/6_final.gds: $(PART_ECO_DIR)/6_final.odb
	@mkdir -p $(PART_ECO_DIR)/objects $(PART_ECO_DIR)/logs $(PART_ECO_DIR)/reports
	$(PART_FLOW) $(PART_SEEDED) RESULTS_DIR=$(PART_ECO_DIR) OBJECTS_DIR=$(PART_ECO_DIR)/objects \
	  LOG_DIR=$(PART_ECO_DIR)/logs REPORTS_DIR=$(PART_ECO_DIR)/reports do-gds

# abstract and timing views, one session a corner
$(PART_ECO_VIEW_FILES) &: $(PART_ECO_DIR)/6_final.odb $(call stamp,abstract-part-eco,flow/common/abstract.tcl $(PART_SDC_FILES))
	@mkdir -p $(PART_ECO_DIR)/logs
	$(PART_FLOW) $(PART_SEEDED) RESULTS_DIR=$(PART_ECO_DIR) LOG_DIR=$(PART_ECO_DIR)/logs \
	  CORNERS=slow CAU_ABSTRACT_LEF=1 CAU_ABSTRACT_STAGE=6_final do-cau-abstract
	$(PART_FLOW) $(PART_SEEDED) RESULTS_DIR=$(PART_ECO_DIR) LOG_DIR=$(PART_ECO_DIR)/logs \
	  CORNERS=fast CAU_ABSTRACT_STAGE=6_final do-cau-abstract
	$(PART_FLOW) $(PART_SEEDED) RESULTS_DIR=$(PART_ECO_DIR) LOG_DIR=$(PART_ECO_DIR)/logs \
	  CORNERS=typical CAU_ABSTRACT_STAGE=6_final do-cau-abstract

# The top keeps its 1.1 database, which holds the partition's abstract of
# release 1.0, so the ECO'd abstract must have the same pins, obstructions and
# size. The GDS is streamed again with the ECO'd partition merged in.
eco-part-top: $(TOP_ECO_PART_DIR)/6_final.gds

$(TOP_ECO_PART_DIR)/6_final.gds: $(ECO_READY_DIR)/6_final.gds $(PART_ECO_DIR)/6_final.gds $(PART_ECO_DIR)/cau_part.lef
	@diff <(grep -v '^#' $(PART_RESULTS)/cau_part.lef) <(grep -v '^#' $(PART_ECO_DIR)/cau_part.lef) > /dev/null \
	  || { echo "eco-part-top: the ECO changed the partition's abstract, so the top must read it again"; exit 1; }
	@echo "eco-part-top: the ECO'd partition's abstract equals release 1.0's"
	@mkdir -p $(TOP_ECO_PART_DIR)/objects $(TOP_ECO_PART_DIR)/logs $(TOP_ECO_PART_DIR)/reports
	cp $(foreach ext,odb def v sdc spef,$(ECO_READY_DIR)/6_final.$(ext)) $(TOP_ECO_PART_DIR)/
	$(subst CAU_PART_VIEWS=$(PART_VIEWS),CAU_PART_VIEWS=$(PART_ECO_DIR),$(TOP_FLOW)) RESULTS_DIR=$(TOP_ECO_PART_DIR) \
	  OBJECTS_DIR=$(TOP_ECO_PART_DIR)/objects LOG_DIR=$(TOP_ECO_PART_DIR)/logs REPORTS_DIR=$(TOP_ECO_PART_DIR)/reports do-gds

# the layouts of release 1.2, which the hand-off and the project's checks read
PART_FINAL = $(PART_ECO_DIR)
TOP_FINAL = $(TOP_ECO_PART_DIR)
