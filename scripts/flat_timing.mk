# Flat timing of the routed top

CHECKS_DIR ?= build/checks
FLAT_TIMING_TOP ?= $(TOP_FINAL)
FLAT_TIMING_PART ?= $(PART_FINAL)
FLAT_TIMING_TOP_SPEF_DIR ?= $(SIGNOFF_OUT)/top/parasitics
FLAT_TIMING_PART_SPEF_DIR ?= $(SIGNOFF_OUT)/part/parasitics
FLAT_TIMING_THREADS ?= 2
FLAT_TIMING_JOBS ?= 4
FLAT_TIMING_TIMEOUT ?= 1800
FLAT_TIMING_MODES = func mbist shift capture
FLAT_TIMING_CORNERS = ss ff
FLAT_TIMING_DIR = $(CHECKS_DIR)/flat_timing
FLAT_TIMING_RUNS = $(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),flat_timing_$(mode)_$(corner)))

.PHONY: flat_timing flat_timing_cases $(FLAT_TIMING_RUNS)

# The output hold takes the source constraints' at_mean_arrival, which the
# environment brings.
FLAT_TIMING_OUTPUTS_ENVIRONMENT = FLAT_TIMING_ENVIRONMENT=$(dir $(TOP_SDC))environment.sdc
flat_timing_comma := ,

# One session a corner and mode. Each run keeps its log and exit status, and
# the summary judges them all. The old log and status go first, so that a run
# that is stopped leaves nothing that could pass for its result. The
# parasitics are the sign-off's own extraction of each level, SS.spef or
# FF.spef by corner.
# The constraints are the hand-off's, written on the routed top at the slow
# or the fast corner. Their port budgets count from the top registers that the
# top's sign-off found nearest the mean clock arrival, where the partitions
# are macros and no sinks of the tree. Read flat, the source constraints would
# take that mean over the partitions' registers too and pick another
# reference register each time the partitions' latencies move by a few fs.
# The written constraints hold no input drivers, which the source
# constraints' environment adds back.
FLAT_TIMING_SDC_CORNER = $(if $(filter ss,$(1)),slow,fast)
FLAT_TIMING_SDC_FILES = $(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS), \
  $(HANDOFF_TOP)/cau_top_$(mode)_$(call FLAT_TIMING_SDC_CORNER,$(corner)).sdc))
$(FLAT_TIMING_RUNS): flat_timing_%:
	@mkdir -p $(FLAT_TIMING_DIR)
	@rm -f $(FLAT_TIMING_DIR)/$*.log $(FLAT_TIMING_DIR)/$*.status
	@echo "flat_timing: $* started on $(FLAT_TIMING_TOP) and $(FLAT_TIMING_PART)"
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); spef=$$(echo $$corner | tr a-z A-Z).spef; \
	FLAT_TIMING_TOP_RESULTS=$(FLAT_TIMING_TOP) FLAT_TIMING_PART_RESULTS=$(FLAT_TIMING_PART) \
	FLAT_TIMING_TOP_SPEF=$(FLAT_TIMING_TOP_SPEF_DIR)/$$spef FLAT_TIMING_PART_SPEF=$(FLAT_TIMING_PART_SPEF_DIR)/$$spef \
	FLAT_TIMING_MODE=$$mode FLAT_TIMING_CORNER=$$corner \
	FLAT_TIMING_SDC=$(HANDOFF_TOP)/cau_top_$${mode}_$$(test $$corner = ss && echo slow || echo fast).sdc \
	FLAT_TIMING_ENVIRONMENT=$(dir $(TOP_SDC))environment.sdc \
	  timeout -k 30 $(FLAT_TIMING_TIMEOUT) $(FLAT_TIMING_EXE) scripts/flat_timing.tcl > $(FLAT_TIMING_DIR)/$*.log 2>&1; \
	echo $$? > $(FLAT_TIMING_DIR)/$*.status; \
	grep -E '^flat_timing: (problem|PASS|FAIL)' $(FLAT_TIMING_DIR)/$*.log | sed 's/^flat_timing:/flat_timing: $*:/'; \
	echo "flat_timing: $* ended with exit $$(cat $(FLAT_TIMING_DIR)/$*.status)"

