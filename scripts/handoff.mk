# Hand-off views, their checks and the committed copies
# Include after flow/cau_top/Makefile.top.mk, which names the final layouts.

# the databases as signed off: the top after its hold ECO stage, the
# partition after its scan_en ECO, as the top uses it
HANDOFF_TOP_LAYOUT ?= $(TOP_FINAL)
HANDOFF_PART_LAYOUT ?= $(PART_FINAL)
HANDOFF_DIR ?= build/handoff
HANDOFF_TOP = $(HANDOFF_DIR)/cau_top
HANDOFF_PART = $(HANDOFF_DIR)/cau_part
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func mbist shift capture
# The memory test shares the functional constraints and so the functional
# models. The scan modes get models of their own.
HANDOFF_SCAN_MODES = shift capture
HANDOFF_MODEL_MODES = func $(HANDOFF_SCAN_MODES)
HANDOFF_RAW = $(HANDOFF_DIR)/raw
HANDOFF_THREADS ?= 4
HANDOFF_TOOL = $(PNR_EXE) -exit
CHECKS_DIR ?= build/checks
VIEWS_DIR ?= views

# libraries of each corner
handoff_corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
handoff_cell_libs = $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
handoff_libs = $(strip $(call handoff_cell_libs,$(call handoff_corner_tag,$(1))) \
  $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(HANDOFF_PART_LAYOUT)/cau_part_$(1).lib)
handoff_part_libs = $(strip $(call handoff_cell_libs,$(call handoff_corner_tag,$(1))) $(ASAP7_LIB_DIR)/fakeram_256x128.lib)
# $(call handoff_top_libs,CORNER,MODE): in a scan mode the top reads the
# partition's model of that mode, which has the partition's own scan_en arcs
handoff_top_libs = $(if $(filter func,$(2)),$(call handoff_libs,$(1)),$(strip \
  $(call handoff_cell_libs,$(call handoff_corner_tag,$(1))) $(ASAP7_LIB_DIR)/fakeram_256x64.lib \
  $(HANDOFF_PART)/cau_part_$(2)_$(1).lib))

# $(call handoff_stamp,FILE,HEADER): put the project's header in place of
# the writer's own first line
handoff_stamp = sed -i -e '1i $(2)' -e '1{/generated-by/d}' $(1)

# $(call handoff_model_file,LEVEL,MODE,CORNER): the functional models keep the
# names of release 1.0
handoff_model_file = $(HANDOFF_DIR)/$(1)/$(1)_$(if $(filter func,$(2)),,$(2)_)$(3).lib
handoff_model_files = $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(call handoff_model_file,$(1),$(mode),$(corner))))

HANDOFF_TOP_FILES = $(HANDOFF_TOP)/cau_top.gds $(HANDOFF_TOP)/cau_top.v $(HANDOFF_TOP)/cau_top.lef \
  $(call handoff_model_files,cau_top) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/cau_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/cau_top_$(mode)_$(corner).sdc))
HANDOFF_TOP_FILES_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/cau_top_$(corner).spef)
HANDOFF_PART_FILES = $(HANDOFF_PART)/cau_part.gds $(HANDOFF_PART)/cau_part.v $(HANDOFF_PART)/cau_part.lef \
  $(call handoff_model_files,cau_part) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART)/cau_part_$(corner).spef)

# scripts that every written model depends on
HANDOFF_MODEL_SCRIPTS = scripts/handoff_views.tcl scripts/timing_model_joint scripts/timing_model_lib.py \
  scripts/timing_model_probe.tcl $(TIMER_HOOKS)

# $(call handoff_joint,CORNER,RAW,OUT,DB,SPEF,SDC,LIBS,LOG[,OPTIONS]): add the
# effect of tied gate inputs to a model written with them one at a time, and
# drop the setup and hold tables that the block does not time
handoff_joint = scripts/timing_model_joint --tool "$(HANDOFF_TOOL)" --hooks $(TIMER_HOOKS) --corner $(1) \
  --model $(2) --out $(3) --db $(4) --spef $(5) --sdc $(6) --libs "$(7)" --threads $(HANDOFF_THREADS) \
  --work $(basename $(2))_joint $(9) > $(8) 2>&1 || (tail -20 $(8); exit 1); \
  grep -E '^timing_model_joint: ([a-z]+: [0-9]+ tables|  (dropped|kept) )' $(8)

.PHONY: handoff handoff-top handoff-part check_handoff_sdc check_handoff_sdc_cases check_timing_model \
  check_timing_model_cases views

handoff: handoff-top handoff-part

handoff-top: $(HANDOFF_TOP_FILES)
	@ls -l $^

handoff-part: $(HANDOFF_PART_FILES)
	@ls -l $^

