# Static drop of the functional and shift cases

CHECKS_DIR ?= build/checks
IR_TOOL ?= openroad -no_init -no_splash -threads 1 -exit
export IR_TOOL

# the routed partition, and the top of the release
IR_PART_RESULTS ?= $(PART_FINAL)
IR_TOP_RESULTS ?= $(TOP_FINAL)
IR_RUN ?= ir_cases
IR_PYTHON ?= $(or $(PYTHON_EXE),python3)

# the sign-off's instance power of each level's workload, where a full run left one
IR_PART_POWER ?= $(wildcard $(SIGNOFF_OUT)/part/power/instances.tsv)
IR_TOP_POWER ?= $(wildcard $(SIGNOFF_OUT)/top/power/instances.tsv)

IR_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $(IR_PART_RESULTS)/cau_part.lef

.PHONY: ir_peak ir_cases ir_maps ir_cases_cases

# the workload on the final netlists, with the testbench of their release,
# and the activity of its busiest windows
IR_BENCH_DIR ?= tb

ir_peak:
	scripts/run_check ir_peak scripts/ir_peak $(IR_TOP_RESULTS)/6_final.v $(IR_PART_RESULTS)/6_final.v \
	  --bench-dir $(IR_BENCH_DIR) --work $(CHECKS_DIR)/ir_peak/work

ir_cases: ir_peak
	scripts/run_check ir_cases scripts/ir_cases --part-results $(IR_PART_RESULTS) --top-results $(IR_TOP_RESULTS) \
	  --bumps signoff/cau_top.bumps.toml --activity $(CHECKS_DIR)/ir_peak/work --run $(IR_RUN) \
	  $(if $(IR_PART_POWER),--part-power $(IR_PART_POWER)) $(if $(IR_TOP_POWER),--top-power $(IR_TOP_POWER)) \
	  --work $(CHECKS_DIR)/ir_cases/work --table $(CHECKS_DIR)/ir_cases/figures.tsv

# drop maps of the functional case and of the worst shift case, for the documents
ir_maps:
	$(IR_PYTHON) scripts/ir_map doc/images/ir_func.png --figures $(CHECKS_DIR)/ir_cases/figures.tsv --case func \
	  --voltages $(CHECKS_DIR)/ir_cases/work/voltages $(foreach lef,$(IR_LEFS),--lef $(lef))
	$(IR_PYTHON) scripts/ir_map doc/images/ir_shift.png --figures $(CHECKS_DIR)/ir_cases/figures.tsv --case shift \
	  --voltages $(CHECKS_DIR)/ir_cases/work/voltages $(foreach lef,$(IR_LEFS),--lef $(lef))

# A bump file without VSS feed points must be refused before any solve, and
# a dump in which the cost stream never starts gives no peak window.
ir_cases_cases:
	@mkdir -p $(CHECKS_DIR); log=$(CHECKS_DIR)/ir_cases_no_vss.log; \
	scripts/ir_cases --part-results $(IR_PART_RESULTS) --top-results $(IR_TOP_RESULTS) \
	  --bumps tests/cases/ir_cases_no_vss.toml --work $(CHECKS_DIR)/ir_cases_no_vss > $$log 2>&1; \
	status=$$?; cat $$log; test $$status -ne 0 && grep -q "no feed points for VSS" $$log
	@echo "ir_cases_cases: the bump file without VSS failed as it must"
	@log=$(CHECKS_DIR)/ir_cases_idle_stream.log; \
	scripts/ir_peak --vcd tests/cases/ir_cases_idle_stream.vcd --work $(CHECKS_DIR)/ir_cases_idle_stream \
	  > $$log 2>&1; status=$$?; cat $$log; test $$status -ne 0 && grep -q "cost_valid never rises" $$log
	@echo "ir_cases_cases: the dump without a cost stream failed as it must"
