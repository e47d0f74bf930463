# Windowed crosstalk estimate of the routed top

# The layouts, parasitics and constraints are those of the 2x/0x estimate
# (crosstalk.mk). The partition alone reads its own source constraints, as
# its sign-off does.
CROSSTALK_WINDOWED_THREADS ?= 2
CROSSTALK_WINDOWED_JOBS ?= 2
CROSSTALK_WINDOWED_TIMEOUT ?= 1800
CROSSTALK_WINDOWED_DIR = $(CHECKS_DIR)/crosstalk_windowed
CROSSTALK_WINDOWED_LEVELS = top part flat
CROSSTALK_WINDOWED_MODES = func mbist shift capture
CROSSTALK_WINDOWED_CORNERS = ss ff
CROSSTALK_WINDOWED_RUNS = $(foreach level,$(CROSSTALK_WINDOWED_LEVELS),$(foreach mode,$(CROSSTALK_WINDOWED_MODES), \
  $(foreach corner,$(CROSSTALK_WINDOWED_CORNERS),crosstalk_windowed_$(level)_$(mode)_$(corner))))

.PHONY: crosstalk_windowed crosstalk-windowed crosstalk_windowed_ground crosstalk_windowed_cases $(CROSSTALK_WINDOWED_RUNS)

# Copy each SPEF with every coupling capacitor grounded on its own net, for
# the control reading. A copy is made again when its SPEF is newer.
crosstalk_windowed_ground:
	@mkdir -p $(CROSSTALK_WINDOWED_DIR)
	@for level in top part; do for corner in SS FF; do \
	  if [ $$level = top ]; then spef=$(CROSSTALK_TOP_SPEF_DIR)/$$corner.spef; else spef=$(CROSSTALK_PART_SPEF_DIR)/$$corner.spef; fi; \
	  copy=$(CROSSTALK_WINDOWED_DIR)/ground_$${level}_$$corner.spef; \
	  if [ ! -f $$copy ] || [ $$spef -nt $$copy ] || [ scripts/crosstalk_windowed_spef.py -nt $$copy ]; then \
	    python3 scripts/crosstalk_windowed_spef.py $$spef $$copy --ground || exit 1; \
	  fi; \
	done; done

# $(call crosstalk_windowed_session,LEVEL,MODE,CORNER,RUN,LOG[,SETTINGS]) runs
# one session of the estimate into LOG and keeps its exit status beside it.
crosstalk_windowed_role = $(if $(filter ss,$(1)),slow,fast)
crosstalk_windowed_session = corner_name=$$(echo $(3) | tr a-z A-Z); \
  CROSSTALK_TERMS=$(CROSSTALK_TERMS) CROSSTALK_WINDOWED_RUN=$(4) CROSSTALK_WINDOWED_DIR=$(dir $(5)) \
  CROSSTALK_WINDOWED_LEVEL=$(1) CROSSTALK_WINDOWED_MODE=$(2) CROSSTALK_WINDOWED_CORNER=$(3) \
  CROSSTALK_WINDOWED_SDC="$(if $(filter part,$(1)),constraints/cau_part/$(2).sdc, \
    $(CROSSTALK_SDC_DIR)/cau_top_$(2)_$(call crosstalk_windowed_role,$(3)).sdc $(CROSSTALK_ENVIRONMENT))" \
  CROSSTALK_WINDOWED_TOP_NETLIST=$(CROSSTALK_TOP)/6_final.v \
  CROSSTALK_WINDOWED_TOP_SPEF=$(CROSSTALK_TOP_SPEF_DIR)/$$corner_name.spef \
  CROSSTALK_WINDOWED_TOP_GROUND_SPEF=$(CROSSTALK_WINDOWED_DIR)/ground_top_$$corner_name.spef \
  CROSSTALK_WINDOWED_PART_NETLIST=$(CROSSTALK_PART)/6_final.v \
  CROSSTALK_WINDOWED_PART_SPEF=$(CROSSTALK_PART_SPEF_DIR)/$$corner_name.spef \
  CROSSTALK_WINDOWED_PART_GROUND_SPEF=$(CROSSTALK_WINDOWED_DIR)/ground_part_$$corner_name.spef \
  CROSSTALK_WINDOWED_PART_LIB=$(CROSSTALK_PART)/cau_part_$(call crosstalk_windowed_role,$(3)).lib \
  $(6) timeout -k 30 $(CROSSTALK_WINDOWED_TIMEOUT) $(CROSSTALK_WINDOWED_EXE) scripts/crosstalk_windowed.tcl > $(5) 2>&1; \
  echo $$? > $(basename $(5)).status