# top layout and netlist as the hold ECO wrote them, partitions merged in
$(HANDOFF_TOP)/cau_top.gds: $(HANDOFF_TOP_LAYOUT)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/cau_top.v: $(HANDOFF_TOP_LAYOUT)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# Extract the top at one corner and write its timing model from the
# functional constraints, one session a corner. The model is written with the
# tied inputs of each gate one at a time, and their effect is then added arc
# by arc.
$(HANDOFF_TOP)/cau_top_%.lib $(HANDOFF_TOP)/cau_top_%.spef: $(HANDOFF_TOP_LAYOUT)/6_final.odb \
  $(HANDOFF_PART_LAYOUT)/cau_part_%.lib $(call stamp,handoff-models,$(HANDOFF_MODEL_SCRIPTS) $(TOP_MODE_SDC_FILES))
	@mkdir -p $(@D) $(HANDOFF_LOGS) $(HANDOFF_RAW)
	HANDOFF_DESIGN=cau_top HANDOFF_CORNER=$* HANDOFF_WRITE="spef lib" HANDOFF_OUT=$(@D) \
	  HANDOFF_LIB=$(HANDOFF_RAW)/cau_top_$*.lib HANDOFF_LIBRARY=cau_top_$* \
	  HANDOFF_JOINT_INPUTS=one_by_one HANDOFF_HOOKS=$(TIMER_HOOKS) \
	  HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_DB=$< HANDOFF_SDC=$(abspath $(TOP_SDC)) \
	  HANDOFF_RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  $(HANDOFF_TOOL) scripts/handoff_views.tcl > $(HANDOFF_LOGS)/cau_top_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/cau_top_$*.log; exit 1)
	@grep '^handoff_views:' $(HANDOFF_LOGS)/cau_top_$*.log
	@$(call handoff_joint,$*,$(HANDOFF_RAW)/cau_top_$*.lib,$(@D)/cau_top_$*.lib,$<,$(@D)/cau_top_$*.spef,$(abspath $(TOP_SDC)),$(call handoff_libs,$*),$(HANDOFF_LOGS)/cau_top_$*_joint.log)
	$(call handoff_stamp,$(@D)/cau_top_$*.lib,/* Generated by make handoff (scripts/handoff_views.tcl and scripts/timing_model_joint) from the routed cau_top at the $* corner. Do not edit. */)

# Write the scan-mode models of each level from that mode's constraints, as
# they stand, on the extraction of the functional views.
# $(call handoff_scan_rule,LEVEL,MODE,DB,SDC_DIR,LIBS_FUNCTION,MORE_PREREQUISITES)
define handoff_scan_rule
$$(HANDOFF_DIR)/$(1)/$(1)_$(2)_%.lib: $(3) $$(HANDOFF_DIR)/$(1)/$(1)_%.spef $(6) \
  $$(call stamp,handoff-$(1)-$(2),$$(HANDOFF_MODEL_SCRIPTS) $(4)$(2).sdc $$(wildcard $(4)*.sdc))
	@mkdir -p $$(@D) $$(HANDOFF_LOGS) $$(HANDOFF_RAW)
	HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$$* HANDOFF_WRITE=lib HANDOFF_OUT=$$(@D) \
	  HANDOFF_SPEF=$$(HANDOFF_DIR)/$(1)/$(1)_$$*.spef HANDOFF_LIB=$$(HANDOFF_RAW)/$(1)_$(2)_$$*.lib \
	  HANDOFF_LIBRARY=$(1)_$(2)_$$* HANDOFF_JOINT_INPUTS=one_by_one HANDOFF_HOOKS=$$(TIMER_HOOKS) \
	  HANDOFF_LIBS="$$(call $(5),$$*,$(2))" HANDOFF_DB=$(3) HANDOFF_SDC=$$(abspath $(4)$(2).sdc) \
	  HANDOFF_THREADS=$$(HANDOFF_THREADS) \
	  $$(HANDOFF_TOOL) scripts/handoff_views.tcl > $$(HANDOFF_LOGS)/$(1)_$(2)_$$*.log 2>&1 \
	  || (tail -20 $$(HANDOFF_LOGS)/$(1)_$(2)_$$*.log; exit 1)
	@grep '^handoff_views:' $$(HANDOFF_LOGS)/$(1)_$(2)_$$*.log
	@$$(call handoff_joint,$$*,$$(HANDOFF_RAW)/$(1)_$(2)_$$*.lib,$$@,$(3),$$(HANDOFF_DIR)/$(1)/$(1)_$$*.spef,$$(abspath $(4)$(2).sdc),$$(call $(5),$$*,$(2)),$$(HANDOFF_LOGS)/$(1)_$(2)_$$*_joint.log)
	$$(call handoff_stamp,$$@,/* Generated by make handoff (scripts/handoff_views.tcl and scripts/timing_model_joint) from the routed $(1) in $(2) mode at the $$* corner. Do not edit. */)
endef

$(foreach mode,$(HANDOFF_SCAN_MODES),$(eval $(call handoff_scan_rule,cau_top,$(mode),$(HANDOFF_TOP_LAYOUT)/6_final.odb,$(dir $(TOP_SDC)),handoff_top_libs,$(HANDOFF_PART)/cau_part_$(mode)_%.lib)))
$(foreach mode,$(HANDOFF_SCAN_MODES),$(eval $(call handoff_scan_rule,cau_part,$(mode),$(HANDOFF_PART_LAYOUT)/6_final.odb,$(dir $(PART_SDC)),handoff_part_libs)))

