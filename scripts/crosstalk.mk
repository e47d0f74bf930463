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

# $(call crosstalk_case,NAME,COMMAND,STATUS,PATTERN,SAYING) runs a command of
# the estimate on a case and wants its exit status and a line of its output.
crosstalk_case = mkdir -p $(CHECKS_DIR)/crosstalk_cases; log=$(CHECKS_DIR)/crosstalk_cases/$(1).log; \
  $(2) > $$log 2>&1; status=$$?; \
  if [ $$status -eq $(3) ] && grep -qE '$(4)' $$log; then echo "crosstalk_cases: $(1): $(5)"; \
  else echo "crosstalk_cases: FAIL: $(1) ended with exit $$status, wanted $(3) and a line '$(4)'"; cat $$log; exit 1; fi

# $(call crosstalk_summary_case,NAME,CHANGE,PATTERN,SAYING) copies the good
# run log of tests/cases, changes it, and wants the summary to fail on it.
crosstalk_summary_case = folder=$(CHECKS_DIR)/crosstalk_cases/$(1); rm -rf $$folder; mkdir -p $$folder; \
  cp tests/cases/crosstalk_run.log $$folder/top_func_ss_estimate.log; echo 0 > $$folder/top_func_ss_estimate.status; \
  cp tests/cases/crosstalk_run.log $$folder/top_func_ss_nominal.log; echo 0 > $$folder/top_func_ss_nominal.status; \
  sed -i 's/top_func_ss_estimate/top_func_ss_nominal/' $$folder/top_func_ss_nominal.log; \
  for table in top_SS part_SS top_FF part_FF; do printf 'net\ttotal_ff\tcoupling_ff\tshare_pct\n' > $$folder/coupling_$${table}_nets.tsv; done; \
  $(2); \
  $(call crosstalk_case,$(1),python3 scripts/crosstalk_summary.py $$folder --runs top_func_ss_nominal top_func_ss_estimate,$(if $(3),1,0),$(or $(3),PASS: 2 runs),$(4))

# A SPEF without coupling must fail the first step rather than give no
# coupling, and so must one whose couplings stand under one net only. The
# summary passes the good runs and fails them once they have crashed, timed
# out, lost a figure or their log, or left a line that does not parse.
crosstalk_cases:
	@$(call crosstalk_case,crosstalk_coupled,python3 scripts/crosstalk_spef.py tests/cases/crosstalk_coupled.spef --label case,0,FIGURE case_coupling_ff 3.0,the coupled nets passed)
	@$(call crosstalk_case,crosstalk_no_coupling,python3 scripts/crosstalk_spef.py tests/cases/crosstalk_no_coupling.spef --label case,1,FAIL: case: no coupling capacitance,the SPEF without coupling failed as it must)
	@$(call crosstalk_case,crosstalk_one_sided,python3 scripts/crosstalk_spef.py tests/cases/crosstalk_one_sided.spef --label case,1,FAIL: case: 1 coupling pairs are listed under one of their nets only,the one-sided coupling failed as it must)
	@$(call crosstalk_case,crosstalk_missing_spef,python3 scripts/crosstalk_spef.py tests/cases/crosstalk_missing.spef --label case,1,FAIL: cannot read,the missing SPEF failed as it must)
	@$(call crosstalk_summary_case,crosstalk_summary_good,true,,the good runs passed)
	@$(call crosstalk_summary_case,crosstalk_summary_crash,echo 139 > $$folder/top_func_ss_estimate.status,crashed with signal 11,the crash failed as it must)
	@$(call crosstalk_summary_case,crosstalk_summary_timeout,echo 124 > $$folder/top_func_ss_estimate.status,timed out,the time-out failed as it must)
	@$(call crosstalk_summary_case,crosstalk_summary_figure,sed -i '/^FIGURE top_func_ss_estimate_hold_worst_ps/d' $$folder/top_func_ss_estimate.log,1 of 6 figures missing,the lost figure failed as it must)
	@$(call crosstalk_summary_case,crosstalk_summary_unparsed,sed -i 's/^FIGURE top_func_ss_estimate_setup_worst_ps .*/& ps/' $$folder/top_func_ss_estimate.log,unparsed line,the unparsed line failed as it must)
	@$(call crosstalk_summary_case,crosstalk_summary_unfinished,sed -i '/^crosstalk: DONE/d' $$folder/top_func_ss_estimate.log,does not end its run,the unfinished log failed as it must)
	@$(call crosstalk_summary_case,crosstalk_summary_log,rm $$folder/top_func_ss_estimate.log,no log,the missing log failed as it must)
