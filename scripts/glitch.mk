# Crosstalk glitch estimate on quiet nets

# Layouts, parasitics and constraints. The defaults are those of the
# signed-off top and partition.
GLITCH_TOP ?= $(TOP_FINAL)
GLITCH_PART ?= $(PART_FINAL)
GLITCH_TOP_SPEF_DIR ?= $(SIGNOFF_OUT)/top/parasitics
GLITCH_PART_SPEF_DIR ?= $(SIGNOFF_OUT)/part/parasitics
GLITCH_SDC_DIR ?= $(HANDOFF_TOP)
GLITCH_ENVIRONMENT ?= constraints/cau_top/environment.sdc
GLITCH_THREADS ?= 1
GLITCH_JOBS ?= 2
GLITCH_TIMEOUT ?= 1800

# Peak limit in percent of VDD, and the driver that the sign-off puts on
# every port
GLITCH_BAR ?= 25
GLITCH_PORT_DRIVER ?= BUFx4_ASAP7_75t_R

# Least share in percent of the estimated nets with any coupling. The sign-off
# extractions couple over 98% of them, so a lower share means lost couplings.
GLITCH_MIN_COUPLED ?= 50

GLITCH_DIR = $(CHECKS_DIR)/glitch
GLITCH_LEVELS = part flat
GLITCH_MODES = func shift
GLITCH_CORNERS = ss ff
GLITCH_RUNS = $(foreach level,$(GLITCH_LEVELS),$(foreach mode,$(GLITCH_MODES),$(foreach corner,$(GLITCH_CORNERS), \
  glitch_$(level)_$(mode)_$(corner))))

.PHONY: glitch glitch_cases glitch_small_cases glitch_part glitch_flat $(GLITCH_RUNS)

# The partition alone is timed with its own constraints, and the top with
# the partitions' netlists and parasitics in place.
glitch_sdc = $(if $(filter part,$(1)),constraints/cau_part/$(2).sdc, \
  $(GLITCH_SDC_DIR)/cau_top_$(2)_$(if $(filter ss,$(3)),slow,fast).sdc $(GLITCH_ENVIRONMENT))
glitch_reset_ports = $(if $(filter part,$(1)),rst_n,rst_core_n rst_fabric_n trst_n)
glitch_tap_ports = $(if $(filter part,$(1)),,tck tms tdi trst_n)

# One timer session a level, mode and corner. The old log and status go
# first, so that a stopped run leaves nothing that could pass for its result.
$(GLITCH_RUNS): glitch_%:
	@mkdir -p $(GLITCH_DIR)
	@rm -f $(GLITCH_DIR)/$*.log $(GLITCH_DIR)/$*.status
	@echo "glitch: $* started"
	@level=$(word 1,$(subst _, ,$*)); mode=$(word 2,$(subst _, ,$*)); corner=$(word 3,$(subst _, ,$*)); \
	GLITCH_RUN=$* GLITCH_LEVEL=$$level GLITCH_MODE=$$mode GLITCH_CORNER=$$corner \
	GLITCH_TOP_NETLIST=$(GLITCH_TOP)/6_final.v GLITCH_TOP_SPEF=$(GLITCH_TOP_SPEF_DIR)/$$(echo $$corner | tr a-z A-Z).spef \
	GLITCH_PART_NETLIST=$(GLITCH_PART)/6_final.v GLITCH_PART_SPEF=$(GLITCH_PART_SPEF_DIR)/$$(echo $$corner | tr a-z A-Z).spef \
	GLITCH_SDC="$(strip $(call glitch_sdc,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*))))" \
	GLITCH_RESET_PORTS="$(call glitch_reset_ports,$(word 1,$(subst _, ,$*)))" GLITCH_TEST_PORTS="test_mode scan_en" \
	GLITCH_TAP_PORTS="$(call glitch_tap_ports,$(word 1,$(subst _, ,$*)))" \
	  timeout -k 30 $(GLITCH_TIMEOUT) $(GLITCH_EXE) scripts/glitch.tcl > $(GLITCH_DIR)/$*.log 2>&1; \
	echo $$? > $(GLITCH_DIR)/$*.status; \
	grep -E '^glitch: ' $(GLITCH_DIR)/$*.log | grep -vE ' bytes$$' | sed 's/^glitch: /glitch: $*: /'; \
	echo "glitch: $* ended with exit $$(cat $(GLITCH_DIR)/$*.status)"

