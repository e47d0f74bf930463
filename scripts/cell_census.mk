# Cell census of both levels

CHECKS_DIR ?= build/checks
CELL_CENSUS_PART_DEF ?= $(PART_FINAL)/6_final.def
CELL_CENSUS_TOP_DEF ?= $(TOP_FINAL)/6_final.def

# A functional ECO adds its own synthesized netlist to the top's, so that
# the cells of its patched RTL count as synthesized logic.
CELL_CENSUS_TOP_NETLISTS ?= $(SYNTH_HOME)/cau_top/cau_top.v

# Buffers and inverters count by the tree that they drive, from these ports
# and the clock ports of the constraints.
CELL_CENSUS_SCAN_ENABLE = --scan-enable-port scan_en

CELL_CENSUS_PART = scripts/cell_census --level cau_part --nets $(CELL_CENSUS_SCAN_ENABLE) \
  --netlist $(SYNTH_HOME)/cau_part/cau_part.v \
  $(foreach sdc,$(wildcard constraints/cau_part/*.sdc),--sdc $(sdc))
# Release 1.3 lays the top out again with fewer repair and hold cells, so
# the top's census holds their counts to these bars. The partition has none.
CELL_CENSUS_TOP_MAX_REPAIR ?= 7000
CELL_CENSUS_TOP_MAX_HOLD ?= 2000

CELL_CENSUS_TOP = scripts/cell_census --level cau_top --nets $(CELL_CENSUS_SCAN_ENABLE) --lef $(PART_FINAL)/cau_part.lef \
  --max-repair $(CELL_CENSUS_TOP_MAX_REPAIR) --max-hold $(CELL_CENSUS_TOP_MAX_HOLD) \
  $(if $(filter 2,$(TOP_FINAL_REVISION)),--used-spares $(TOP_SPARE_LIST)) \
  $(foreach netlist,$(CELL_CENSUS_TOP_NETLISTS),--netlist $(netlist)) \
  $(foreach sdc,$(wildcard constraints/cau_top/*.sdc),--sdc $(sdc))

.PHONY: cell_census_final cell_census_cases

# the routed partition and the top after its ECO stage
cell_census_final:
	scripts/run_check cell_census_part $(CELL_CENSUS_PART) $(CELL_CENSUS_PART_DEF)
	scripts/run_check cell_census_top $(CELL_CENSUS_TOP) $(CELL_CENSUS_TOP_DEF)

# a buffer that no step of the flow names must be left unclassified
cell_census_cases:
	@mkdir -p $(CHECKS_DIR); log=$(CHECKS_DIR)/cell_census_unknown.log; \
	scripts/cell_census --netlist tests/cases/cell_census_unknown.v --clock-port clk \
	  tests/cases/cell_census_unknown.def > $$log 2>&1; status=$$?; cat $$log; \
	test $$status -ne 0 && grep -q "unclassified: spare_buffer_0 (BUFx2_ASAP7_75t_R) fits no class" $$log \
	  && grep -q "FAIL: 1 of 10 instances fit no class" $$log
	@echo "cell_census_cases: the unnamed buffer was refused as it must"

# Spares that are tied, unloaded and FIXED pass as spare cells. A spare name
# on a cell that is not FIXED, has an input off the spare ties or drives a
# load must fit no class, and the top's bars must fail a block over them.
cell_census_comma := ,
CELL_CENSUS_SPARES = scripts/cell_census --netlist tests/cases/cell_census_spares.v --clock-port clk

# $(call cell_census_spare_case,NAME,SED,REASON,SAYING)
cell_census_spare_case = log=$(CHECKS_DIR)/cell_census_$(1).log; def=$(CHECKS_DIR)/cell_census_$(1).def; \
  sed $(2) tests/cases/cell_census_spares.def > $$def; \
  $(CELL_CENSUS_SPARES) $$def > $$log 2>&1; status=$$?; grep -E '^cell_census: (unclassified|FAIL)' $$log; \
  if [ $$status -ne 0 ] && grep -q "fits no class: it has a spare name, but $(strip $(3))" $$log \
    && grep -q "FAIL: 1 of 17 instances fit no class" $$log; then echo "cell_census_cases: $(4)"; \
  else echo "cell_census_cases: FAIL: $(1) ended with exit $$status, wanted 1 and '$(strip $(3))'"; exit 1; fi

cell_census_cases: cell_census_spare_cases

.PHONY: cell_census_spare_cases
cell_census_spare_cases:
	@mkdir -p $(CHECKS_DIR); log=$(CHECKS_DIR)/cell_census_spares.log; \
	$(CELL_CENSUS_SPARES) --max-repair $(CELL_CENSUS_TOP_MAX_REPAIR) --max-hold $(CELL_CENSUS_TOP_MAX_HOLD) \
	  tests/cases/cell_census_spares.def > $$log 2>&1; status=$$?; grep -E '^(spare cells|cell_census: (PASS|FAIL))' $$log; \
	test $$status -eq 0 && grep -q "^FIGURE census_spare_count 7$$" $$log
	@echo "cell_census_cases: the tied, unloaded and FIXED spares passed as spare cells"
	@$(call cell_census_spare_case,spare_placed,'s/spare_spine_inv_0 INVx2_ASAP7_75t_R + FIXED/spare_spine_inv_0 INVx2_ASAP7_75t_R + PLACED/', \
	  it is PLACED$(cell_census_comma) not FIXED,the spare that is not FIXED was refused as it must)
	@$(call cell_census_spare_case,spare_untied,-e 's/ ( spare_spine_nand2_0 B )//' -e 's/( u_and Y ) ( f1 D )/& ( spare_spine_nand2_0 B )/', \
	  its input B is on n1$(cell_census_comma) which no spare tie drives,the spare with an input on logic was refused as it must)
	@$(call cell_census_spare_case,spare_loaded,-e 's/( rebuffer7 Y ) ( u_and B )/( rebuffer7 Y )/' -e 's/( spare_spine_inv_0 Y )/& ( u_and B )/', \
	  its output drives spare_spine_inv_0_out,the spare that drives a load was refused as it must)
	@log=$(CHECKS_DIR)/cell_census_spares_bars.log; \
	$(CELL_CENSUS_SPARES) --max-repair 1 --max-hold 0 tests/cases/cell_census_spares.def > $$log 2>&1; status=$$?; \
	grep -E '^(timing and electrical repair|hold cells) .*(pass|FAIL)$$|^cell_census: (PASS|FAIL)' $$log; \
	test $$status -ne 0 && grep -q "FAIL: 2 repair cells over the bar of 1, 1 hold cells over the bar of 0" $$log
	@echo "cell_census_cases: the block over its repair and hold bars failed as it must"

# Buffers count by the tree that they drive. Repair names on the scan_en and
# clock trees must count as scan and clock, and a scan_en or clock tree name
# on a data net must fit no class.
CELL_CENSUS_TREES = scripts/cell_census --netlist tests/cases/cell_census_trees.v --clock-port clk \
  $(CELL_CENSUS_SCAN_ENABLE)

# $(call cell_census_tree_case,NAME,REASON,SAYING)
cell_census_tree_case = log=$(CHECKS_DIR)/cell_census_$(1).log; def=$(CHECKS_DIR)/cell_census_$(1).def; \
  sed 's/rebuffer7/$(1)/g' tests/cases/cell_census_trees.def > $$def; \
  $(CELL_CENSUS_TREES) $$def > $$log 2>&1; status=$$?; grep -E '^cell_census: (unclassified|FAIL)' $$log; \
  if [ $$status -ne 0 ] && grep -q "$(1) (BUFx2_ASAP7_75t_R) fits no class: it has the $(strip $(2))" $$log \
    && grep -q "FAIL: 1 of 10 instances fit no class" $$log; then echo "cell_census_cases: $(strip $(3))"; \
  else echo "cell_census_cases: FAIL: $(1) ended with exit $$status, wanted 1 and '$(strip $(2))'"; exit 1; fi

cell_census_cases: cell_census_tree_cases

.PHONY: cell_census_tree_cases
cell_census_tree_cases:
	@mkdir -p $(CHECKS_DIR); log=$(CHECKS_DIR)/cell_census_trees.log; \
	$(CELL_CENSUS_TREES) tests/cases/cell_census_trees.def > $$log 2>&1; status=$$?; \
	grep -E '^(scan|clock|repair) +on |^cell_census: (PASS|FAIL)' $$log; \
	test $$status -eq 0 && grep -q "^FIGURE census_scan_count 3$$" $$log && grep -q "^FIGURE census_clock_count 2$$" $$log \
	  && grep -q "^FIGURE census_repair_count 1$$" $$log
	@echo "cell_census_cases: the repair names on the scan_en and clock trees counted as scan and clock"
	@$(call cell_census_tree_case,scan_en_buffer_1_0,scan_en tree name$(cell_census_comma) but drives no net of the scan_en tree, \
	  the scan_en tree name on a data net was refused as it must)
	@$(call cell_census_tree_case,clkbuf_1_clk,tree builder name$(cell_census_comma) but drives no clock net, \
	  the clock tree name on a data net was refused as it must)

# A spare list whose status column says neither spare nor used must fail
cell_census_cases: cell_census_used_cases

.PHONY: cell_census_used_cases
cell_census_used_cases:
	@mkdir -p $(CHECKS_DIR); log=$(CHECKS_DIR)/cell_census_used_bad.log; \
	scripts/cell_census --netlist tests/cases/cell_census_spares.v --clock-port clk \
	  --used-spares tests/cases/cell_census_used_bad.tsv tests/cases/cell_census_spares.def > $$log 2>&1; status=$$?; \
	tail -1 $$log; test $$status -ne 0 && grep -q "row 2 has status usd" $$log
	@echo "cell_census_cases: the spare list with an unknown status was refused as it must"
