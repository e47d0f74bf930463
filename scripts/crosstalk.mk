# Crosstalk estimate of the routed top

# Layouts, parasitics and constraints to time. The defaults are the
# signed-off release, and a later top is timed by setting CROSSTALK_TOP (for
# release 1.4, build/cau_top/eco_rev2) with its own SPEF and SDC folders.
CROSSTALK_TOP ?= $(TOP_FINAL)
CROSSTALK_PART ?= $(PART_FINAL)
CROSSTALK_TOP_SPEF_DIR ?= $(SIGNOFF_OUT)/top/parasitics
CROSSTALK_PART_SPEF_DIR ?= $(SIGNOFF_OUT)/part/parasitics
CROSSTALK_SDC_DIR ?= $(HANDOFF_TOP)
CROSSTALK_ENVIRONMENT ?= constraints/cau_top/environment.sdc
CROSSTALK_THREADS ?= 4
CROSSTALK_JOBS ?= 2
CROSSTALK_TIMEOUT ?= 1800

# Miller factors of the estimate: couplings count twice on the late side and
# not at all on the early side. The nominal reading is the sign-off's.
CROSSTALK_LATE_FACTOR ?= 2
CROSSTALK_EARLY_FACTOR ?= 0

CROSSTALK_DIR = $(CHECKS_DIR)/crosstalk
CROSSTALK_LEVELS = top flat
CROSSTALK_MODES = func mbist shift capture
CROSSTALK_CORNERS = ss ff
CROSSTALK_READINGS = nominal estimate
CROSSTALK_RUNS = $(foreach level,$(CROSSTALK_LEVELS),$(foreach mode,$(CROSSTALK_MODES),$(foreach corner,$(CROSSTALK_CORNERS), \
  $(foreach reading,$(CROSSTALK_READINGS),crosstalk_$(level)_$(mode)_$(corner)_$(reading)))))

.PHONY: crosstalk crosstalk_coupling crosstalk_cases $(CROSSTALK_RUNS)

# Check that each SPEF carries coupling capacitance, and rank the top's bus
# nets by their coupling share.
crosstalk_coupling:
	@mkdir -p $(CROSSTALK_DIR)
	@for corner in SS FF; do \
	  python3 scripts/crosstalk_spef.py $(CROSSTALK_TOP_SPEF_DIR)/$$corner.spef --label top_$$corner \
	    --bus $(CROSSTALK_DIR)/coupling_top_$${corner}_bus.tsv --nets $(CROSSTALK_DIR)/coupling_top_$${corner}_nets.tsv \
	    > $(CROSSTALK_DIR)/coupling_top_$$corner.log 2>&1 || { cat $(CROSSTALK_DIR)/coupling_top_$$corner.log; exit 1; }; \
	  python3 scripts/crosstalk_spef.py $(CROSSTALK_PART_SPEF_DIR)/$$corner.spef --label part_$$corner \
	    --nets $(CROSSTALK_DIR)/coupling_part_$${corner}_nets.tsv \
	    > $(CROSSTALK_DIR)/coupling_part_$$corner.log 2>&1 || { cat $(CROSSTALK_DIR)/coupling_part_$$corner.log; exit 1; }; \
	  grep -h '^crosstalk_spef:' $(CROSSTALK_DIR)/coupling_top_$$corner.log $(CROSSTALK_DIR)/coupling_part_$$corner.log; \
	done