# the estimate of one level from its sessions
glitch_estimate = python3 scripts/glitch.py $(GLITCH_DIR) --level $(1) --bar $(GLITCH_BAR) $(if $(filter part,$(1)),--ports-judged-flat) \
  --port-driver $(GLITCH_PORT_DRIVER) --min-coupled $(GLITCH_MIN_COUPLED) \
  --part-spef ss=$(GLITCH_PART_SPEF_DIR)/SS.spef ff=$(GLITCH_PART_SPEF_DIR)/FF.spef \
  $(if $(filter flat,$(1)),--top-spef ss=$(GLITCH_TOP_SPEF_DIR)/SS.spef ff=$(GLITCH_TOP_SPEF_DIR)/FF.spef)

glitch_part:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(GLITCH_JOBS) $(filter glitch_part_%,$(GLITCH_RUNS))
	scripts/run_check glitch_part $(call glitch_estimate,part)

glitch_flat:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(GLITCH_JOBS) $(filter glitch_flat_%,$(GLITCH_RUNS))
	scripts/run_check glitch_flat $(call glitch_estimate,flat)

# Both levels run, and either one failing fails the check.
glitch:
	@status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) glitch_part || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) glitch_flat || status=1; \
	echo "glitch: $$(cat $(CHECKS_DIR)/glitch_part/verdict.txt 2>/dev/null || echo 'glitch_part: no verdict')"; \
	echo "glitch: $$(cat $(CHECKS_DIR)/glitch_flat/verdict.txt 2>/dev/null || echo 'glitch_flat: no verdict')"; \
	exit $$status

# Bad cases on copies of the partition's SS parasitics and its sessions.
# net337, a scan_en net at 23% of VDD, gets its ground capacitance as
# coupling to net53, whose driver switches in 5 ps.
GLITCH_CASE_VICTIM ?= net337
GLITCH_CASE_NEIGHBOUR ?= net53
GLITCH_CASES_DIR = $(CHECKS_DIR)/glitch_cases
GLITCH_CASE_SPEF = $(GLITCH_PART_SPEF_DIR)/SS.spef
comma := ,

# $(call glitch_case,NAME,SESSIONS,PREPARE,SPEF,STATUS,PATTERN,SAYING) copies
# the sessions, prepares the case and wants the estimate's exit status and a
# line of the pattern
glitch_case = folder=$(GLITCH_CASES_DIR)/$(1); rm -rf $$folder; mkdir -p $$folder; $(2); $(3); \
  python3 scripts/glitch.py $$folder --level part --corners ss --bar $(GLITCH_BAR) --port-driver $(GLITCH_PORT_DRIVER) \
    --min-coupled $(GLITCH_MIN_COUPLED) --part-spef ss=$(strip $(4)) > $$folder/case.log 2>&1; status=$$?; \
  if [ $$status -eq $(strip $(5)) ] && grep -qE '$(strip $(6))' $$folder/case.log; then \
    echo "glitch_cases: $(1): $(strip $(7))"; \
  else echo "glitch_cases: FAIL: $(1) ended with exit $$status, wanted $(strip $(5)) and a line '$(strip $(6))'"; \
    tail -20 $$folder/case.log; exit 1; fi
glitch_build_sessions = cp $(GLITCH_DIR)/part_func_ss.log $(GLITCH_DIR)/part_func_ss.status \
  $(GLITCH_DIR)/part_shift_ss.log $(GLITCH_DIR)/part_shift_ss.status $$folder/
glitch_small_sessions = cp tests/cases/glitch_small_func.log $$folder/part_func_ss.log; \
  cp tests/cases/glitch_small_shift.log $$folder/part_shift_ss.log; \
  echo 0 > $$folder/part_func_ss.status; echo 0 > $$folder/part_shift_ss.status

