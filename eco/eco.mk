# Release 1.2 ECO: a buffer at the partition's scan_en input
#
# The stage runs on the routed partition that the flow builds from rtl/. It
# places one buffer at the pin, routes the port's net and the buffer's net
# again and keeps every other cell, wire and the clock tree. Its views and GDS
# serve all four instances of the top, which is placed on them.
PART_ECO_DIR = $(PART_WORK)/eco_scan_en
PART_ECO_THREADS ?= 8
ECO_FILL_WINDOW_UM ?= 3
PART_ECO_LIBS = $(subst $(ASAP7_LIB_DIR)/fakeram_256x64.lib,$(ASAP7_LIB_DIR)/fakeram_256x128.lib, \
  $(filter-out %/cau_part_fast.lib,$(ECO_FAST_LIBS)))
PART_ECO_VIEW_FILES = $(PART_ECO_DIR)/cau_part.lef $(foreach corner,slow fast typical,$(PART_ECO_DIR)/cau_part_$(corner).lib)

.PHONY: eco-scan-en-part

eco-scan-en-part: $(PART_ECO_DIR)/6_final.gds $(PART_ECO_VIEW_FILES)

$(PART_ECO_DIR)/6_final.odb $(PART_ECO_DIR)/6_final.v &: $(PART_RESULTS)/6_final.gds $(call stamp,eco-scan-en-part,flow/cau_part/eco/scan_en.tcl $(PART_SDC))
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

# the partition's layout of release 1.2, which the hand-off and the project's checks read
PART_FINAL = $(PART_ECO_DIR)

# Release 1.4 ECO: revision 2 of the register slave and the TAP
#
# rtl/ and tb/ stay as released, so that make rebuilds the 1.3 top. The
# RTL and bench changes are patches in eco/, applied here in name order to a
# copy of both folders. The copy's file list names its own files from the
# checkout's root, where synthesis runs.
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
# The copy is made again for a bench patch too, so the synthesis is keyed to
# the RTL and to the patches that touch it (those not named *_tb.patch), and
# waits for the copy without depending on its date.
ECO_RTL_PATCHES = $(filter-out %_tb.patch,$(ECO_PATCHES))

synth-eco: $(SYNTH_HOME)/cau_top_eco/cau_top.v

$(SYNTH_HOME)/cau_top_eco/cau_top.v: $(call stamp,synth-eco,$(RTL_FILES) $(RTL_FILE_LIST) $(ECO_RTL_PATCHES) \
  $(TOP_SDC_FILES) tools/synth.tcl) | $(ECO_SRC)/rtl/files.f
	@mkdir -p $(SYNTH_HOME)/cau_top_eco
	$(call synthesize,cau_top,$(TOP_SDC),cau_part,$(TOP_MACRO_LIBS),$(SYNTH_HOME)/cau_top_eco,$(ECO_SRC)/rtl/files.f)

# Revision 2 before the reset repairs, from which the 1.6 top is laid out:
# the same copy without the reset patches, and its synthesis. The repairs
# reach that layout as a functional ECO (eco/top_resets.mk).
ECO16_SRC = build/eco/src-16
ECO16_PATCHES = $(filter-out eco/resets%,$(ECO_PATCHES))
ECO16_RTL_PATCHES = $(filter-out %_tb.patch,$(ECO16_PATCHES))

.PHONY: eco-src-16 synth-16

eco-src-16: $(ECO16_SRC)/rtl/files.f

$(ECO16_SRC)/rtl/files.f: $(call stamp,eco-src-16,eco/eco.mk $(RTL_FILES) $(RTL_FILE_LIST) $(TB_FILES) $(ECO16_PATCHES))
	rm -rf $(ECO16_SRC)
	@mkdir -p $(ECO16_SRC)
	cp -r rtl tb $(ECO16_SRC)/
	set -e; for patch in $(ECO16_PATCHES); do \
	  echo "applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(ECO16_SRC) < $$patch; \
	done
	sed -i 's|^rtl/|$(ECO16_SRC)/rtl/|' $(ECO16_SRC)/rtl/files.f

synth-16: $(SYNTH_HOME)/cau_top_16/cau_top.v

$(SYNTH_HOME)/cau_top_16/cau_top.v: $(call stamp,synth-16,$(RTL_FILES) $(RTL_FILE_LIST) $(ECO16_RTL_PATCHES) \
  $(TOP_SDC_FILES) tools/synth.tcl) | $(ECO16_SRC)/rtl/files.f
	@mkdir -p $(SYNTH_HOME)/cau_top_16
	$(call synthesize,cau_top,$(TOP_SDC),cau_part,$(TOP_MACRO_LIBS),$(SYNTH_HOME)/cau_top_16,$(ECO16_SRC)/rtl/files.f)

# Find the endpoints whose logic the change reaches, registers by name
ECO_CONE_LIBS = $(SYNTH_CELL_LIBS) $(TOP_MACRO_LIBS) $(PART_VIEWS)/cau_part_slow.lib

$(ECO_SRC)/cones.tsv: $(SYNTH_HOME)/cau_top/cau_top.v $(SYNTH_HOME)/cau_top_eco/cau_top.v \
  $(call stamp,eco-cones,flow/cau_top/eco_cones.py)
	python3 flow/cau_top/eco_cones.py --old $(SYNTH_HOME)/cau_top/cau_top.v --new $(SYNTH_HOME)/cau_top_eco/cau_top.v \
	  $(foreach lib,$(ECO_CONE_LIBS),--lib $(lib)) --out $@

# Revision of the top layout that the project's checks read, with each
# revision's ID and IDCODE. eco/eco_top.mk sets it to 2 with its TOP_FINAL;
# give TOP_FINAL and TOP_FINAL_REVISION=1 on the command line to check the
# 1.3 top.
TOP_FINAL_REVISION ?= 1
REVISION_1_ID = 0x43415501
REVISION_1_IDCODE = 0x0CA00001
REVISION_2_ID = 0x43415502
REVISION_2_IDCODE = 0x1CA00001

# run the bench, coverage and mutants on the patched copy
.PHONY: bench-eco coverage-eco mutants-eco

bench-eco: eco-src
	$(SIGNOFF) run signoff/cau_top_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/eco-bench

coverage-eco: eco-src
	$(SIGNOFF) run signoff/cau_top_eco.toml -j $(SIGNOFF_CORES) --only coverage --out $(SIGNOFF_OUT)/eco-coverage

mutants-eco: eco-src
	$(SIGNOFF) run signoff/cau_top_eco.toml -j $(SIGNOFF_CORES) --only mutants --out $(SIGNOFF_OUT)/eco-mutants

# Draw mutants in the modules that revision 2 changes, once by the default
# draw and once with another seed. Both draws run even when the first one
# fails. They are not part of make ci or make signoff.
.PHONY: mutants-eco-changed

mutants-eco-changed: eco-src
	status=0; \
	$(SIGNOFF) run eco/cau_top_eco_mutants.toml -j $(SIGNOFF_CORES) --only mutants \
	  --out $(SIGNOFF_OUT)/eco-mutants-changed || status=1; \
	$(SIGNOFF) run eco/cau_top_eco_mutants.toml -j $(SIGNOFF_CORES) --only mutants --seed 2 \
	  --out $(SIGNOFF_OUT)/eco-mutants-changed-seed2 || status=1; \
	exit $$status
