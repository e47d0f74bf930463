# Cost-aggregation unit

SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/cau_part/Makefile.part.mk
include eco/eco.mk
include eco/part_rst.mk
include flow/cau_top/Makefile.top.mk
include eco/eco_top.mk
include tools/checks.mk
include eco/eco_si.mk
include flow/cau_top_16/Makefile.top16.mk
include eco/top_resets.mk
include tools/sim_hooks.mk
include scripts/reset_check.mk scripts/scan_shift_sim.mk scripts/cell_shares.mk scripts/cell_census.mk \
  scripts/clock_report.mk
include scripts/handoff.mk
include scripts/mbist_final.mk scripts/flat_timing.mk scripts/ir_cases.mk scripts/check_floorplan.mk \
  scripts/capture_sim.mk scripts/frozen_pins.mk scripts/repair_plan.mk scripts/crosstalk.mk \
  scripts/crosstalk_windowed.mk scripts/glitch.mk scripts/rule_check.mk

SIGNOFF ?= signoff
SIGNOFF_OUT = build/signoff-runs
SIGNOFF_CORES ?= 8
# extra options of the whole runs, such as --release
SIGNOFF_ARGS ?=

.PHONY: all model-test cases-check bench mutants coverage early-part early-top \
  early own-checks final-checks ci bumps signoff signoff-part signoff-top clean

# build both levels through placement
all: place-part place-top

# test the reference model and hold the vectors to their generator
model-test:
	python3 -m pytest -q model

cases-check:
	@mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r -x 'floorplan_*' -x 'cell_shares_*' -x 'cell_census_*' -x 'clock_report_*' -x 'reset_check_*' \
	  -x 'scan_shift_*' -x 'capture_sim_*' -x 'mbist_final_*' -x 'flat_timing_*' -x 'ir_cases_*' -x 'check_floorplan_*' -x 'check_placed_*' -x 'spare_cells_*' -x 'dead_gates_*' -x 'mask_diff_*' -x 'timing_model_small' -x 'crosstalk_*' -x 'glitch_*' -x 'rule_check_*' \
	  build/cases tests/cases | head -20; \
	  test $${PIPESTATUS[0]} -eq 0

# run the testbench on the RTL at both levels
bench:
	$(SIGNOFF) run signoff/cau_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/top-bench
	$(SIGNOFF) run signoff/cau_part.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/part-bench

mutants:
	$(SIGNOFF) run signoff/cau_top.toml -j $(SIGNOFF_CORES) --only mutants --out $(SIGNOFF_OUT)/top-mutants

coverage:
	$(SIGNOFF) run signoff/cau_top.toml -j $(SIGNOFF_CORES) --only coverage --out $(SIGNOFF_OUT)/top-coverage

# constraints and taps before routing
early-part: $(PART_RESULTS)/3_3_place_gp.def
	$(SIGNOFF) run signoff/cau_part.toml -j $(SIGNOFF_CORES) --early $(PART_RESULTS)/3_3_place_gp.def --out $(SIGNOFF_OUT)/part-early

early-top: $(SYNTH_HOME)/cau_top/cau_top.v
	$(SIGNOFF) run signoff/cau_top.toml -j $(SIGNOFF_CORES) --early $(SYNTH_HOME)/cau_top/cau_top.v --out $(SIGNOFF_OUT)/top-early

early: early-part early-top

# the project's own checks, each also shown failing on its bad case
own-checks: reset_check reset_check_eco reset_check_cases cell_shares_cases cell_census_cases clock_report_cases scan_shift_sim_cases \
  capture_sim_cases \
  mbist_final_cases flat_timing_cases ir_cases_cases check_floorplan_cases \
  check_timing_model_small_cases check_handoff_sdc_small_cases crosstalk_cases glitch_small_cases \
  rule_check_small_cases

# the checks that run on every landing
ci: model-test cases-check bench coverage mutants bench-eco coverage-eco mutants-eco ci-part early own-checks

# rebuild every level to GDS, then run the whole sign-off and the project's
# checks on the routed layouts
# The chains of releases 1.3 to 1.5 below (signoff-part, signoff-top,
# final-checks and their ECO stages) stay for the record. Run them at commit
# dc4e979 (release 1.5, runs/release-7.rst): later commits carry the reset
# repairs in revision 2's sources (eco/resets.patch), which the metal-only
# ECO of release 1.4 does not hold.
# The partition is rebuilt from rtl/, and the scan_en buffer ECO of release
# 1.2 runs on it; the sign-off judges the ECO'd partition against the routed
# database.
signoff-part:
	$(MAKE) route-part
	$(MAKE) abstract-part
	$(MAKE) eco-scan-en-part
	$(MAKE) handoff-part
	$(SIGNOFF) run signoff/cau_part_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/part