glitch_cases:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(GLITCH_JOBS) glitch_part_func_ss glitch_part_shift_ss
	@$(call glitch_case,coupling,$(glitch_build_sessions),python3 scripts/glitch_case.py $(GLITCH_CASE_SPEF) \
$$folder/SS.spef --victim $(GLITCH_CASE_VICTIM) --neighbour $(GLITCH_CASE_NEIGHBOUR),$$folder/SS.spef,1,\
FAIL: $(GLITCH_CASE_VICTIM) test,the ground moved into coupling failed as it must)
	@$(call glitch_case,missing_spef,$(glitch_build_sessions),true,$$folder/SS.spef,1,FAIL: cannot read,\
the missing SPEF failed as it must)
	@$(call glitch_case,unparsed_spef,$(glitch_build_sessions),sed '0$(comma)/^\*CAP/s//*CAP\nstray words in a capacitor list/' \
$(GLITCH_CASE_SPEF) > $$folder/SS.spef,$$folder/SS.spef,1,unparsed line: stray words,the unparsed SPEF line failed as it must)
	@$(call glitch_case,unparsed_log,$(glitch_build_sessions),sed -i '0$(comma)/^DRIVER /s/$$/ ps/' $$folder/part_func_ss.log,\
$(GLITCH_CASE_SPEF),1,unparsed line: DRIVER,the unparsed session line failed as it must)
	@$(call glitch_case,missing_slew,$(glitch_build_sessions),sed -i 's/^DRIVER input53\/Y \(\S*\) X .*/DRIVER input53\/Y \1 X - -/' \
$$folder/part_func_ss.log,$(GLITCH_CASE_SPEF),1,the timer gives no slew at input53/Y,the missing slew failed as it must)
	@$(call glitch_case,missing_driver,$(glitch_build_sessions),sed -i '/^DRIVER input53\/Y /d' $$folder/part_func_ss.log,\
$(GLITCH_CASE_SPEF),1,the timer gives no figure for its driver input53/Y,the missing driver failed as it must)
	@$(call glitch_case,unfinished,$(glitch_build_sessions),sed -i '/^glitch: DONE/d' $$folder/part_func_ss.log,\
$(GLITCH_CASE_SPEF),1,does not end its run,the unfinished session failed as it must)
	@$(call glitch_case,crash,$(glitch_build_sessions),echo 139 > $$folder/part_func_ss.status,$(GLITCH_CASE_SPEF),1,\
crashed with signal 11,the crashed session failed as it must)
	@$(call glitch_case,no_coupling,$(glitch_build_sessions),python3 scripts/glitch_case.py $(GLITCH_CASE_SPEF) \
$$folder/SS.spef --ground-couplings,$$folder/SS.spef,1,holds no coupling capacitor,the SPEF without couplings failed as it must)
	@$(call glitch_case,sparse_coupling,$(glitch_build_sessions),python3 scripts/glitch_case.py $(GLITCH_CASE_SPEF) \
$$folder/SS.spef --ground-couplings --keep $(GLITCH_CASE_NEIGHBOUR),$$folder/SS.spef,1,estimated nets have any coupling,\
the SPEF with the couplings of $(GLITCH_CASE_NEIGHBOUR) alone failed as it must)

# The same cases on a hand-written net of the kit's cells with two
# neighbours, which need no build. clk_leaf is at 19% of VDD, and 44% once
# its ground is coupled to data_a, whose driver switches in 10 ps.
GLITCH_SMALL_SPEF = tests/cases/glitch_small.spef

glitch_small_cases:
	@$(call glitch_case,small_good,$(glitch_small_sessions),true,$(GLITCH_SMALL_SPEF),0,PASS: part,the small net passed)
	@$(call glitch_case,small_coupling,$(glitch_small_sessions),python3 scripts/glitch_case.py $(GLITCH_SMALL_SPEF) \
$$folder/SS.spef --victim clk_leaf --neighbour data_a,$$folder/SS.spef,1,FAIL: clk_leaf clock,\
the ground moved into coupling failed as it must)
	@$(call glitch_case,small_missing_spef,$(glitch_small_sessions),true,$$folder/SS.spef,1,FAIL: cannot read,\
the missing SPEF failed as it must)
	@$(call glitch_case,small_unparsed_spef,$(glitch_small_sessions),sed '0$(comma)/^\*CAP/s//*CAP\nstray words in a capacitor list/' \
$(GLITCH_SMALL_SPEF) > $$folder/SS.spef,$$folder/SS.spef,1,unparsed line: stray words,the unparsed SPEF line failed as it must)
	@$(call glitch_case,small_missing_slew,$(glitch_small_sessions),sed -i 's/^DRIVER driver_a\/Y \(\S*\) X .*/DRIVER driver_a\/Y \1 X - -/' \
$$folder/part_func_ss.log,$(GLITCH_SMALL_SPEF),1,the timer gives no slew at driver_a/Y,the missing slew failed as it must)
	@$(call glitch_case,small_unfinished,$(glitch_small_sessions),sed -i '/^glitch: DONE/d' $$folder/part_func_ss.log,\
$(GLITCH_SMALL_SPEF),1,does not end its run,the unfinished session failed as it must)
	@$(call glitch_case,small_no_coupling,$(glitch_small_sessions),python3 scripts/glitch_case.py $(GLITCH_SMALL_SPEF) \
$$folder/SS.spef --ground-couplings,$$folder/SS.spef,1,holds no coupling capacitor,the SPEF without couplings failed as it must)