# Run the sessions four at a time in a make of their own, so that the check
# holds to eight threads whatever -j the caller gave.
flat_timing: $(FLAT_TIMING_SDC_FILES)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(FLAT_TIMING_JOBS) $(FLAT_TIMING_RUNS)
	scripts/run_check flat_timing scripts/flat_timing_summary $(FLAT_TIMING_DIR) $(FLAT_TIMING_RUNS:flat_timing_%=%)

# $(call flat_timing_case,NAME,DESIGN,MODE,STATUS,PATTERNS,SAYING[,SETTINGS])
# times the small design tests/cases/DESIGN with tests/cases/NAME.sdc at SS,
# and wants the exit status and a line for each pattern of the list, which
# semicolons part. SETTINGS are variables of the environment that override
# the case's own. The small designs carry the parasitics of one net, so they
# are timed without the demand for parasitics on every loaded driver.
flat_timing_case = mkdir -p $(CHECKS_DIR); log=$(CHECKS_DIR)/$(1).log; \
  FLAT_TIMING_TOP_RESULTS=tests/cases/$(2)/top FLAT_TIMING_PART_RESULTS=tests/cases/$(2)/part \
  FLAT_TIMING_TOP_SPEF=tests/cases/$(2)/top/6_final.spef FLAT_TIMING_PART_SPEF=tests/cases/$(2)/part/6_final.spef \
  FLAT_TIMING_REQUIRE_PARASITICS=0 \
  FLAT_TIMING_MODE=$(3) FLAT_TIMING_CORNER=ss FLAT_TIMING_SDC=tests/cases/$(1).sdc $(7) \
    timeout -k 30 $(FLAT_TIMING_TIMEOUT) $(FLAT_TIMING_EXE) scripts/flat_timing.tcl > $$log 2>&1; status=$$?; \
  grep -E '^flat_timing: (problem|PASS|FAIL)' $$log | sed 's/^flat_timing:/flat_timing: $(1):/'; \
  found=yes; patterns='$(5)'; IFS=';'; for pattern in $$patterns; do grep -qE "$$pattern" $$log || found=no; done; unset IFS; \
  if [ $$status -eq $(4) ] && [ $$found = yes ]; then echo "flat_timing_cases: $(1): $(6)"; \
  else echo "flat_timing_cases: FAIL: $(1) ended with exit $$status, wanted $(4) and lines '$(5)'"; exit 1; fi

# $(call flat_timing_summary_case,CHANGE,STATUS,PATTERN,SAYING[,CASE,RUN])
# judges the log of a passing case (flat_timing_scan, as run shift_ss, unless
# named) after a shell command changed it or its status.
flat_timing_summary_case = folder=$(CHECKS_DIR)/flat_timing_summary_cases; rm -rf $$folder; mkdir -p $$folder; \
  run=$(or $(6),shift_ss); cp $(CHECKS_DIR)/$(or $(5),flat_timing_scan).log $$folder/$$run.log; echo 0 > $$folder/$$run.status; $(1); \
  scripts/flat_timing_summary $$folder $$run > $$folder/report.txt 2>&1; status=$$?; \
  if [ $$status -eq $(2) ] && grep -qE '$(3)' $$folder/report.txt; then echo "flat_timing_cases: summary: $(4)"; \
  else echo "flat_timing_cases: FAIL: the summary ended with exit $$status, wanted $(2) and a line '$(3)'"; exit 1; fi