# One session a level, mode, corner and reading. The old log and status go
# first, so that a run that is stopped leaves nothing that could pass for its
# result.
$(CROSSTALK_RUNS): crosstalk_%:
	@mkdir -p $(CROSSTALK_DIR)
	@rm -f $(CROSSTALK_DIR)/$*.log $(CROSSTALK_DIR)/$*.status
	@echo "crosstalk: $* started"
	@level=$$(echo $* | cut -d_ -f1); mode=$$(echo $* | cut -d_ -f2); corner=$$(echo $* | cut -d_ -f3); \
	reading=$$(echo $* | cut -d_ -f4); role=$$(test $$corner = ss && echo slow || echo fast); \
	spef=$$(echo $$corner | tr a-z A-Z).spef; \
	if [ $$reading = nominal ]; then late=1; early=1; else late=$(CROSSTALK_LATE_FACTOR); early=$(CROSSTALK_EARLY_FACTOR); fi; \
	CROSSTALK_RUN=$* CROSSTALK_LEVEL=$$level CROSSTALK_MODE=$$mode CROSSTALK_CORNER=$$corner \
	CROSSTALK_LATE_FACTOR=$$late CROSSTALK_EARLY_FACTOR=$$early \
	CROSSTALK_TOP_NETLIST=$(CROSSTALK_TOP)/6_final.v CROSSTALK_TOP_SPEF=$(CROSSTALK_TOP_SPEF_DIR)/$$spef \
	CROSSTALK_PART_NETLIST=$(CROSSTALK_PART)/6_final.v CROSSTALK_PART_SPEF=$(CROSSTALK_PART_SPEF_DIR)/$$spef \
	CROSSTALK_PART_LIB=$(CROSSTALK_PART)/cau_part_$$role.lib \
	CROSSTALK_SDC=$(CROSSTALK_SDC_DIR)/cau_top_$${mode}_$$role.sdc CROSSTALK_ENVIRONMENT=$(CROSSTALK_ENVIRONMENT) \
	  timeout -k 30 $(CROSSTALK_TIMEOUT) $(CROSSTALK_EXE) scripts/crosstalk.tcl > $(CROSSTALK_DIR)/$*.log 2>&1; \
	echo $$? > $(CROSSTALK_DIR)/$*.status; \
	grep -E '^crosstalk: (FAIL|DONE)|^(top|flat) ' $(CROSSTALK_DIR)/$*.log | sed 's/^/crosstalk: $*: /'; \
	echo "crosstalk: $* ended with exit $$(cat $(CROSSTALK_DIR)/$*.status)"

# Run the sessions two at a time in a make of their own, so that the estimate
# holds to eight threads whatever -j the caller gave.
crosstalk: crosstalk_coupling
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(CROSSTALK_JOBS) $(CROSSTALK_RUNS)
	scripts/run_check crosstalk python3 scripts/crosstalk_summary.py $(CROSSTALK_DIR)

# Clock and data split of the estimate. The timer scales every coupling by
# one factor, so the split writes late and early copies of each SPEF in which
# a coupling is grounded on each of its nets and scaled by that net's class,
# and the sessions read them with factor 1. The nominal and estimate readings
# of the copies must equal the runs of make crosstalk, which come first, and
# a copy whose couplings are lost must not.
CROSSTALK_SPLIT_DIR = $(CROSSTALK_DIR)/split
CROSSTALK_SPLIT_CASES ?= func_ss func_ff shift_ff
CROSSTALK_SPLIT_READINGS = nominal clock data estimate
CROSSTALK_CLOCK_RUNS = $(foreach level,$(CROSSTALK_LEVELS),$(foreach case,$(CROSSTALK_SPLIT_CASES),crosstalk_clocks_$(level)_$(case)))
CROSSTALK_REWRITES = $(foreach case,$(CROSSTALK_SPLIT_CASES),$(foreach reading,$(CROSSTALK_SPLIT_READINGS), \
  crosstalk_rewrite_$(case)_$(reading))) crosstalk_rewrite_func_ss_lost
CROSSTALK_SPLIT_RUNS = $(foreach level,$(CROSSTALK_LEVELS),$(foreach case,$(CROSSTALK_SPLIT_CASES), \
  $(foreach reading,$(CROSSTALK_SPLIT_READINGS),crosstalk_split_$(level)_$(case)_$(reading)))) crosstalk_split_top_func_ss_lost

.PHONY: crosstalk_split $(CROSSTALK_CLOCK_RUNS) $(CROSSTALK_REWRITES) $(CROSSTALK_SPLIT_RUNS)

# $(call crosstalk_inputs,LEVEL,MODE,CORNER) names a session's layouts,
# libraries and constraints
crosstalk_role = $(if $(filter ss,$(1)),slow,fast)
crosstalk_inputs = CROSSTALK_LEVEL=$(1) CROSSTALK_MODE=$(2) CROSSTALK_CORNER=$(3) \
  CROSSTALK_TOP_NETLIST=$(CROSSTALK_TOP)/6_final.v CROSSTALK_PART_NETLIST=$(CROSSTALK_PART)/6_final.v \
  CROSSTALK_PART_LIB=$(CROSSTALK_PART)/cau_part_$(call crosstalk_role,$(3)).lib \
  CROSSTALK_SDC=$(CROSSTALK_SDC_DIR)/cau_top_$(2)_$(call crosstalk_role,$(3)).sdc \
  CROSSTALK_ENVIRONMENT=$(CROSSTALK_ENVIRONMENT)
