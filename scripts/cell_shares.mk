# Utilization, hold buffer and SLVT shares

CHECKS_DIR ?= build/checks

# placed or routed DEF, and its level
CELL_SHARES_DEF ?=
CELL_SHARES_LEVEL ?= cau_part

# the sign-off's report of the routed partition, where one was run
CELL_SHARES_SIGNOFF_REPORT ?= $(wildcard $(SIGNOFF_OUT)/part/report.json)

# The hold share counts the census's hold cells, which takes the level's
# synthesized netlist and clock ports.
CELL_SHARES_PART = --level cau_part --scan-enable-port scan_en --netlist $(SYNTH_HOME)/cau_part/cau_part.v \
  $(foreach sdc,$(wildcard constraints/cau_part/*.sdc),--sdc $(sdc))
# Release 1.3 holds the top's hold cells to 4% of its cell area, under the
# 10% limit that both levels keep.
CELL_SHARES_TOP_MAX_HOLD_PERCENT ?= 4
CELL_SHARES_TOP_NETLIST ?= $(SYNTH_HOME)/cau_top/cau_top.v
CELL_SHARES_TOP = --level cau_top --scan-enable-port scan_en --max-hold-percent $(CELL_SHARES_TOP_MAX_HOLD_PERCENT) \
  $(foreach netlist,$(CELL_SHARES_TOP_NETLIST),--netlist $(netlist)) $(if $(filter 2,$(TOP_FINAL_REVISION)),--used-spares $(TOP_SPARE_LIST)) \
  $(foreach sdc,$(wildcard constraints/cau_top/*.sdc),--sdc $(sdc))

.PHONY: cell_shares cell_shares_final cell_shares_cases
cell_shares:
	@test -n "$(CELL_SHARES_DEF)" || { echo "cell_shares: FAIL: CELL_SHARES_DEF is not set"; exit 1; }
	scripts/cell_shares $(if $(filter cau_top,$(CELL_SHARES_LEVEL)),$(CELL_SHARES_TOP) \
	  --lef $(PART_FINAL)/cau_part.lef,$(CELL_SHARES_PART)) $(CELL_SHARES_DEF)

# both routed levels, the top's own cells only
cell_shares_final:
	scripts/run_check cell_shares_part scripts/cell_shares $(CELL_SHARES_PART) $(PART_FINAL)/6_final.def \
	  $(if $(CELL_SHARES_SIGNOFF_REPORT),--signoff-report $(CELL_SHARES_SIGNOFF_REPORT))
	scripts/run_check cell_shares_top scripts/cell_shares $(CELL_SHARES_TOP) \
	  --lef $(PART_FINAL)/cau_part.lef $(TOP_FINAL)/6_final.def

# A block whose hold cells mostly carry other names than hold<N> must fail
# on them, and a partition 1 point under its utilization target on that.
cell_shares_cases:
	@mkdir -p $(CHECKS_DIR); log=$(CHECKS_DIR)/cell_shares_hold_heavy.log; \
	scripts/cell_shares --level cau_top --netlist tests/cases/cell_shares_hold_heavy.v --clock-port clk \
	  tests/cases/cell_shares_hold_heavy.def > $$log 2>&1; status=$$?; cat $$log; \
	test $$status -ne 0 && grep -q "FAIL: hold buffers take 25.58% of cell area" $$log
	@echo "cell_shares_cases: the hold-heavy block failed as it must"
	@log=$(CHECKS_DIR)/cell_shares_low_utilization.log; \
	scripts/cell_shares --level cau_part --netlist tests/cases/cell_shares_low_utilization.v --clock-port clk \
	  tests/cases/cell_shares_low_utilization.def > $$log 2>&1; status=$$?; cat $$log; \
	test $$status -ne 0 && grep -q "FAIL: utilization 52.00% is off the 53 +- 0.5% target" $$log \
	  && ! grep -q "hold buffers take" $$log
	@echo "cell_shares_cases: the sparse partition failed on its utilization as it must"
	@log=$(CHECKS_DIR)/cell_shares_spares.log; \
	scripts/cell_shares --level cau_top --netlist tests/cases/cell_census_spares.v --clock-port clk \
	  tests/cases/cell_census_spares.def > $$log 2>&1; status=$$?; grep -E '^(hold cell area|spare cells)|^cell_shares: (PASS|FAIL)' $$log; \
	test $$status -eq 0 && grep -q "^FIGURE hold_buffer_area_percent 4.76$$" $$log
	@echo "cell_shares_cases: the block with spares, whose hold cells take 4.76% of its cell area, passed the 10% limit"
	@log=$(CHECKS_DIR)/cell_shares_spares_bar.log; \
	scripts/cell_shares --level cau_top --max-hold-percent $(CELL_SHARES_TOP_MAX_HOLD_PERCENT) \
	  --netlist tests/cases/cell_census_spares.v --clock-port clk \
	  tests/cases/cell_census_spares.def > $$log 2>&1; status=$$?; grep -E '^hold cell area|^cell_shares: (PASS|FAIL)' $$log; \
	test $$status -ne 0 && grep -q "FAIL: hold buffers take 4.76% of cell area, over the 4% bar" $$log
	@echo "cell_shares_cases: the same block failed the top's 4% bar as it must"
