# Clock skew, insertion and shift-edge separation

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 2
CLOCK_REPORT_TOOL ?= $(CLOCK_REPORT_EXE)

# DEF with the tree, its SDC, level and mode; set CLOCK_REPORT_REQUIRE_TREE=1
# for the real check after clock tree synthesis
CLOCK_REPORT_DEF ?=
CLOCK_REPORT_SDC ?= constraints/$(CLOCK_REPORT_LEVEL)/$(CLOCK_REPORT_MODE).sdc
CLOCK_REPORT_LEVEL ?= cau_part
CLOCK_REPORT_MODE ?= func
CLOCK_REPORT_REQUIRE_TREE ?= 0
CLOCK_REPORT_CORNERS ?= ss ff
export CLOCK_REPORT_DEF CLOCK_REPORT_SDC CLOCK_REPORT_LEVEL CLOCK_REPORT_MODE CLOCK_REPORT_REQUIRE_TREE

.PHONY: clock_report clock_report_cases
clock_report:
	@test -n "$(CLOCK_REPORT_DEF)" || { echo "clock_report: FAIL: CLOCK_REPORT_DEF is not set"; exit 1; }
	@status=0; for corner in $(CLOCK_REPORT_CORNERS); do \
	  CLOCK_REPORT_CORNER=$$corner $(CLOCK_REPORT_TOOL) scripts/clock_report.tcl || status=1; \
	done; exit $$status

# The small case passes with its tree, and fails without one when a tree is
# asked for. A copy with one scan_clk_top leaf made a slow delay cell at the
# die's corner must fail on skew.
CLOCK_REPORT_SLOW_LEAF = clkbuf_1_0__f_scan_clk_top

clock_report_cases:
	@for corner in $(CLOCK_REPORT_CORNERS); do \
	  CLOCK_REPORT_DEF=tests/cases/clock_report_tree.def CLOCK_REPORT_SDC=tests/cases/clock_report_shift.sdc \
	    CLOCK_REPORT_LEVEL=cau_top CLOCK_REPORT_MODE=shift CLOCK_REPORT_REQUIRE_TREE=1 CLOCK_REPORT_CORNER=$$corner \
	    $(CLOCK_REPORT_TOOL) scripts/clock_report.tcl || exit 1; \
	done
	@mkdir -p $(CHECKS_DIR); log=$(CHECKS_DIR)/clock_report_no_tree.log; \
	CLOCK_REPORT_DEF=tests/cases/clock_report_no_tree.def CLOCK_REPORT_SDC=tests/cases/clock_report_shift.sdc \
	  CLOCK_REPORT_LEVEL=cau_top CLOCK_REPORT_MODE=shift CLOCK_REPORT_REQUIRE_TREE=1 \
	  $(CLOCK_REPORT_TOOL) scripts/clock_report.tcl > $$log 2>&1; status=$$?; grep "^clock_report" $$log; \
	test $$status -ne 0 && grep -q "FAIL: a built clock tree was asked for" $$log
	@echo "clock_report_cases: the placement without a tree failed as it must"
	@mkdir -p $(CHECKS_DIR); spoiled=$(CHECKS_DIR)/clock_report_slow_leaf.def; log=$(CHECKS_DIR)/clock_report_slow_leaf.log; \
	sed 's/\(- $(CLOCK_REPORT_SLOW_LEAF) \)BUFx8_ASAP7_75t_R\(.*PLACED \)( [0-9]* [0-9]* )/\1HB4xp67_ASAP7_75t_L\2( 39000 39000 )/' \
	  tests/cases/clock_report_tree.def > $$spoiled; \
	grep -q "$(CLOCK_REPORT_SLOW_LEAF) HB4xp67" $$spoiled || { echo "clock_report_cases: FAIL: the slow leaf was not made"; exit 1; }; \
	CLOCK_REPORT_DEF=$$spoiled CLOCK_REPORT_SDC=tests/cases/clock_report_shift.sdc \
	  CLOCK_REPORT_LEVEL=cau_top CLOCK_REPORT_MODE=shift CLOCK_REPORT_REQUIRE_TREE=1 CLOCK_REPORT_CORNER=ss \
	  $(CLOCK_REPORT_TOOL) scripts/clock_report.tcl > $$log 2>&1; status=$$?; grep "^clock_report\|^scan_clk_top " $$log; \
	test $$status -ne 0 && grep -q "scan_clk_top skew .* ps at ss" $$log
	@echo "clock_report_cases: the slow leaf failed on skew as it must"