crosstalk_word = $(word $(1),$(subst _, ,$(2)))
crosstalk_spef = $(shell echo $(1) | tr a-z A-Z).spef

# list the clock nets of each level and case
$(CROSSTALK_CLOCK_RUNS): crosstalk_clocks_%:
	@mkdir -p $(CROSSTALK_SPLIT_DIR)
	@rm -f $(CROSSTALK_SPLIT_DIR)/clock_nets_$*.tsv
	@echo "crosstalk_split: clock nets of $* started"
	@$(call crosstalk_inputs,$(call crosstalk_word,1,$*),$(call crosstalk_word,2,$*),$(call crosstalk_word,3,$*)) \
	CROSSTALK_RUN=clocks_$* CROSSTALK_LATE_FACTOR=1 CROSSTALK_EARLY_FACTOR=1 \
	CROSSTALK_TOP_SPEF=$(CROSSTALK_TOP_SPEF_DIR)/$(call crosstalk_spef,$(call crosstalk_word,3,$*)) \
	CROSSTALK_PART_SPEF=$(CROSSTALK_PART_SPEF_DIR)/$(call crosstalk_spef,$(call crosstalk_word,3,$*)) \
	CROSSTALK_CLOCK_NETS=$(CROSSTALK_SPLIT_DIR)/clock_nets_$*.tsv \
	  timeout -k 30 $(CROSSTALK_TIMEOUT) $(CROSSTALK_EXE) scripts/crosstalk.tcl > $(CROSSTALK_SPLIT_DIR)/clocks_$*.log 2>&1 \
	  || { tail -5 $(CROSSTALK_SPLIT_DIR)/clocks_$*.log; rm -f $(CROSSTALK_SPLIT_DIR)/clock_nets_$*.tsv; exit 1; }
	@grep -E '^FIGURE|^crosstalk: clock' $(CROSSTALK_SPLIT_DIR)/clocks_$*.log | sed 's/^/crosstalk_split: /'

# Write the late and early copies of both SPEFs for one case and reading.
# The top's clock nets come from the top alone and the partition's from the
# flat run. A copy with every factor 0 has lost its couplings.
crosstalk_factors_nominal = 1 1 1 1
crosstalk_factors_clock = $(CROSSTALK_LATE_FACTOR) $(CROSSTALK_EARLY_FACTOR) 1 1
crosstalk_factors_data = 1 1 $(CROSSTALK_LATE_FACTOR) $(CROSSTALK_EARLY_FACTOR)
crosstalk_factors_estimate = $(CROSSTALK_LATE_FACTOR) $(CROSSTALK_EARLY_FACTOR) $(CROSSTALK_LATE_FACTOR) $(CROSSTALK_EARLY_FACTOR)
crosstalk_factors_lost = 0 0 0 0
$(CROSSTALK_REWRITES): crosstalk_rewrite_%:
	@mkdir -p $(CROSSTALK_SPLIT_DIR)
	@case=$(call crosstalk_word,1,$*)_$(call crosstalk_word,2,$*); spef=$(call crosstalk_spef,$(call crosstalk_word,2,$*)); \
	reading=$(call crosstalk_word,3,$*); \
	table=$$(test $$reading = nominal && echo yes); \
	set -- $(crosstalk_factors_$(call crosstalk_word,3,$*)); \
	python3 scripts/crosstalk_split.py $(CROSSTALK_TOP_SPEF_DIR)/$$spef --scope top \
	  --clock-nets $(CROSSTALK_SPLIT_DIR)/clock_nets_top_$$case.tsv \
	  --late $(CROSSTALK_SPLIT_DIR)/top_$*_late.spef --early $(CROSSTALK_SPLIT_DIR)/top_$*_early.spef \
	  --clock-late $$1 --clock-early $$2 --data-late $$3 --data-early $$4 --label top_$* \
	  $${table:+--clock-table $(CROSSTALK_SPLIT_DIR)/clock_table_top_$$case.tsv} \
	  > $(CROSSTALK_SPLIT_DIR)/rewrite_top_$*.log 2>&1 || { cat $(CROSSTALK_SPLIT_DIR)/rewrite_top_$*.log; exit 1; }; \
	tail -1 $(CROSSTALK_SPLIT_DIR)/rewrite_top_$*.log; \
	if [ $$reading != lost ]; then \
	python3 scripts/crosstalk_split.py $(CROSSTALK_PART_SPEF_DIR)/$$spef --scope part \
	  --clock-nets $(CROSSTALK_SPLIT_DIR)/clock_nets_flat_$$case.tsv \
	  --late $(CROSSTALK_SPLIT_DIR)/part_$*_late.spef --early $(CROSSTALK_SPLIT_DIR)/part_$*_early.spef \
	  --clock-late $$1 --clock-early $$2 --data-late $$3 --data-early $$4 --label part_$* \
	  $${table:+--clock-table $(CROSSTALK_SPLIT_DIR)/clock_table_part_$$case.tsv} \
	  > $(CROSSTALK_SPLIT_DIR)/rewrite_part_$*.log 2>&1 || { cat $(CROSSTALK_SPLIT_DIR)/rewrite_part_$*.log; exit 1; }; \
	tail -1 $(CROSSTALK_SPLIT_DIR)/rewrite_part_$*.log; fi