# One session a level, mode and corner, each with the plain reading, the
# terms off, the terms on and the grounded control. The old log and status
# go first, so that a run that is stopped leaves nothing that could pass.
$(CROSSTALK_WINDOWED_RUNS): crosstalk_windowed_%:
	@mkdir -p $(CROSSTALK_WINDOWED_DIR)
	@rm -f $(CROSSTALK_WINDOWED_DIR)/$*.log $(CROSSTALK_WINDOWED_DIR)/$*.status
	@echo "crosstalk_windowed: $* started"
	@$(call crosstalk_windowed_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),$*,$(CROSSTALK_WINDOWED_DIR)/$*.log)
	@grep -E '^crosstalk_windowed: (FAIL|DONE)|^(top|part|flat) ' $(CROSSTALK_WINDOWED_DIR)/$*.log | sed 's/^/crosstalk_windowed: $*: /'
	@echo "crosstalk_windowed: $* ended with exit $$(cat $(CROSSTALK_WINDOWED_DIR)/$*.status)"

# Run the sessions two at a time in a make of their own, so that the estimate
# holds to four threads whatever -j the caller gave. The 2x/0x estimate's logs
# give the nominal figures that the terms off must reproduce.
crosstalk_windowed: crosstalk_windowed_ground
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(CROSSTALK_WINDOWED_JOBS) $(CROSSTALK_WINDOWED_RUNS)
	scripts/run_check crosstalk_windowed python3 scripts/crosstalk_windowed_summary.py $(CROSSTALK_WINDOWED_DIR) \
	  --estimate $(CROSSTALK_DIR)

crosstalk-windowed: crosstalk_windowed

# Bad cases on the partition alone, func at SS. The victim net1088 lies on the
# path into g_lane[7].u_lane.partial[1][19], which keeps a few ps with the terms
# on. The first case moves 2.5 fF of its ground into a coupling to the input
# in_weight[22], whose window meets it, so that only the terms can see the
# change. The second makes that input quiet, after which the loss must go.
CROSSTALK_WINDOWED_CASES = $(CHECKS_DIR)/crosstalk_windowed_cases
CROSSTALK_WINDOWED_VICTIM = net1088
CROSSTALK_WINDOWED_AGGRESSOR = in_weight[22]
CROSSTALK_WINDOWED_COUPLING_FF = 2.5
CROSSTALK_WINDOWED_ENDPOINT = g_lane[7].u_lane.partial[1][19]$$_DFF_P_/D

# $(call crosstalk_windowed_probe,LOG,READING) gives the endpoint's setup slack
# in a reading of a case's log.
crosstalk_windowed_probe = $$(awk '$$1 == "PROBE" && $$3 == "$(2)" && $$4 == "setup" {print $$6}' $(1))

# $(call crosstalk_windowed_summary_case,NAME,CHANGE,PATTERN,SAYING) copies
# the good log of tests/cases, changes it, and wants the summary to fail on
# it with a line that matches the pattern, or to pass where none is given.
crosstalk_windowed_summary_case = folder=$(CROSSTALK_WINDOWED_CASES)/$(1); rm -rf $$folder; mkdir -p $$folder; \
  cp tests/cases/crosstalk_windowed_run.log $$folder/part_func_ss.log; echo 0 > $$folder/part_func_ss.status; \
  $(2); python3 scripts/crosstalk_windowed_summary.py $$folder --runs part_func_ss > $$folder.log 2>&1; status=$$?; \
  if [ -z '$(3)' ] && [ $$status -eq 0 ] && grep -q 'PASS: 1 runs' $$folder.log; then \
    echo "crosstalk_windowed_cases: $(1): $(4)"; \
  elif [ -n '$(3)' ] && [ $$status -eq 1 ] && grep -qE '$(3)' $$folder.log; then \
    echo "crosstalk_windowed_cases: $(1): $(4)"; \
  else echo "crosstalk_windowed_cases: FAIL: $(1) ended with exit $$status"; cat $$folder.log; failed=$$((failed + 1)); fi