# The top of release 1.3 is built from rtl/ on the ECO'd partition's views,
# with its hold ECO and its power recovery on the routed top. Revision 2 is
# carried into it as the metal-only ECO of release 1.4, and the
# signal-integrity ECO of release 1.5 runs on that. The sign-off judges the
# 1.5 top against the 1.4 database.
signoff-top: signoff-part
	$(MAKE) final-top
	$(MAKE) eco-top
	$(MAKE) power-recovery-top
	$(MAKE) eco-rev2-top
	$(MAKE) eco-si-top
	$(MAKE) handoff-top
	$(SIGNOFF) run signoff/cau_top_si.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/top

# Release 1.6: the partition is rebuilt from rtl/ through its scan_en ECO of
# release 1.2 and the rst_n ECO of release 1.6, and the 1.6 top is built
# from the synthesis of revision 2 before the reset repairs on its views,
# with its hold ECO. Both levels keep their hand-off in build/handoff-1.6 and
# their committed views in views/1.6, so that the earlier configurations
# still check theirs. The 1.6 top's own sign-off (signoff-top-16,
# final-checks-16) stays for the record and runs at commit cac3016 (release
# 1.6, runs/release-8.rst): later sources hold the reset repairs, which that
# top carries only through the ECO below.
RELEASE16_VARS = TOP_FINAL=$(TOP16_FINAL) PART_FINAL=$(PART_RST_DIR) PART_VIEWS=$(PART_RST_DIR) \
  HANDOFF_DIR=build/handoff-1.6 VIEWS_DIR=views/1.6 TOP_SPARE_LIST=$(TOP16_SPARE_LIST) \
  HANDOFF_TOP_LAYOUT=$(TOP16_FINAL) HANDOFF_PART_LAYOUT=$(PART_RST_DIR)

.PHONY: signoff-part-16 signoff-top-16 final-checks-16 signoff-top-17 final-checks-17

signoff-part-16:
	$(MAKE) route-part
	$(MAKE) abstract-part
	$(MAKE) eco-scan-en-part
	$(MAKE) eco-rst-part
	$(MAKE) handoff-part $(RELEASE16_VARS)
	$(SIGNOFF) run signoff/cau_part_rst.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/part

signoff-top-16: signoff-part-16
	$(MAKE) final-top-16
	$(MAKE) eco-top-16
	$(MAKE) handoff-top $(RELEASE16_VARS)
	$(SIGNOFF) run signoff/cau_top_16.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/top

# The project's checks on the 1.6 layouts. Revision 2 is synthesized into
# this top, so no spare carries logic: the spare, placement, census and
# share checks take it as revision 1 does, and the bad cases that need the
# metal-only ECO of release 1.4 belong to releases 1.4 and 1.5.
final-checks-16:
	$(MAKE) -k $(RELEASE16_VARS) TOP_FINAL_REVISION=2 CAPTURE_SIM_RENAME= \
	  scan_shift_final capture_sim_final mbist_final reset_check_final mbist_final_idcode_case \
	  check_floorplan_final flat_timing crosstalk crosstalk_split crosstalk-windowed crosstalk_windowed_cases \
	  glitch glitch_cases rule_check rule_check_cases ir_cases clock_report_final \
	  check_handoff_sdc check_timing_model check_handoff_sdc_cases check_timing_model_cases; \
	status=$$?; \
	$(MAKE) -k $(RELEASE16_VARS) TOP_FINAL_REVISION=1 CELL_CENSUS_TOP_NETLISTS=$(SYNTH_HOME)/cau_top_eco/cau_top.v \
	  CELL_SHARES_TOP_NETLIST=$(SYNTH_HOME)/cau_top_eco/cau_top.v \
	  cell_shares_final cell_census_final spare_cells_final spare_cells_cases check_placed_final check_placed_cases \
	  || status=1; \
	exit $$status

# Release 1.7: the reset repairs reach the routed 1.6 top as a functional
# ECO (eco/top_resets.mk) on the same partition. The top's hand-off goes to
# build/handoff-1.7 and its committed views to views/1.7.
RELEASE17_VARS = TOP_FINAL=$(TOP17_FINAL) PART_FINAL=$(PART_RST_DIR) PART_VIEWS=$(PART_RST_DIR) \
  HANDOFF_DIR=build/handoff-1.7 VIEWS_DIR=views/1.7 TOP_SPARE_LIST=$(TOP16_SPARE_LIST) \
  HANDOFF_TOP_LAYOUT=$(TOP17_FINAL) HANDOFF_PART_LAYOUT=$(PART_RST_DIR)
