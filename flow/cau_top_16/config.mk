# Top cau_top layout, release 1.6

export DESIGN_NAME = cau_top
export DESIGN_NICKNAME = cau_top
export PLATFORM = asap7

export CAU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
# The 1.3 top's hooks are sourced as they stand, from their own folder.
export CAU_FLOW_DIR = $(CAU_ROOT)/flow/cau_top
export CAU_COMMON_DIR = $(CAU_ROOT)/flow/common
export CAU_TOP16_DIR = $(CAU_ROOT)/flow/cau_top_16

# design inputs: revision 2, synthesized from the patched RTL
export VERILOG_FILES = $(wildcard $(CAU_ROOT)/rtl/*.sv)
export SYNTH_BLACKBOXES = cau_part
export CAU_SDC ?= $(CAU_ROOT)/constraints/cau_top/func.sdc
export SDC_FILE = $(CAU_SDC)

# partition abstract after its rst_n ECO, one Liberty view per corner
export CAU_PART_VIEWS ?= $(CAU_ROOT)/build/cau_part/eco_rst_n
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(CAU_PART_VIEWS)/cau_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(CAU_PART_VIEWS)/cau_part_slow.lib
export ADDITIONAL_GDS = $(CAU_PART_VIEWS)/6_final.gds

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(CAU_PART_VIEWS)/cau_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(CAU_PART_VIEWS)/cau_part_fast.lib

# floorplan, pins and grid as in 1.3
export DIE_AREA = 0 0 340.384 249.0
export CORE_AREA = 1.08 1.08 339.304 247.92
export MACRO_PLACEMENT_TCL = $(CAU_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(CAU_FLOW_DIR)/tapcell.tcl
export POST_FLOORPLAN_TCL = $(CAU_COMMON_DIR)/scan_swap.tcl
export PDN_TCL = $(CAU_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(CAU_FLOW_DIR)/post_pdn.tcl
export IO_CONSTRAINTS = $(CAU_FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(CAU_FLOW_DIR)/post_global_place.tcl
# Bus repeaters every 150 um, so that a segment's own wire adds about 20 ps
# under the coupling estimate (si-layout-plan)
export CAU_REPEATER_CELL = BUFx4_ASAP7_75t_R
export CAU_REPEATER_SPACING = 150
export POST_DETAIL_PLACE_TCL = $(CAU_FLOW_DIR)/post_detail_place.tcl
export CAU_SPARE_CELLS = 1
export SKIP_REPORT_METRICS = 1

# clock tree and repair
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(CAU_TOP16_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CAU_TOP16_DIR)/post_cts.tcl
export CAU_MACRO_CLOCK_PIN = clk
export HOLD_SLACK_MARGIN = -1
export CAU_HOLD_TRIM_TARGET = 6

# routing rules of the nets that the plan names
export CAU_RULE_CLASSES = $(CAU_TOP16_DIR)/rule_classes.tsv

# routing
export CAU_REPAIR_MARGIN = 10
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(CAU_TOP16_DIR)/post_global_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(CAU_FLOW_DIR)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(CAU_FLOW_DIR)/post_final_report.tcl

include $(CAU_COMMON_DIR)/checks.mk