# time one level, case and reading on the copies, with the estimate's
# failing paths of that level and case split term by term
$(CROSSTALK_SPLIT_RUNS): crosstalk_split_%:
	@rm -f $(CROSSTALK_SPLIT_DIR)/$*.log $(CROSSTALK_SPLIT_DIR)/$*.status
	@echo "crosstalk_split: $* started"
	@level=$(call crosstalk_word,1,$*); copy=$(call crosstalk_word,2,$*)_$(call crosstalk_word,3,$*)_$(call crosstalk_word,4,$*); \
	$(call crosstalk_inputs,$(call crosstalk_word,1,$*),$(call crosstalk_word,2,$*),$(call crosstalk_word,3,$*)) \
	CROSSTALK_RUN=$* CROSSTALK_LATE_FACTOR=1 CROSSTALK_EARLY_FACTOR=1 \
	CROSSTALK_TOP_SPEF=$(CROSSTALK_SPLIT_DIR)/top_$${copy}_late.spef CROSSTALK_TOP_SPEF_EARLY=$(CROSSTALK_SPLIT_DIR)/top_$${copy}_early.spef \
	CROSSTALK_PART_SPEF=$(CROSSTALK_SPLIT_DIR)/part_$${copy}_late.spef CROSSTALK_PART_SPEF_EARLY=$(CROSSTALK_SPLIT_DIR)/part_$${copy}_early.spef \
	CROSSTALK_PROBES=$(CROSSTALK_SPLIT_DIR)/probes_$${level}_$(call crosstalk_word,2,$*)_$(call crosstalk_word,3,$*).tsv \
	  timeout -k 30 $(CROSSTALK_TIMEOUT) $(CROSSTALK_EXE) scripts/crosstalk.tcl > $(CROSSTALK_SPLIT_DIR)/$*.log 2>&1; \
	echo $$? > $(CROSSTALK_SPLIT_DIR)/$*.status; \
	grep -E '^crosstalk: (FAIL|DONE)|^(top|flat) ' $(CROSSTALK_SPLIT_DIR)/$*.log | sed 's/^/crosstalk_split: $*: /'; \
	echo "crosstalk_split: $* ended with exit $$(cat $(CROSSTALK_SPLIT_DIR)/$*.status)"

crosstalk_split:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(CROSSTALK_JOBS) $(CROSSTALK_CLOCK_RUNS)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(CROSSTALK_JOBS) $(CROSSTALK_REWRITES)
	@for level in $(CROSSTALK_LEVELS); do for case in $(CROSSTALK_SPLIT_CASES); do \
	  log=$(CROSSTALK_DIR)/$${level}_$${case}_estimate.log; \
	  test -s $$log || { echo "crosstalk_split: FAIL: no estimate run $$log, run make crosstalk first"; exit 1; }; \
	  awk '$$1 == "PATH" { print $$3 "\t" $$7 "\t" $$8 }' $$log > $(CROSSTALK_SPLIT_DIR)/probes_$${level}_$$case.tsv; \
	  echo "crosstalk_split: $$(wc -l < $(CROSSTALK_SPLIT_DIR)/probes_$${level}_$$case.tsv) paths of $${level}_$$case to split"; \
	done; done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(CROSSTALK_JOBS) $(CROSSTALK_SPLIT_RUNS)
	scripts/run_check crosstalk_split python3 scripts/crosstalk_split_summary.py --estimate $(CROSSTALK_DIR) \
	  --split $(CROSSTALK_SPLIT_DIR) --cases $(CROSSTALK_SPLIT_CASES) --lost top_func_ss_lost

