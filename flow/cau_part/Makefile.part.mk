# Synthesis of both levels, and the partition layout through global placement

include tools/tools.mk
include scripts/content_stamp.mk

RTL_FILE_LIST ?= rtl/files.f
RTL_FILES = $(wildcard rtl/*.sv)
PART_SDC ?= constraints/cau_part/func.sdc
TOP_SDC ?= constraints/cau_top/func.sdc
SYNTH_THREADS ?= 8
FLOW_CORES ?= 8

# The layout reads every mode but capture, which only the sign-off and the
# hand-off views time, so a change there rebuilds no layout.
PART_MODE_SDC_FILES = $(PART_SDC) $(wildcard $(dir $(PART_SDC))*.sdc)
TOP_MODE_SDC_FILES = $(TOP_SDC) $(wildcard $(dir $(TOP_SDC))*.sdc)
PART_SDC_FILES = $(filter-out %/capture.sdc,$(PART_MODE_SDC_FILES))
TOP_SDC_FILES = $(filter-out %/capture.sdc,$(TOP_MODE_SDC_FILES))

SYNTH_HOME = build/synth
PART_WORK = $(abspath build/cau_part)
PART_RESULTS = $(PART_WORK)/results/asap7/cau_part/base
PART_REPORTS = $(PART_WORK)/reports/asap7/cau_part/base

# The platform sets its own list after the design's, so the flow's list is
# given on the command line. Flops stay LVT and keep a scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* \
  *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL *SDF*_ASAP7_75t_R *SDF*_ASAP7_75t_SL \
  *DHL*_ASAP7_75t_R *DHL*_ASAP7_75t_SL *DLL*_ASAP7_75t_R *DLL*_ASAP7_75t_SL

PART_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/cau_part/config.mk) WORK_HOME=$(PART_WORK) \
  NUM_CORES=$(FLOW_CORES) CAU_SDC=$(abspath $(PART_SDC)) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(PNR_FLOW_VARS)

# Make treats the seeded netlist and constraints as final, or it would run
# its own synthesis again.
PART_SEEDED = -o $(PART_RESULTS)/1_2_yosys.v -o $(PART_RESULTS)/1_2_yosys.sdc

.PHONY: synth-part synth-top place-part check-part-placed equiv-part \
  check-part-floorplan check-floorplan-selftest ci-part

# synthesize the partition alone
synth-part: $(SYNTH_HOME)/cau_part/cau_part.v

$(SYNTH_HOME)/cau_part/cau_part.v: $(call stamp,synth-part,$(RTL_FILES) $(RTL_FILE_LIST) $(PART_SDC_FILES) tools/synth.tcl)
	@mkdir -p $(SYNTH_HOME)/cau_part
	$(call synthesize,cau_part,$(PART_SDC),,$(PART_MACRO_LIBS),$(SYNTH_HOME)/cau_part)
	@grep -E 'FLOW-040|Elapsed|Maximum resident' $(SYNTH_HOME)/cau_part/synth.log

# synthesize the top with the partition as a black box
synth-top: $(SYNTH_HOME)/cau_top/cau_top.v

$(SYNTH_HOME)/cau_top/cau_top.v: $(call stamp,synth-top,$(RTL_FILES) $(RTL_FILE_LIST) $(TOP_SDC_FILES) tools/synth.tcl)
	@mkdir -p $(SYNTH_HOME)/cau_top
	$(call synthesize,cau_top,$(TOP_SDC),cau_part,$(TOP_MACRO_LIBS),$(SYNTH_HOME)/cau_top)
	@grep -E 'FLOW-040|Elapsed|Maximum resident' $(SYNTH_HOME)/cau_top/synth.log

# Seed the layout flow with the synthesized netlist. The seeded constraints
# source the file that the flow is given, so a checkout elsewhere reads its own.
$(PART_RESULTS)/1_2_yosys.v: $(SYNTH_HOME)/cau_part/cau_part.v $(call stamp,seed-part,$(PART_SDC_FILES))
	@mkdir -p $(PART_RESULTS)
	cp $(SYNTH_HOME)/cau_part/cau_part.v $(PART_RESULTS)/1_2_yosys.v
	echo 'source $$::env(CAU_SDC)' > $(PART_RESULTS)/1_2_yosys.sdc

# place the partition
place-part: $(PART_RESULTS)/3_3_place_gp.odb

# The flow does not follow the hooks, so a change of netlist or scripts
# starts it again from the floorplan.
$(PART_RESULTS)/3_3_place_gp.odb: $(PART_RESULTS)/1_2_yosys.v $(call stamp,place-part,$(wildcard flow/cau_part/*.tcl) \
  flow/cau_part/config.mk $(wildcard flow/common/*.tcl) $(PART_SDC_FILES))
	rm -f $(PART_RESULTS)/1_synth.* $(PART_RESULTS)/2_*.odb $(PART_RESULTS)/3_*.odb
	$(PART_FLOW) $(PART_SEEDED) $(PART_RESULTS)/3_3_place_gp.odb
	@sed -n '1,12p' $(PART_REPORTS)/3_3_place_gp_timing.rpt

# write the placed DEF and netlist
$(PART_RESULTS)/3_3_place_gp.def $(PART_RESULTS)/3_3_place_gp.v: $(PART_RESULTS)/3_3_place_gp.odb
	$(PART_FLOW) $(PART_SEEDED) do-cau-placed-export

# check constraints, macros and grid
check-part-placed: place-part
	$(PART_FLOW) $(PART_SEEDED) do-cau-placed-check

# prove the placed netlist equal to the RTL
PART_EQUIV = $(SYNTH_HOME)/cau_part/equiv
equiv-part: $(PART_RESULTS)/3_3_place_gp.v
	@mkdir -p $(PART_EQUIV)
	$(call equiv_reference,cau_part,$(SYNTH_HOME)/cau_part/reference.v,scan_out,$(PART_MACRO_LIBS))
	$(call equiv_job,cau_part,$(PART_EQUIV),$(SYNTH_HOME)/cau_part/reference.v,$(PART_RESULTS)/3_3_place_gp.v,$(SYNTH_HOME)/cau_part/stages,$(SYNTH_CELL_LIBS) $(PART_MACRO_LIBS),clk,scan_en,scan_out)
	$(call equiv_check,$(PART_EQUIV))

# hold the placed design to the floorplan and scan targets
PART_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
PART_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --config flow/cau_part/config.mk \
  $(foreach lef,$(PART_LEFS),--lef $(lef)) --utilization 53

check-part-floorplan: $(PART_RESULTS)/3_3_place_gp.def
	$(PART_FLOORPLAN_CHECK) --def $(PART_RESULTS)/3_3_place_gp.def

# The floorplan check must fail on a known bad case, with each fault that
# the case holds, and not by a crash.
FLOORPLAN_BAD = tests/cases/floorplan_bad
check-floorplan-selftest:
	@mkdir -p build/cau_part
	$(PART_FLOORPLAN_CHECK) --def $(FLOORPLAN_BAD)/bad.def > build/cau_part/floorplan_bad.log; \
	  status=$$?; cat build/cau_part/floorplan_bad.log; test $$status -eq 1 || exit 1; \
	  while read -r line; do grep -qF "$$line" build/cau_part/floorplan_bad.log \
	    || { echo "selftest: not reported: $$line"; exit 1; }; done < $(FLOORPLAN_BAD)/expected.txt; \
	  echo "selftest: every expected fault reported"

ci-part: check-part-placed check-part-floorplan check-floorplan-selftest equiv-part

# Write the partition's abstract and its views at each corner, one session a
# corner. PART_ABSTRACT_STAGE names the database (3_3_place_gp gives views
# with ideal clocks, for the top to start with).
PART_ABSTRACT_STAGE ?= 6_final

PART_VIEW_FILES = $(PART_RESULTS)/cau_part.lef $(foreach corner,slow fast typical,$(PART_RESULTS)/cau_part_$(corner).lib)

.PHONY: abstract-part
abstract-part: $(PART_VIEW_FILES)

$(PART_VIEW_FILES) &: $(PART_RESULTS)/$(PART_ABSTRACT_STAGE).odb $(call stamp,abstract-part,flow/common/abstract.tcl $(PART_SDC_FILES))
	$(PART_FLOW) $(PART_SEEDED) CORNERS=slow CAU_ABSTRACT_LEF=1 CAU_ABSTRACT_STAGE=$(PART_ABSTRACT_STAGE) do-cau-abstract
	$(PART_FLOW) $(PART_SEEDED) CORNERS=fast CAU_ABSTRACT_STAGE=$(PART_ABSTRACT_STAGE) do-cau-abstract
	$(PART_FLOW) $(PART_SEEDED) CORNERS=typical CAU_ABSTRACT_STAGE=$(PART_ABSTRACT_STAGE) do-cau-abstract

# Stitch the chains, build the clock tree and route the partition. The flow
# takes each stage from the database of the one before.
.PHONY: route-part
route-part: $(PART_RESULTS)/6_final.gds

$(PART_RESULTS)/6_final.gds $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.def $(PART_RESULTS)/6_final.v &: \
  $(PART_RESULTS)/3_3_place_gp.odb
	$(PART_FLOW) $(PART_SEEDED) $(PART_RESULTS)/6_final.gds $(PART_RESULTS)/6_final.def $(PART_RESULTS)/6_final.v

# run a script of your own in the partition's flow settings (make part-run RUN_SCRIPT=...)
.PHONY: part-run
part-run:
	$(PART_FLOW) $(PART_SEEDED) run RUN_SCRIPT=$(abspath $(RUN_SCRIPT)) RUN_LOG_NAME_STEM=$(basename $(notdir $(RUN_SCRIPT)))