# the abstract, with the supply pins checked on M9
$(HANDOFF_TOP)/cau_top.lef: $(HANDOFF_TOP_LAYOUT)/6_final.odb $(call stamp,handoff-views,scripts/handoff_views.tcl)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_DESIGN=cau_top HANDOFF_CORNER=slow HANDOFF_WRITE=lef HANDOFF_OUT=$(@D) HANDOFF_DB=$< \
	  HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  $(HANDOFF_TOOL) scripts/handoff_views.tcl > $(HANDOFF_LOGS)/cau_top_lef.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/cau_top_lef.log; exit 1)
	@grep '^handoff_views:' $(HANDOFF_LOGS)/cau_top_lef.log
	$(call handoff_stamp,$@,# Generated by make handoff (scripts/handoff_views.tcl) from the routed cau_top. Do not edit.)

# Resolve each mode's constraints on the routed top, one corner a session.
# The corner is the last word of the stem.
handoff_sdc_mode = $(subst _$(lastword $(subst _, ,$(1))),,$(1))
handoff_sdc_corner = $(lastword $(subst _, ,$(1)))

$(HANDOFF_TOP)/cau_top_%.sdc: $(HANDOFF_TOP_LAYOUT)/6_final.odb $(HANDOFF_TOP_FILES_SPEF) \
  $(call stamp,handoff-sdc,scripts/handoff_sdc.tcl $(TOP_MODE_SDC_FILES))
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_MODE=$(call handoff_sdc_mode,$*) HANDOFF_CORNER=$(call handoff_sdc_corner,$*) \
	  HANDOFF_SDC=$(abspath $(dir $(TOP_SDC))$(call handoff_sdc_mode,$*).sdc) HANDOFF_OUT=$@ HANDOFF_DB=$< \
	  HANDOFF_LIBS="$(call handoff_libs,$(call handoff_sdc_corner,$*))" \
	  HANDOFF_SPEF=$(HANDOFF_TOP)/cau_top_$(call handoff_sdc_corner,$*).spef HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  $(HANDOFF_TOOL) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/cau_top_$*_sdc.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/cau_top_$*_sdc.log; exit 1)
	@grep '^handoff_sdc:' $(HANDOFF_LOGS)/cau_top_$*_sdc.log

# partition views as the top uses them
$(HANDOFF_PART)/cau_part.gds: $(HANDOFF_PART_LAYOUT)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PART)/cau_part.v: $(HANDOFF_PART_LAYOUT)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PART)/cau_part.lef: $(HANDOFF_PART_LAYOUT)/cau_part.lef
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_stamp,$@,# Generated by make abstract-part (flow/common/abstract.tcl) from the routed cau_part. Do not edit.)

$(HANDOFF_PART)/cau_part_%.lib: $(HANDOFF_PART_LAYOUT)/cau_part_%.lib
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_stamp,$@,/* Generated by make abstract-part (flow/common/abstract.tcl) from the routed cau_part at the $* corner. Do not edit. */)

$(HANDOFF_PART)/cau_part_%.spef: $(HANDOFF_PART_LAYOUT)/6_final.odb $(call stamp,handoff-views,scripts/handoff_views.tcl)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_DESIGN=cau_part HANDOFF_CORNER=$* HANDOFF_WRITE=spef HANDOFF_OUT=$(@D) HANDOFF_DB=$< \
	  HANDOFF_RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  $(HANDOFF_TOOL) scripts/handoff_views.tcl > $(HANDOFF_LOGS)/cau_part_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/cau_part_$*.log; exit 1)
	@grep '^handoff_views:' $(HANDOFF_LOGS)/cau_part_$*.log

# Each written mode must read cleanly on the final netlist and give the worst
# slacks of its source constraints within 1 ps, at every corner.
HANDOFF_CHECKS = $(CHECKS_DIR)/handoff
HANDOFF_SDC_CHECK = scripts/check_handoff_sdc --tool "$(HANDOFF_TOOL)" --netlist $(HANDOFF_TOP)/cau_top.v \
  --unmatched "$(PNR_SDC_UNMATCHED)" --threads $(HANDOFF_THREADS) \
  $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(HANDOFF_TOP)/cau_top_$(corner).spef \
    --libs $(corner)="$(call handoff_libs,$(corner))")

check_handoff_sdc: $(HANDOFF_TOP_FILES)
	scripts/run_check handoff_sdc $(HANDOFF_SDC_CHECK) --work $(HANDOFF_CHECKS)/sdc --corners $(HANDOFF_CORNERS) \
	  $(foreach mode,$(HANDOFF_MODES),--source $(mode)=$(dir $(TOP_SDC))$(mode).sdc \
	    --written $(mode)=$(HANDOFF_TOP)/cau_top_$(mode)_{corner}.sdc)

# Two spoiled copies of the functional constraints must fail: one with the
# core period cut, which reads cleanly but moves the slacks, and one with a
# reference pin that is not in the netlist.
HANDOFF_SDC_BAD = $(HANDOFF_CHECKS)/sdc_bad