# $(call crosstalk_case,NAME,COMMAND,STATUS,PATTERN,SAYING) runs a command of
# the estimate on a case and wants its exit status and a line of its output.
crosstalk_case = mkdir -p $(CHECKS_DIR)/crosstalk_cases; log=$(CHECKS_DIR)/crosstalk_cases/$(1).log; \
  $(2) > $$log 2>&1; status=$$?; \
  if [ $$status -eq $(3) ] && grep -qE '$(4)' $$log; then echo "crosstalk_cases: $(1): $(5)"; \
  else echo "crosstalk_cases: FAIL: $(1) ended with exit $$status, wanted $(3) and a line '$(4)'"; cat $$log; exit 1; fi

# $(call crosstalk_summary_case,NAME,CHANGE,PATTERN,SAYING) copies the good
# run log of tests/cases, a flat nominal run, as the nominal and estimate
# runs, changes them, and wants the summary to fail with the pattern, or to
# pass when there is none.
crosstalk_summary_case = folder=$(CHECKS_DIR)/crosstalk_cases/$(1); rm -rf $$folder; mkdir -p $$folder; \
  cp tests/cases/crosstalk_run.log $$folder/flat_func_ss_nominal.log; echo 0 > $$folder/flat_func_ss_nominal.status; \
  sed 's/flat_func_ss_nominal/flat_func_ss_estimate/' tests/cases/crosstalk_run.log > $$folder/flat_func_ss_estimate.log; \
  echo 0 > $$folder/flat_func_ss_estimate.status; \
  for table in top_SS part_SS top_FF part_FF; do printf 'net\ttotal_ff\tcoupling_ff\tshare_pct\n' > $$folder/coupling_$${table}_nets.tsv; done; \
  $(2); \
  $(call crosstalk_case,$(1),python3 scripts/crosstalk_summary.py $$folder --runs flat_func_ss_nominal flat_func_ss_estimate,$(if $(3),1,0),$(or $(3),PASS: 2 runs),$(4))

# $(call crosstalk_class_edit,SIDE,CLASS,SLACK) puts one failing end of a
# class into the estimate's log, with its figures
crosstalk_class_edit = sed -i -e 's/^\(FIGURE flat_func_ss_estimate_$(1)_$(2)_worst_ps\) .*/\1 $(3)/' \
  -e 's/^\(FIGURE flat_func_ss_estimate_$(1)_$(2)_failing\) .*/\1 1/' \
  -e '/^crosstalk: DONE/i CLASS flat_func_ss_estimate $(1) $(2) $(3) u_part1/cost_q[5]$$_DFF_P_/QN u_part1/g_lane[1].u_lane.partial[0][9]$$_DFF_P_/D' \
  $$folder/flat_func_ss_estimate.log

