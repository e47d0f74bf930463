# Tool commands and settings

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# synthesis libraries, slow corner, macros last
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(ASAP7_DIR)/lib/NLDM
SYNTH_VTS = LVT RVT SLVT
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
PART_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x128.lib
TOP_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# Sequential cells come from LVT alone. DFFHQx4 is barred because its scan
# twin has the other output polarity, and SDF and ICG cells are placed by the
# scan swap and the RTL only.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* \
  *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL *DHL*_ASAP7_75t_R *DHL*_ASAP7_75t_SL \
  *DLL*_ASAP7_75t_R *DLL*_ASAP7_75t_SL

# $(call synthesize,TOP,SDC,BLACKBOXES,MACRO_LIBS,OUT_DIR[,FILE_LIST])
synthesize = SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_BLACKBOX="$(3)" \
  SYNTH_LIBS="$(strip $(SYNTH_CELL_LIBS) $(4))" SYNTH_OUT_DIR=$(5) \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_FILE_LIST=$(or $(6),$(RTL_FILE_LIST)) \
  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC_DIR=/opt/signoff \
  /usr/bin/time -v $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(5)/synth.log 2>&1 \
  || (tail -20 $(5)/synth.log; exit 1)

# Layout flow, with the synthesized netlist standing in for the flow's own.
# The placed check looks for these warnings of the router's timer when it
# reads the constraints again, and judges the pins listed under the warning
# on unclocked registers one by one.
PNR_SDC_UNMATCHED = not found|does nothing|matches nothing
PNR_UNCLOCKED_WARNING = unclocked register/latch pins
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE) CAU_SDC_UNMATCHED="$(PNR_SDC_UNMATCHED)" \
  CAU_UNCLOCKED_WARNING="$(PNR_UNCLOCKED_WARNING)" \
  CAU_ROUTER_SETTINGS=$(TOOLS_DIR)/router_settings.tcl CAU_HOLD_REPAIR_ARGS="$(PNR_HOLD_REPAIR_ARGS)"

# The router's hold repair aims the ends that miss 12 ps past the margin by
# default, which padded every cost input of the top by about one delay cell
# more than the margin asked. Failing ends are aimed 1 ps past it.
PNR_HOLD_REPAIR_ARGS = -hold_beyond 1

# Flat timing across the hierarchy runs in the router's timer, one script a
# session, with the thread count that the check pins.
FLAT_TIMING_EXE = $(PNR_EXE) -no_init -no_splash -threads $(FLAT_TIMING_THREADS) -exit

# The crosstalk estimate runs in the router's timer too, like flat timing.
CROSSTALK_EXE = $(PNR_EXE) -no_init -no_splash -threads $(CROSSTALK_THREADS) -exit

# The glitch estimate's timer sessions run in the router's timer, one thread
# each unless the check pins another count.
GLITCH_EXE = $(PNR_EXE) -no_init -no_splash -threads $(GLITCH_THREADS) -exit

# The clock report runs in the router's timer as well.
CLOCK_REPORT_EXE = $(PNR_EXE) -no_init -threads $(CHECK_THREADS) -exit

# The hand-off views and their check set the router's own timer options
# through these procedures.
TIMER_HOOKS = $(TOOLS_DIR)/timer_hooks.tcl

# $(call equiv_reference,TOP,OUT_FILE,REMOVED_PORTS,MACRO_LIBS)
equiv_reference = $(SYNTH_EXE) ref --top $(1) \
  $(foreach lib,$(SYNTH_CELL_LIBS) $(4),--lib $(lib)) \
  $(foreach port,$(3),--remove-port $(port)) \
  -f $(RTL_FILE_LIST) -o $(2)

# $(call equiv_job,TOP,WORK_DIR,REFERENCE,NETLIST,STAGES,LIBS,CLOCKS,ZERO_INPUTS,REMOVED_PORTS)
equiv_job = python3 $(TOOLS_DIR)/eq_prepare.py --work $(2) --top $(1) --reference $(3) \
  --netlist $(4) --stages $(5) $(foreach lib,$(6),--lib $(lib)) \
  $(foreach clock,$(7),--clock $(clock)) $(foreach constant,$(8),--constant '$(constant): 0') \
  $(foreach port,$(9),--remove-port $(port)) --threads $(FLOW_CORES)

# $(call equiv_check,WORK_DIR): eqcheck refuses paths through links, so it
# runs in the real folder, with its inputs one folder below
equiv_check = cd $$(realpath $(1)) && /usr/bin/time -v $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
  status=$$?; tail -25 equiv.log; exit $$status