check_handoff_sdc_cases: $(HANDOFF_TOP_FILES)
	@mkdir -p $(HANDOFF_SDC_BAD)/period $(HANDOFF_SDC_BAD)/pin
	sed -e 's/^\(create_clock -name clk_core -period\) 1111.1000/\1 1000.0000/' \
	  $(HANDOFF_TOP)/cau_top_func_slow.sdc > $(HANDOFF_SDC_BAD)/period/cau_top_func_slow.sdc
	sed -e '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_missing_register\/CLK}]/' \
	  $(HANDOFF_TOP)/cau_top_func_slow.sdc > $(HANDOFF_SDC_BAD)/pin/cau_top_func_slow.sdc
	@grep -q 'clk_core -period 1000.0000' $(HANDOFF_SDC_BAD)/period/cau_top_func_slow.sdc \
	  && grep -q 'u_missing_register' $(HANDOFF_SDC_BAD)/pin/cau_top_func_slow.sdc \
	  || { echo "check_handoff_sdc_cases: FAIL: the spoiled copies were not made"; exit 1; }
	@for case in period pin; do \
	  log=$(HANDOFF_SDC_BAD)/$$case.log; \
	  $(HANDOFF_SDC_CHECK) --work $(HANDOFF_SDC_BAD)/$$case --corners slow \
	    --source func=$(dir $(TOP_SDC))func.sdc --written func=$(HANDOFF_SDC_BAD)/$$case/cau_top_func_slow.sdc > $$log 2>&1; \
	  status=$$?; grep 'FAIL' $$log; test $$status -ne 0 || exit 1; \
	done
	@grep -q "FAIL: func at slow: setup slack differs" $(HANDOFF_SDC_BAD)/period.log \
	  && ! grep -q "written constraints \(warn\|match nothing\|stopped\)" $(HANDOFF_SDC_BAD)/period.log \
	  && grep -q "FAIL: func at slow: the written constraints match nothing" $(HANDOFF_SDC_BAD)/pin.log
	@echo "check_handoff_sdc_cases: the cut period and the missing pin failed as they must"

# Compare each corner's top model with the routed top at the same corner, on
# every port and clock pin. The delay arcs are compared after the
# specification's 5% OCV, which the level above puts on the model's arcs, and
# the clock tree arcs without it.
# Hold figures must agree within 5 ps, half of the 10 ps hold uncertainty.
# Setup figures may also differ by 1% of themselves, a third of the 3% setup
# uncertainty, because the model puts the long AHB-Lite read arcs (0.8 to
# 1.4 ns) a little under 1% late.
HANDOFF_MODEL_TOLERANCE ?= 5
HANDOFF_MODEL_LATE_SHARE ?= 1
HANDOFF_OCV = 0.05
# $(call handoff_model_check,LEVEL,MODE,CORNER,MODEL): the model against its
# level's routed block, read with that mode's constraints
handoff_level_db = $(if $(filter cau_top,$(1)),$(HANDOFF_TOP_LAYOUT),$(HANDOFF_PART_LAYOUT))/6_final.odb
handoff_level_libs = $(if $(filter cau_top,$(1)),$(call handoff_top_libs,$(2),$(3)),$(call handoff_part_libs,$(2)))
handoff_level_sdc = $(abspath $(dir $(if $(filter cau_top,$(1)),$(TOP_SDC),$(PART_SDC)))$(2).sdc)
handoff_model_check = scripts/check_timing_model --tool "$(HANDOFF_TOOL)" --corner $(3) --model $(4) \
  --db $(call handoff_level_db,$(1)) --spef $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef --sdc $(call handoff_level_sdc,$(1),$(2)) \
  --libs "$(call handoff_level_libs,$(1),$(3),$(2))" --netlist $(HANDOFF_DIR)/$(1)/$(1).v --top $(1) \
  --classes $(if $(filter cau_top,$(1)),top,part) --derate $(HANDOFF_OCV) \
  --tolerance $(HANDOFF_MODEL_TOLERANCE) --late-share $(HANDOFF_MODEL_LATE_SHARE) --threads $(HANDOFF_THREADS)

# one check for each level, mode and corner, named LEVEL_MODE_CORNER
HANDOFF_MODEL_RUNS = $(foreach level,cau_top cau_part,$(foreach mode,$(HANDOFF_MODEL_MODES), \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner))))
handoff_run_level = $(word 1,$(subst _, ,$(1)))_$(word 2,$(subst _, ,$(1)))
handoff_run_mode = $(word 3,$(subst _, ,$(1)))
handoff_run_corner = $(word 4,$(subst _, ,$(1)))
handoff_run_model = $(call handoff_model_file,$(call handoff_run_level,$(1)),$(call handoff_run_mode,$(1)),$(call handoff_run_corner,$(1)))
handoff_run_check = scripts/run_check timing_model_$(1) \
  $(call handoff_model_check,$(call handoff_run_level,$(1)),$(call handoff_run_mode,$(1)),$(call handoff_run_corner,$(1)),$(call handoff_run_model,$(1))) \
  --work $(HANDOFF_CHECKS)/model/$(1)

.PHONY: $(addprefix check_timing_model_,$(HANDOFF_MODEL_RUNS))
$(addprefix check_timing_model_,$(HANDOFF_MODEL_RUNS)): check_timing_model_%: $(HANDOFF_TOP_FILES) $(HANDOFF_PART_FILES)
	$(call handoff_run_check,$*)