# The one-flop partitions on a 20 ps clock must fail setup and hold. The
# port design fails on its path from an input port to an output port, and
# on its input path into u_part0 once that misses too. It also fails when every loaded
# driver must carry parasitics, and when a SPEF is missing. The scan design
# passes with the 2 ns stagger, and each of its faulty constraints must fail
# on the figure that it spoils. In capture, scan_en must reach the SE pins of
# every group in time with its dead cycles, and it fails when it is held
# constant, when it changes without a dead cycle before the top's capture
# edge, when it may change before the last edge of scan_clk_p3, and when it
# reaches u_part3's pin too soon or u_part0's too late for the partitions'
# window. Slack that a 0 ps limit passes must fail the 20 ps setup and 4.8 ps
# hold bars. The output design's agg ports pass at SS, where they are only
# shown, and at FF they fail from the unit's mean register, and from the
# gather's too once the receiver asks for 25 ps of hold. The summary passes
# the good runs, and fails them once they have crashed, timed out, lost a
# figure, a reference register or their log, or left a line that does not
# parse.
flat_timing_cases:
	@$(call flat_timing_case,flat_timing_small,flat_timing_small,func,1,FAIL: func at ss: 2 problem,the 20 ps clock failed as it must)
	@$(call flat_timing_case,flat_timing_ports,flat_timing_ports,func,1,problem: port-to-port setup path from in_direct to out_direct;problem: port-to-port hold path from in_direct to out_direct,the path from an input port to an output port failed as it must)
	@$(call flat_timing_case,flat_timing_ports_input,flat_timing_ports,func,1,setup +-[0-9.]+ ps +2 failing endpoints,the input path into u_part0 failed beside the port path as it must)
	@$(call flat_timing_case,flat_timing_parasitics,flat_timing_ports,func,1,problem: [0-9]+ loaded drivers have no parasitics,the nets without parasitics failed as they must,FLAT_TIMING_REQUIRE_PARASITICS=1)
	@$(call flat_timing_case,flat_timing_ports,flat_timing_ports,func,1,FAIL: cannot read tests/cases/flat_timing_ports/part/SS.spef,the missing SPEF failed as it must,FLAT_TIMING_PART_SPEF=tests/cases/flat_timing_ports/part/SS.spef)
	@$(call flat_timing_case,flat_timing_scan,flat_timing_scan,shift,0,PASS: shift at ss,the 2 ns stagger passed)
	@$(call flat_timing_case,flat_timing_scan_close,flat_timing_scan,shift,1,problem: scan_clk_p0 to scan_clk_p1 separated by 999,the edges 1 ns apart failed as they must)
	@$(call flat_timing_case,flat_timing_scan_skew,flat_timing_scan,shift,1,problem: scan_clk_top skew,the slow top branch failed on skew as it must)
	@$(call flat_timing_case,flat_timing_scan_race,flat_timing_scan,shift,1,problem: cross-group hold -[0-9.]+ ps from scan_clk_p0 to scan_clk_p1,the race into u_part1 failed on cross-group hold as it must)
	@$(call flat_timing_case,flat_timing_scan_slow_tree,flat_timing_scan,func,1,problem: u_part0 insertion;problem: clk_core skew,the slow partition trees failed on insertion and core skew as they must)
	@$(call flat_timing_case,flat_timing_scan_enable,flat_timing_scan_enable,capture,0,PASS: capture at ss;^FIGURE capture_ss_scan_en_hold_scan_clk_p3_ps,scan_en with its dead cycles passed in every group)
	@$(call flat_timing_case,flat_timing_scan_enable_held,flat_timing_scan_enable,capture,1,problem: no scan_en path into scan_clk_top;problem: no scan_en path into scan_clk_p3,the held scan_en failed as it must)
	@$(call flat_timing_case,flat_timing_scan_enable_late,flat_timing_scan_enable,capture,1,problem: scan_en setup slack -[0-9.]+ ps into scan_clk_top,the change without a dead cycle failed setup as it must)
	@$(call flat_timing_case,flat_timing_scan_enable_early,flat_timing_scan_enable,capture,1,problem: scan_en hold slack -[0-9.]+ ps into scan_clk_p3,the change before the last edge failed hold as it must)
	@$(call flat_timing_case,flat_timing_scan_enable_window_early,flat_timing_scan_enable,capture,1,problem: scan_en reaches u_part3/scan_en 9[0-9.]+ ps after its edge$(flat_timing_comma) earlier than 1000 ps,scan_en under 1 ns after u_part3's edge failed as it must)
	@$(call flat_timing_case,flat_timing_scan_enable_window_late,flat_timing_scan_enable,capture,1,problem: scan_en reaches u_part0/scan_en 12[0-9.]+ ps after its edge$(flat_timing_comma) later than 12000 ps,scan_en over 12 ns after u_part0's edge failed as it must)
	@$(call flat_timing_case,flat_timing_scan_setup_margin,flat_timing_scan,shift,1,problem: setup slack [0-9.]+ ps from .*$(flat_timing_comma) under the 20.0 ps bar,the setup slack under 20 ps failed as it must)
	@$(call flat_timing_case,flat_timing_scan_hold_margin,flat_timing_scan,shift,1,problem: hold slack [0-9.]+ ps from .*$(flat_timing_comma) under the 4.8 ps bar,the hold slack under 4.8 ps failed as it must)
	@$(call flat_timing_case,flat_timing_outputs,flat_timing_outputs,func,0,PASS: func at ss;^REFERENCE func_ss_output_hold_handoff gather_valid/CLK$$;^REFERENCE func_ss_output_hold_unit u_part0/stage/CLK$$,the output hold at SS was shown from both references and passed,$(FLAT_TIMING_OUTPUTS_ENVIRONMENT))
	@$(call flat_timing_summary_case,true,0,^flat_timing: PASS: 1 runs,the passing func run passed,flat_timing_outputs,func_ss)
	@$(call flat_timing_summary_case,sed -i '/^FIGURE func_ss_output_hold_unit_ps/d' $$folder/func_ss.log,1,1 of 14 figures missing,the lost output hold figure failed as it must,flat_timing_outputs,func_ss)
	@$(call flat_timing_summary_case,sed -i '/^REFERENCE func_ss_output_hold_handoff /d' $$folder/func_ss.log,1,1 reference registers not named,the unnamed output hold reference failed as it must,flat_timing_outputs,func_ss)
	@$(call flat_timing_case,flat_timing_outputs,flat_timing_outputs,func,1,hand-off +[0-9.]+ +agg_data.* pass$$;problem: agg output hold -?[0-9.]+ ps at agg_data\[[0-9]\] from the unit mean reference u_part0/stage/CLK,the output hold from the unit's mean register failed at FF as it must,$(FLAT_TIMING_OUTPUTS_ENVIRONMENT) FLAT_TIMING_CORNER=ff)
	@$(call flat_timing_case,flat_timing_outputs_close,flat_timing_outputs,func,1,problem: agg output hold [0-9.]+ ps at agg_data\[[0-9]\] from the hand-off reference gather_valid/CLK;problem: agg output hold -?[0-9.]+ ps .* from the unit mean reference,the output hold from the gather's register failed at FF as it must,$(FLAT_TIMING_OUTPUTS_ENVIRONMENT) FLAT_TIMING_CORNER=ff)
	@$(call flat_timing_summary_case,true,0,^flat_timing: PASS: 1 runs,the passing run passed)
	@$(call flat_timing_summary_case,true,0,^flat_timing: PASS: 1 runs,the passing capture run passed,flat_timing_scan_enable,capture_ss)
	@$(call flat_timing_summary_case,sed -i '/^FIGURE capture_ss_scan_en_setup_scan_clk_p0_ps/d' $$folder/capture_ss.log,1,1 of 41 figures missing,the lost scan_en figure failed as it must,flat_timing_scan_enable,capture_ss)
	@$(call flat_timing_summary_case,sed -i '/^FIGURE capture_ss_scan_en_pin_latest_u_part2_ps/d' $$folder/capture_ss.log,1,1 of 41 figures missing,the lost scan_en pin figure failed as it must,flat_timing_scan_enable,capture_ss)
	@$(call flat_timing_summary_case,sed -i '/^REFERENCE capture_ss_scan_en_pin_u_part1 /d' $$folder/capture_ss.log,1,1 reference registers not named,the unnamed pin reference failed as it must,flat_timing_scan_enable,capture_ss)
	@$(call flat_timing_summary_case,echo 139 > $$folder/shift_ss.status,1,crashed with signal 11,the crash failed as it must)
	@$(call flat_timing_summary_case,echo 124 > $$folder/shift_ss.status,1,timed out,the time-out failed as it must)
	@$(call flat_timing_summary_case,sed -i '/^FIGURE shift_ss_skew_scan_clk_p1_ps/d' $$folder/shift_ss.log,1,1 of 13 figures missing,the lost figure failed as it must)
	@$(call flat_timing_summary_case,sed -i 's/^FIGURE shift_ss_separation_scan_clk_p2_ps .*/& ps/' $$folder/shift_ss.log,1,unparsed line,the unparsed line failed as it must)
	@$(call flat_timing_summary_case,rm $$folder/shift_ss.log,1,no log,the missing log failed as it must)