# The ECO's cells are synthesized logic of the repaired sources, so the census
# and the shares read both syntheses.
RELEASE17_NETLISTS = $(SYNTH_HOME)/cau_top_16/cau_top.v $(SYNTH_HOME)/cau_top_eco/cau_top.v

signoff-top-17: signoff-part-16
	$(MAKE) final-top-16
	$(MAKE) eco-top-16
	$(MAKE) synth-eco
	$(MAKE) eco-resets-top
	$(MAKE) handoff-top $(RELEASE17_VARS)
	$(SIGNOFF) run signoff/cau_top_17.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/top

# The project's checks on the 1.7 layouts, as on 1.6: no spare carries logic.
# The routing rule check reads the ECO's DEF, and its router log besides
# those of the 1.6 stages.
RELEASE17_RULE_CHECK = RULE_CHECK_DEF=$(TOP17_FINAL)/6_final.def \
  RULE_CHECK_LOGS="$(addprefix $(TOP16_LOGS)/,4_1_cts.log 5_1_grt.log 5_2_route.log) $(TOP16_ECO_DIR)/eco_hold.log $(TOP17_DIR)/eco_resets.log"

final-checks-17:
	$(MAKE) -k $(RELEASE17_VARS) $(RELEASE17_RULE_CHECK) TOP_FINAL_REVISION=2 CAPTURE_SIM_RENAME= \
	  scan_shift_final capture_sim_final mbist_final reset_check_final mbist_final_idcode_case \
	  check_floorplan_final flat_timing crosstalk crosstalk_split crosstalk-windowed crosstalk_windowed_cases \
	  glitch glitch_cases rule_check rule_check_cases ir_cases clock_report_final \
	  check_handoff_sdc check_timing_model check_handoff_sdc_cases check_timing_model_cases; \
	status=$$?; \
	$(MAKE) -k $(RELEASE17_VARS) TOP_FINAL_REVISION=1 CELL_CENSUS_TOP_NETLISTS="$(RELEASE17_NETLISTS)" \
	  CELL_SHARES_TOP_NETLIST="$(RELEASE17_NETLISTS)" \
	  cell_shares_final cell_census_final spare_cells_final spare_cells_cases check_placed_final check_placed_cases \
	  || status=1; \
	exit $$status

# the project's own checks on the routed layouts, with the bad cases that
# need a routed top, and those of the ECO when the top is revision 2
final-checks:
	$(MAKE) -k scan_shift_final capture_sim_final mbist_final reset_check_final cell_shares_final cell_census_final \
	  mbist_final_idcode_case \
	  $(if $(filter 2,$(TOP_FINAL_REVISION)),scan_shift_final_cases capture_sim_final_cases reset_check_final_cases \
	    eco_rev2_cases dead-gates dead-gates-cases mask-diff mask-diff-cases) \
	  check_floorplan_final flat_timing crosstalk crosstalk_split crosstalk-windowed crosstalk_windowed_cases \
	  glitch glitch_cases mask-diff-si \
	  ir_cases clock_report_final spare_cells_final spare_cells_cases \
	  check_placed_final check_placed_cases \
	  check_handoff_sdc check_timing_model check_handoff_sdc_cases check_timing_model_cases