# every level, mode and corner is judged, and the target fails if any one does
check_timing_model: $(HANDOFF_TOP_FILES) $(HANDOFF_PART_FILES)
	@status=0; $(foreach run,$(HANDOFF_MODEL_RUNS), $(call handoff_run_check,$(run)) || status=1;) \
	echo "check_timing_model: verdicts"; cat $(foreach run,$(HANDOFF_MODEL_RUNS),$(CHECKS_DIR)/timing_model_$(run)/verdict.txt); \
	exit $$status

# Copies of the slow model with one arc moved by 50 ps must fail on that arc:
# the setup of cost_data[0] and the late clock to output of agg_data[0].
HANDOFF_MODEL_BAD = $(HANDOFF_CHECKS)/model_bad

check_timing_model_cases: $(HANDOFF_TOP_FILES)
	@mkdir -p $(HANDOFF_MODEL_BAD)
	scripts/timing_model_shift --pin 'cost_data[0]' --type setup_rising --shift 50 \
	  $(HANDOFF_TOP)/cau_top_slow.lib $(HANDOFF_MODEL_BAD)/setup.lib
	scripts/timing_model_shift --pin 'agg_data[0]' --type rising_edge --late --shift 50 \
	  $(HANDOFF_TOP)/cau_top_slow.lib $(HANDOFF_MODEL_BAD)/delay.lib
	@for case in setup delay; do \
	  log=$(HANDOFF_MODEL_BAD)/$$case.log; \
	  $(call handoff_model_check,cau_top,func,slow,$(HANDOFF_MODEL_BAD)/$$case.lib) --work $(HANDOFF_MODEL_BAD)/$$case > $$log 2>&1; \
	  status=$$?; grep 'MISS\|FAIL' $$log; test $$status -ne 0 || exit 1; \
	done
	@grep -Eq 'MISS: cost_data\[0\] setup from clk_core rise, data rise: .* off by \+(49|50)\.' $(HANDOFF_MODEL_BAD)/setup.log \
	  && grep -Eq 'MISS: agg_data\[0\] delay_max from clk_core rise, data rise: .* off by \+5[0-9]\.' $(HANDOFF_MODEL_BAD)/delay.log
	@echo "check_timing_model_cases: both moved arcs failed as they must"

# Small test block
# The bad cases above need the routed top, which CI does not build. This block
# of a few cells has ports of every class that the model check compares, a
# read data output behind a gate with tied inputs, and a scan mode with
# scan_en free. It goes through the hand-off's own scripts in a few seconds,
# so CI sees both checks pass on its views and fail on spoiled copies.
SMALL_CASE = tests/cases/timing_model_small
SMALL_DIR = $(CHECKS_DIR)/handoff_small
SMALL_NETLIST = $(SMALL_CASE)/timing_model_small.v
SMALL_SDC = $(abspath $(SMALL_CASE)/timing_model_small.sdc)
SMALL_SCAN_SDC = $(abspath $(SMALL_CASE)/timing_model_small_scan.sdc)
SMALL_LIBS = $(strip $(call handoff_cell_libs,SS))
SMALL_DB = $(SMALL_DIR)/timing_model_small.odb
SMALL_MODEL = $(SMALL_DIR)/views/timing_model_small_slow.lib
SMALL_SCAN_MODEL = $(SMALL_DIR)/views/timing_model_small_scan_slow.lib
SMALL_TOGETHER_MODEL = $(SMALL_DIR)/model_bad/together.lib
SMALL_UNTIMED_MODEL = $(SMALL_DIR)/model_bad/untimed.lib
SMALL_SPEF = $(SMALL_DIR)/views/timing_model_small_slow.spef
SMALL_WRITTEN_SDC = $(SMALL_DIR)/views/timing_model_small_func_slow.sdc
# Two threads a session keep the two checks within four when make runs them
# side by side.
SMALL_THREADS ?= 2

.PHONY: timing_model_small check_timing_model_small_cases check_handoff_sdc_small_cases

# $(call small_model,SDC,MODEL,JOINT,WRITE,LOG): write a model of the block
small_model = HANDOFF_DESIGN=timing_model_small HANDOFF_CORNER=slow HANDOFF_WRITE="$(4)" \
  HANDOFF_OUT=$(SMALL_DIR)/views HANDOFF_SPEF=$(SMALL_SPEF) HANDOFF_LIB=$(2) HANDOFF_LIBRARY=$(basename $(notdir $(2))) \
  HANDOFF_JOINT_INPUTS=$(3) HANDOFF_HOOKS=$(TIMER_HOOKS) HANDOFF_LIBS="$(SMALL_LIBS)" HANDOFF_DB=$(SMALL_DB) \
  HANDOFF_SDC=$(1) HANDOFF_RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules HANDOFF_THREADS=$(SMALL_THREADS) \
  $(HANDOFF_TOOL) scripts/handoff_views.tcl > $(5) 2>&1 || (tail -20 $(5); exit 1); grep '^handoff_views:' $(5)