# Every case runs and prints its verdict, and the target fails at the end if
# any did not end as it must.
crosstalk_windowed_cases:
	@mkdir -p $(CROSSTALK_WINDOWED_CASES)
	@failed=0; \
	python3 scripts/crosstalk_windowed_spef.py $(CROSSTALK_PART_SPEF_DIR)/SS.spef $(CROSSTALK_WINDOWED_CASES)/coupled_SS.spef \
	  --victim $(CROSSTALK_WINDOWED_VICTIM) --aggressor '$(CROSSTALK_WINDOWED_AGGRESSOR)' \
	  --coupling-ff $(CROSSTALK_WINDOWED_COUPLING_FF) || failed=$$((failed + 1)); \
	printf 'set_case_analysis 0 [get_ports {%s}]\n' '$(CROSSTALK_WINDOWED_AGGRESSOR)' > $(CROSSTALK_WINDOWED_CASES)/quiet.sdc; \
	for case in reference coupled quiet; do \
	  spef=$(CROSSTALK_PART_SPEF_DIR)/SS.spef; extra=; \
	  if [ $$case != reference ]; then spef=$(CROSSTALK_WINDOWED_CASES)/coupled_SS.spef; fi; \
	  if [ $$case = quiet ]; then extra=$(CROSSTALK_WINDOWED_CASES)/quiet.sdc; fi; \
	  echo "crosstalk_windowed_cases: $$case: timing the partition, func at SS"; \
	  $(call crosstalk_windowed_session,part,func,ss,case_$$case,$(CROSSTALK_WINDOWED_CASES)/case_$$case.log, \
	    CROSSTALK_WINDOWED_PART_SPEF=$$spef CROSSTALK_WINDOWED_PART_GROUND_SPEF= CROSSTALK_WINDOWED_EXTRA_SDC=$$extra \
	    CROSSTALK_WINDOWED_PROBE='$(CROSSTALK_WINDOWED_ENDPOINT)'); \
	done; \
	reference_on=$(call crosstalk_windowed_probe,$(CROSSTALK_WINDOWED_CASES)/case_reference.log,on); \
	coupled_on=$(call crosstalk_windowed_probe,$(CROSSTALK_WINDOWED_CASES)/case_coupled.log,on); \
	coupled_off=$(call crosstalk_windowed_probe,$(CROSSTALK_WINDOWED_CASES)/case_coupled.log,off); \
	quiet_on=$(call crosstalk_windowed_probe,$(CROSSTALK_WINDOWED_CASES)/case_quiet.log,on); \
	echo "crosstalk_windowed_cases: setup slack at the victim's endpoint: as extracted, terms on $${reference_on:-none} ps;" \
	  "coupled, terms off $${coupled_off:-none} ps and on $${coupled_on:-none} ps; aggressor quiet, terms on $${quiet_on:-none} ps"; \
	if [ -z "$$coupled_on" ] || [ -z "$$coupled_off" ] || [ -z "$$quiet_on" ] || [ -z "$$reference_on" ]; then \
	  echo "crosstalk_windowed_cases: FAIL: a case gave no slack at the victim's endpoint"; failed=$$((failed + 1)); \
	else \
	  if awk "BEGIN {exit !($$coupled_on < 0 && $$coupled_off >= 0)}"; then \
	    echo "crosstalk_windowed_cases: coupled: the moved coupling fails the path with the terms on and not off, as it must"; \
	  else \
	    echo "crosstalk_windowed_cases: FAIL: coupled: the moved coupling left the path at $$coupled_on ps with the terms on" \
	      "($$reference_on ps as extracted) and $$coupled_off ps off, so the terms did not see it"; failed=$$((failed + 1)); \
	  fi; \
	  if awk "BEGIN {exit !($$coupled_on < 0 && $$quiet_on >= 0)}"; then \
	    echo "crosstalk_windowed_cases: quiet: the loss went with the aggressor's window, as it must"; \
	  else \
	    echo "crosstalk_windowed_cases: FAIL: quiet: with the aggressor quiet the path has $$quiet_on ps against $$coupled_on ps" \
	      "coupled, so the case shows no loss that the window removes"; failed=$$((failed + 1)); \
	  fi; \
	fi; \
	$(call crosstalk_windowed_summary_case,summary_good,true,,the good run passed); \
	$(call crosstalk_windowed_summary_case,summary_crash,echo 139 > $$folder/part_func_ss.status,crashed with signal 11,the crash failed as it must); \
	$(call crosstalk_windowed_summary_case,summary_timeout,echo 124 > $$folder/part_func_ss.status,timed out,the time-out failed as it must); \
	$(call crosstalk_windowed_summary_case,summary_figure,sed -i '/^FIGURE part_func_ss_on_hold_worst_ps/d' $$folder/part_func_ss.log,figures missing,the lost figure failed as it must); \
	$(call crosstalk_windowed_summary_case,summary_unparsed,sed -i 's/^FIGURE part_func_ss_on_setup_worst_ps .*/& ps/' $$folder/part_func_ss.log,unparsed line,the unparsed line failed as it must); \
	$(call crosstalk_windowed_summary_case,summary_unfinished,sed -i '/^crosstalk_windowed: DONE/d' $$folder/part_func_ss.log,does not end its run,the unfinished log failed as it must); \
	$(call crosstalk_windowed_summary_case,summary_log,rm $$folder/part_func_ss.log,no log,the missing log failed as it must); \
	$(call crosstalk_windowed_summary_case,summary_bar,sed -i 's/^FIGURE part_func_ss_on_setup_worst_ps .*/FIGURE part_func_ss_on_setup_worst_ps -0.40/' $$folder/part_func_ss.log,under 0 ps: part_func_ss setup,the slack under 0 ps failed as it must); \
	$(call crosstalk_windowed_summary_case,summary_blind,sed -i 's/^\(FIGURE part_func_ss_coupling_[a-z]*_ps\) .*/\1 0.000/' $$folder/part_func_ss.log,do not time the SPEF,the terms blind to coupling failed as they must); \
	$(call crosstalk_windowed_summary_case,summary_calibration,sed -i 's/^FIGURE part_func_ss_calibration_setup_ps .*/FIGURE part_func_ss_calibration_setup_ps 0.300/' $$folder/part_func_ss.log,terms off moves an endpoint,the terms off away from the plain reading failed as they must); \
	if [ $$failed -gt 0 ]; then echo "crosstalk_windowed_cases: FAIL: $$failed case(s) did not end as they must"; exit 1; fi; \
	echo "crosstalk_windowed_cases: PASS"