# clock skew and insertion of the routed partition, and of the signed-off top
# in func and shift
.PHONY: clock_report_final
clock_report_final:
	$(MAKE) clock_report CLOCK_REPORT_LEVEL=cau_part CLOCK_REPORT_MODE=func CLOCK_REPORT_REQUIRE_TREE=1 \
	  CLOCK_REPORT_SDC=constraints/cau_part/func.sdc \
	  CLOCK_REPORT_DEF=$(PART_FINAL)/6_final.def CLOCK_REPORT_SPEF="ss $(PART_FINAL)/6_final.spef ff $(PART_FINAL)/6_final.spef"
	$(MAKE) clock_report CLOCK_REPORT_LEVEL=cau_top CLOCK_REPORT_MODE=func CLOCK_REPORT_REQUIRE_TREE=1 \
	  CLOCK_REPORT_SDC=constraints/cau_top/func.sdc \
	  CLOCK_REPORT_DEF=$(TOP_FINAL)/6_final.def CLOCK_REPORT_SPEF="ss $(TOP_FINAL)/6_final.spef ff $(TOP_FINAL)/6_final.spef" \
	  CLOCK_REPORT_EXTRA_LEFS=$(PART_FINAL)/cau_part.lef CLOCK_REPORT_EXTRA_LIBS_SS=$(PART_FINAL)/cau_part_slow.lib \
	  CLOCK_REPORT_EXTRA_LIBS_FF=$(PART_FINAL)/cau_part_fast.lib
	$(MAKE) clock_report CLOCK_REPORT_LEVEL=cau_top CLOCK_REPORT_MODE=shift CLOCK_REPORT_REQUIRE_TREE=1 \
	  CLOCK_REPORT_SDC=constraints/cau_top/shift.sdc \
	  CLOCK_REPORT_DEF=$(TOP_FINAL)/6_final.def CLOCK_REPORT_SPEF="ss $(TOP_FINAL)/6_final.spef ff $(TOP_FINAL)/6_final.spef" \
	  CLOCK_REPORT_EXTRA_LEFS=$(PART_FINAL)/cau_part.lef CLOCK_REPORT_EXTRA_LIBS_SS=$(PART_FINAL)/cau_part_slow.lib \
	  CLOCK_REPORT_EXTRA_LIBS_FF=$(PART_FINAL)/cau_part_fast.lib

signoff: signoff-top-17
	$(MAKE) final-checks-17

clean:
	rm -rf build/synth build/cau_part build/cau_top build/handoff $(SIGNOFF_OUT)

# refresh the committed bump feed points from the placed top
bumps: $(TOP_WORK)/bump_sources.toml
	(echo "# Generated by scripts/bumps.py from the top's placed layout (make top-bumps)"; cat $<) > signoff/cau_top.bumps.toml

# draw the committed layout pictures of the signed-off top and the routed
# partition, the partition up to M3 so that its SRAM walls, lanes and pins show
# A second picture of the top shows the register slave's corner, where most
# of the cells that the release 1.4 ECO connects stand, with those cells
# marked. Marking needs the viewer's own session.
PICTURE_MARK_LIST = build/eco_rev2_cells.txt
PICTURE_ECO_AREA = 168 236 196 252
# A third picture marks the cells that the release 1.5 ECO sizes and the
# nets that it routes again.
PICTURE_SI_CELLS = build/eco_si_cells.txt
PICTURE_SI_NETS = build/eco_si_nets.txt

picture: $(TOP_FINAL)/6_final.def $(PART_FINAL)/6_final.def eco/rev2_map.tsv $(ECO_SI_DIR)/route_nets_final.tsv
	grep -v '^#' eco/rev2_map.tsv | tail -n +2 | cut -f1 | sort -u > $(PICTURE_MARK_LIST)
	PICTURE_DEF=$(TOP_FINAL)/6_final.def PICTURE_PART_LEF=$(PART_FINAL)/cau_part.lef \
	  PICTURE_OUT=$(abspath doc/images/cau_top_layout.png) PICTURE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl
	PICTURE_DEF=$(TOP_FINAL)/6_final.def PICTURE_PART_LEF=$(PART_FINAL)/cau_part.lef PICTURE_MARK=$(PICTURE_MARK_LIST) \
	  PICTURE_AREA="$(PICTURE_ECO_AREA)" PICTURE_TOP_LAYER=M1 \
	  PICTURE_OUT=$(abspath doc/images/cau_top_eco_rev2.png) PICTURE_RESOLUTION=0.02 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init scripts/layout_picture.tcl
	tail -n +2 $(ECO_SI_DIR)/moved.tsv | cut -f1 > $(PICTURE_SI_CELLS)
	tail -n +2 $(ECO_SI_DIR)/route_nets_final.tsv | cut -f1 > $(PICTURE_SI_NETS)
	PICTURE_DEF=$(ECO_SI_DIR)/6_final.def PICTURE_PART_LEF=$(PART_FINAL)/cau_part.lef PICTURE_MARK=$(PICTURE_SI_CELLS) \
	  PICTURE_MARK_NETS=$(PICTURE_SI_NETS) PICTURE_AREA="0 0 340.384 249" \
	  PICTURE_OUT=$(abspath doc/images/cau_top_eco_si.png) PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init scripts/layout_picture.tcl
	PICTURE_DEF=$(PART_FINAL)/6_final.def PICTURE_OUT=$(abspath doc/images/cau_part_layout.png) \
	  PICTURE_RESOLUTION=0.15 PICTURE_TOP_LAYER=M3 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