# Route the block and write its views at the slow corner: the functional and
# the scan-mode model as make handoff writes them, a functional model written
# with the tied inputs switching together, and a scan-mode model that keeps
# the hold of tms, which the scan constraints drop. The check must refuse the
# last two. The folder is emptied first, so that no file of an earlier run
# can pass for this one.
timing_model_small:
	@rm -rf $(SMALL_DIR)
	@mkdir -p $(SMALL_DIR)/views $(SMALL_DIR)/raw $(SMALL_DIR)/model_bad
	@echo "timing_model_small: placing and routing $(SMALL_NETLIST)"
	@SMALL_DB=$(SMALL_DB) SMALL_PLATFORM_DIR=$(ASAP7_DIR) SMALL_THREADS=$(SMALL_THREADS) \
	  $(HANDOFF_TOOL) $(SMALL_CASE)/build_db.tcl > $(SMALL_DIR)/build_db.log 2>&1 \
	  || (tail -20 $(SMALL_DIR)/build_db.log; exit 1)
	@grep '^timing_model_small:' $(SMALL_DIR)/build_db.log
	@echo "timing_model_small: extracting and writing the functional model, log $(SMALL_DIR)/views.log"
	@$(call small_model,$(SMALL_SDC),$(SMALL_DIR)/raw/timing_model_small_slow.lib,one_by_one,spef lib,$(SMALL_DIR)/views.log)
	@$(call handoff_joint,slow,$(SMALL_DIR)/raw/timing_model_small_slow.lib,$(SMALL_MODEL),$(SMALL_DB),$(SMALL_SPEF),$(SMALL_SDC),$(SMALL_LIBS),$(SMALL_DIR)/joint.log)
	@$(call handoff_stamp,$(SMALL_MODEL),/* Generated by make timing_model_small (scripts/handoff_views.tcl and scripts/timing_model_joint) from the routed test block at the slow corner. Do not edit. */)
	@echo "timing_model_small: writing the scan-mode model, log $(SMALL_DIR)/views_scan.log"
	@$(call small_model,$(SMALL_SCAN_SDC),$(SMALL_DIR)/raw/timing_model_small_scan_slow.lib,one_by_one,lib,$(SMALL_DIR)/views_scan.log)
	@$(call handoff_joint,slow,$(SMALL_DIR)/raw/timing_model_small_scan_slow.lib,$(SMALL_SCAN_MODEL),$(SMALL_DB),$(SMALL_SPEF),$(SMALL_SCAN_SDC),$(SMALL_LIBS),$(SMALL_DIR)/joint_scan.log)
	@$(call handoff_stamp,$(SMALL_SCAN_MODEL),/* Generated by make timing_model_small (scripts/handoff_views.tcl and scripts/timing_model_joint) from the routed test block in scan mode at the slow corner. Do not edit. */)
	@echo "timing_model_small: writing a scan-mode model that keeps the untimed hold, log $(SMALL_DIR)/joint_untimed.log"
	@$(call handoff_joint,slow,$(SMALL_DIR)/raw/timing_model_small_scan_slow.lib,$(SMALL_UNTIMED_MODEL),$(SMALL_DB),$(SMALL_SPEF),$(SMALL_SCAN_SDC),$(SMALL_LIBS),$(SMALL_DIR)/joint_untimed.log,--keep-untimed)
	@echo "timing_model_small: writing a model with tied inputs switching together, log $(SMALL_DIR)/views_together.log"
	@$(call small_model,$(SMALL_SDC),$(SMALL_TOGETHER_MODEL),together,lib,$(SMALL_DIR)/views_together.log)
	@echo "timing_model_small: writing the constraints, log $(SMALL_DIR)/sdc.log"
	@HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_SDC=$(SMALL_SDC) HANDOFF_OUT=$(SMALL_WRITTEN_SDC) HANDOFF_DB=$(SMALL_DB) \
	  HANDOFF_LIBS="$(SMALL_LIBS)" HANDOFF_SPEF=$(SMALL_SPEF) HANDOFF_THREADS=$(SMALL_THREADS) \
	  $(HANDOFF_TOOL) scripts/handoff_sdc.tcl > $(SMALL_DIR)/sdc.log 2>&1 \
	  || (tail -20 $(SMALL_DIR)/sdc.log; exit 1)
	@grep '^handoff_sdc:' $(SMALL_DIR)/sdc.log

# $(call small_model_check,MODEL,SDC)
small_model_check = scripts/check_timing_model --tool "$(HANDOFF_TOOL)" --corner slow --model $(1) \
  --db $(SMALL_DB) --spef $(SMALL_SPEF) --sdc $(2) --libs "$(SMALL_LIBS)" \
  --netlist $(SMALL_NETLIST) --top timing_model_small --derate $(HANDOFF_OCV) \
  --tolerance $(HANDOFF_MODEL_TOLERANCE) --late-share $(HANDOFF_MODEL_LATE_SHARE) --threads $(SMALL_THREADS)

# $(call small_bad_case,NAME,MODEL,SDC): the check on a spoiled model must fail
small_bad_case = log=$(SMALL_DIR)/model_bad/$(1).log; \
  echo "check_timing_model_small_cases: checking the model with the $(1) case"; \
  $(call small_model_check,$(2),$(3)) --work $(SMALL_DIR)/model_bad/$(1) > $$log 2>&1; \
  status=$$?; grep 'MISS\|FAIL' $$log; \
  test $$status -ne 0 || { echo "check_timing_model_small_cases: FAIL: the model with the $(1) case passed"; exit 1; }