# A SPEF without coupling must fail the first step rather than give no
# coupling, and so must one whose couplings stand under one net only. The
# summary passes the good runs and fails them once they have crashed, timed
# out, lost a figure or their log, or left a line that does not parse. It
# fails a barred path under 0 ps and passes an internal one, and fails a
# class figure that its list of ends does not bear out. The split fails a
# SPEF without couplings and a clock net that the SPEF lacks.
crosstalk_cases:
	@$(call crosstalk_case,crosstalk_coupled,python3 scripts/crosstalk_spef.py tests/cases/crosstalk_coupled.spef --label case,0,FIGURE case_coupling_ff 3.0,the coupled nets passed)
	@$(call crosstalk_case,crosstalk_no_coupling,python3 scripts/crosstalk_spef.py tests/cases/crosstalk_no_coupling.spef --label case,1,FAIL: case: no coupling capacitance,the SPEF without coupling failed as it must)
	@$(call crosstalk_case,crosstalk_one_sided,python3 scripts/crosstalk_spef.py tests/cases/crosstalk_one_sided.spef --label case,1,FAIL: case: 1 coupling pairs are listed under one of their nets only,the one-sided coupling failed as it must)
	@$(call crosstalk_case,crosstalk_missing_spef,python3 scripts/crosstalk_spef.py tests/cases/crosstalk_missing.spef --label case,1,FAIL: cannot read,the missing SPEF failed as it must)
	@$(call crosstalk_summary_case,crosstalk_summary_good,true,,the good runs passed)
	@$(call crosstalk_summary_case,crosstalk_summary_crash,echo 139 > $$folder/flat_func_ss_estimate.status,crashed with signal 11,the crash failed as it must)
	@$(call crosstalk_summary_case,crosstalk_summary_timeout,echo 124 > $$folder/flat_func_ss_estimate.status,timed out,the time-out failed as it must)
	@$(call crosstalk_summary_case,crosstalk_summary_figure,sed -i '/^FIGURE flat_func_ss_estimate_hold_worst_ps/d' $$folder/flat_func_ss_estimate.log,1 of 14 figures missing,the lost figure failed as it must)
	@$(call crosstalk_summary_case,crosstalk_summary_unparsed,sed -i 's/^FIGURE flat_func_ss_estimate_setup_worst_ps .*/& ps/' $$folder/flat_func_ss_estimate.log,unparsed line,the unparsed line failed as it must)
	@$(call crosstalk_summary_case,crosstalk_summary_unfinished,sed -i '/^crosstalk: DONE/d' $$folder/flat_func_ss_estimate.log,does not end its run,the unfinished log failed as it must)
	@$(call crosstalk_summary_case,crosstalk_summary_log,rm $$folder/flat_func_ss_estimate.log,no log,the missing log failed as it must)
	@$(call crosstalk_summary_case,crosstalk_summary_barred,$(call crosstalk_class_edit,setup,barred,-5.00),bar missed: flat_func_ss_estimate: barred setup -5.00 ps,the barred path under 0 ps failed as it must)
	@$(call crosstalk_summary_case,crosstalk_summary_barred_hold,$(call crosstalk_class_edit,hold,barred,-0.01),bar missed: flat_func_ss_estimate: barred hold -0.01 ps,the barred hold path under 0 ps failed as it must)
	@$(call crosstalk_summary_case,crosstalk_summary_internal,$(call crosstalk_class_edit,setup,internal,-5.00),,the internal path under 0 ps passed as it must)
	@$(call crosstalk_summary_case,crosstalk_summary_unlisted,sed -i 's/^\(FIGURE flat_func_ss_estimate_hold_barred_failing\) .*/\1 1/' $$folder/flat_func_ss_estimate.log,1 failing barred hold ends counted,the unlisted barred end failed as it must)
	@$(call crosstalk_case,crosstalk_split_coupled,python3 scripts/crosstalk_split.py tests/cases/crosstalk_coupled.spef --scope top --clock-nets tests/cases/crosstalk_clock_nets.tsv --late $(CHECKS_DIR)/crosstalk_cases/split_late.spef --early $(CHECKS_DIR)/crosstalk_cases/split_early.spef --clock-late 2 --clock-early 0 --data-late 1 --data-early 1 --label case,0,FIGURE case_late_ff 6.000,the clock net split as it must)
	@$(call crosstalk_case,crosstalk_split_no_coupling,python3 scripts/crosstalk_split.py tests/cases/crosstalk_no_coupling.spef --scope top --clock-nets tests/cases/crosstalk_clock_nets.tsv --late $(CHECKS_DIR)/crosstalk_cases/split_late.spef --early $(CHECKS_DIR)/crosstalk_cases/split_early.spef --clock-late 2 --clock-early 0 --data-late 2 --data-early 0 --label case,1,FAIL: case: no coupling capacitance,the SPEF without coupling failed the split as it must)
	@$(call crosstalk_case,crosstalk_split_unknown_clock,python3 scripts/crosstalk_split.py tests/cases/crosstalk_coupled.spef --scope top --clock-nets tests/cases/crosstalk_clock_nets_unknown.tsv --late $(CHECKS_DIR)/crosstalk_cases/split_late.spef --early $(CHECKS_DIR)/crosstalk_cases/split_early.spef --clock-late 2 --clock-early 0 --data-late 1 --data-early 1 --label case,1,FAIL: case: 1 clock nets are not in the SPEF,the unknown clock net failed as it must)
