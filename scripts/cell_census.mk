# Cell census of both levels

CHECKS_DIR ?= build/checks
CELL_CENSUS_PART_DEF ?= $(PART_FINAL)/6_final.def
CELL_CENSUS_TOP_DEF ?= $(TOP_FINAL)/6_final.def

# A functional ECO adds its own synthesized netlist to the top's, so that
# the cells of its patched RTL count as synthesized logic.
CELL_CENSUS_TOP_NETLISTS ?= $(SYNTH_HOME)/cau_top/cau_top.v

CELL_CENSUS_PART = scripts/cell_census --level cau_part --nets --netlist $(SYNTH_HOME)/cau_part/cau_part.v \
  $(foreach sdc,$(wildcard constraints/cau_part/*.sdc),--sdc $(sdc))
CELL_CENSUS_TOP = scripts/cell_census --level cau_top --nets --lef $(PART_FINAL)/cau_part.lef \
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