# Both models of the block must pass. Copies of the functional model with the
# setup of cost_data[0], the hold of tdi into its falling-edge register or the
# late clock to output of agg_data[0] moved by 50 ps must fail on that arc
# alone, once for each data edge, and so must copies of the scan-mode model
# with the setup of scan_en or the late clock to output of scan_out[0] moved.
# The model written with tied inputs switching together must fail on the
# early clock to output of hrdata[1], and the scan-mode model that keeps the
# hold of tms on that hold alone.
check_timing_model_small_cases: timing_model_small
	@scripts/run_check timing_model_small $(call small_model_check,$(SMALL_MODEL),$(SMALL_SDC)) --work $(SMALL_DIR)/model
	@scripts/run_check timing_model_small_scan $(call small_model_check,$(SMALL_SCAN_MODEL),$(SMALL_SCAN_SDC)) \
	  --work $(SMALL_DIR)/model_scan
	@scripts/timing_model_shift --pin 'cost_data[0]' --type setup_rising --shift 50 \
	  $(SMALL_MODEL) $(SMALL_DIR)/model_bad/setup.lib
	@scripts/timing_model_shift --pin 'tdi' --type hold_falling --shift 50 \
	  $(SMALL_MODEL) $(SMALL_DIR)/model_bad/hold.lib
	@scripts/timing_model_shift --pin 'agg_data[0]' --type rising_edge --late --shift 50 \
	  $(SMALL_MODEL) $(SMALL_DIR)/model_bad/delay.lib
	@scripts/timing_model_shift --pin 'scan_en' --type setup_rising --shift 50 \
	  $(SMALL_SCAN_MODEL) $(SMALL_DIR)/model_bad/scan_enable.lib
	@scripts/timing_model_shift --pin 'scan_out[0]' --type rising_edge --late --shift 50 \
	  $(SMALL_SCAN_MODEL) $(SMALL_DIR)/model_bad/scan_out.lib
	@for case in setup hold delay together; do \
	  model=$(SMALL_DIR)/model_bad/$$case.lib; $(call small_bad_case,$$case,$$model,$(SMALL_SDC)); \
	done
	@for case in scan_enable scan_out untimed; do \
	  model=$(SMALL_DIR)/model_bad/$$case.lib; $(call small_bad_case,$$case,$$model,$(SMALL_SCAN_SDC)); \
	done
	@grep -Eq 'MISS: cost_data\[0\] setup from clk_core rise, data rise: .* off by \+(49|50)\.' $(SMALL_DIR)/model_bad/setup.log \
	  && grep -Eq 'MISS: cost_data\[0\] setup from clk_core rise, data fall: .* off by \+(49|50)\.' $(SMALL_DIR)/model_bad/setup.log \
	  && grep -q 'FAIL: 2 miss(es) at slow' $(SMALL_DIR)/model_bad/setup.log \
	  && grep -Eq 'MISS: tdi hold from clk_core fall, data rise: .* off by \+(49|50)\.' $(SMALL_DIR)/model_bad/hold.log \
	  && grep -Eq 'MISS: tdi hold from clk_core fall, data fall: .* off by \+(49|50)\.' $(SMALL_DIR)/model_bad/hold.log \
	  && grep -q 'FAIL: 2 miss(es) at slow' $(SMALL_DIR)/model_bad/hold.log \
	  && grep -Eq 'MISS: agg_data\[0\] delay_max from clk_core rise, data rise: .* off by \+5[0-9]\.' $(SMALL_DIR)/model_bad/delay.log \
	  && grep -Eq 'MISS: agg_data\[0\] delay_max from clk_core rise, data fall: .* off by \+5[0-9]\.' $(SMALL_DIR)/model_bad/delay.log \
	  && grep -q 'FAIL: 2 miss(es) at slow' $(SMALL_DIR)/model_bad/delay.log \
	  && grep -Eq 'MISS: hrdata\[1\] delay_min from clk_core rise, data (rise|fall): .* off by -' $(SMALL_DIR)/model_bad/together.log \
	  && grep -Eq 'MISS: scan_en setup from clk_core rise, data rise: .* off by \+(4[89]|5[01])\.' $(SMALL_DIR)/model_bad/scan_enable.log \
	  && grep -Eq 'MISS: scan_en setup from clk_core rise, data fall: .* off by \+(4[89]|5[01])\.' $(SMALL_DIR)/model_bad/scan_enable.log \
	  && grep -q 'FAIL: 2 miss(es) at slow' $(SMALL_DIR)/model_bad/scan_enable.log \
	  && grep -Eq 'MISS: scan_out\[0\] delay_max from clk_core rise, data rise: .* off by \+5[0-9]\.' $(SMALL_DIR)/model_bad/scan_out.log \
	  && grep -Eq 'MISS: scan_out\[0\] delay_max from clk_core rise, data fall: .* off by \+5[0-9]\.' $(SMALL_DIR)/model_bad/scan_out.log \
	  && grep -q 'FAIL: 2 miss(es) at slow' $(SMALL_DIR)/model_bad/scan_out.log \
	  && grep -Eq 'MISS: tms hold from clk_core rise, data rise: the model has .* ps, the block times no such path' $(SMALL_DIR)/model_bad/untimed.log \
	  && grep -Eq 'MISS: tms hold from clk_core rise, data fall: the model has .* ps, the block times no such path' $(SMALL_DIR)/model_bad/untimed.log \
	  && grep -q 'FAIL: 2 miss(es) at slow' $(SMALL_DIR)/model_bad/untimed.log \
	  && grep -q '^timing_model_joint:   dropped tms hold from clk_core rise, data rise' $(SMALL_DIR)/joint_scan.log \
	  && grep -q '^timing_model_joint:   dropped tms hold from clk_core rise, data fall' $(SMALL_DIR)/joint_scan.log \
	  || { echo "check_timing_model_small_cases: FAIL: a spoiled model did not fail as it must"; exit 1; }
	@echo "check_timing_model_small_cases: both models passed, and the seven spoiled ones failed as they must"

