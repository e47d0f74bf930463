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

# the top of release 1.1, which the hand-off and the project's checks read
TOP_FINAL = $(ECO_READY_DIR)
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