small_sdc_check = scripts/check_handoff_sdc --tool "$(HANDOFF_TOOL)" --netlist $(SMALL_NETLIST) --top timing_model_small \
  --unmatched "$(PNR_SDC_UNMATCHED)" --threads $(SMALL_THREADS) --spef slow=$(SMALL_SPEF) --libs slow="$(SMALL_LIBS)" \
  --corners slow --source func=$(SMALL_SDC)

# The block's written constraints must pass. Copies with the core period cut,
# which read cleanly but move the setup slack, or with an output port that is
# not in the netlist, must fail.
check_handoff_sdc_small_cases: timing_model_small
	@scripts/run_check handoff_sdc_small $(small_sdc_check) --work $(SMALL_DIR)/sdc --written func=$(SMALL_WRITTEN_SDC)
	@mkdir -p $(SMALL_DIR)/sdc_bad
	@sed -e 's/^\(create_clock -name clk_core -period\) 1111.1000/\1 1000.0000/' \
	  $(SMALL_WRITTEN_SDC) > $(SMALL_DIR)/sdc_bad/period.sdc
	@sed -e '0,/\[get_ports {agg_data\[0\]}\]/s//[get_ports {agg_missing}]/' \
	  $(SMALL_WRITTEN_SDC) > $(SMALL_DIR)/sdc_bad/port.sdc
	@grep -q 'clk_core -period 1000.0000' $(SMALL_DIR)/sdc_bad/period.sdc \
	  && grep -q 'agg_missing' $(SMALL_DIR)/sdc_bad/port.sdc \
	  || { echo "check_handoff_sdc_small_cases: FAIL: the spoiled copies were not made"; exit 1; }
	@for case in period port; do \
	  log=$(SMALL_DIR)/sdc_bad/$$case.log; \
	  echo "check_handoff_sdc_small_cases: checking the constraints with the spoiled $$case"; \
	  $(small_sdc_check) --work $(SMALL_DIR)/sdc_bad/$$case --written func=$(SMALL_DIR)/sdc_bad/$$case.sdc > $$log 2>&1; \
	  status=$$?; grep 'FAIL' $$log; \
	  test $$status -ne 0 || { echo "check_handoff_sdc_small_cases: FAIL: the constraints with the spoiled $$case passed"; exit 1; }; \
	done
	@grep -q "FAIL: func at slow: setup slack differs" $(SMALL_DIR)/sdc_bad/period.log \
	  && ! grep -q "written constraints \(warn\|match nothing\|stopped\)" $(SMALL_DIR)/sdc_bad/period.log \
	  && grep -q "FAIL: func at slow: the written constraints match nothing" $(SMALL_DIR)/sdc_bad/port.log \
	  || { echo "check_handoff_sdc_small_cases: FAIL: a spoiled copy did not fail as it must"; exit 1; }
	@echo "check_handoff_sdc_small_cases: the constraints passed, and the cut period and the missing port failed as they must"

# Committed copies of the abstracts and timing models, which sign-off holds
# to the views just built. The constraints stay in the build, because their
# reference registers can change with every layout.
VIEWS_NAMES = cau_top/cau_top.lef $(patsubst $(HANDOFF_DIR)/%,%,$(call handoff_model_files,cau_top)) \
  cau_part/cau_part.lef $(patsubst $(HANDOFF_DIR)/%,%,$(call handoff_model_files,cau_part))

views: $(addprefix $(HANDOFF_DIR)/,$(VIEWS_NAMES))
	@$(foreach name,$(VIEWS_NAMES), \
	  head -1 $(HANDOFF_DIR)/$(name) | grep -Eq '^(# |/\* )Generated by ' \
	    || { echo "views: $(HANDOFF_DIR)/$(name) has no generated-file header"; exit 1; }; \
	  mkdir -p $(dir $(VIEWS_DIR)/$(name)) && cp $(HANDOFF_DIR)/$(name) $(VIEWS_DIR)/$(name) \
	    && echo "views: $(VIEWS_DIR)/$(name)";)
