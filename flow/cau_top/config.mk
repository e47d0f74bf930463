# Top cau_top layout

export DESIGN_NAME = cau_top
export DESIGN_NICKNAME = cau_top
export PLATFORM = asap7

export CAU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CAU_FLOW_DIR = $(CAU_ROOT)/flow/cau_top
export CAU_COMMON_DIR = $(CAU_ROOT)/flow/common

# design inputs
export VERILOG_FILES = $(wildcard $(CAU_ROOT)/rtl/*.sv)
export SYNTH_BLACKBOXES = cau_part
export CAU_SDC ?= $(CAU_ROOT)/constraints/cau_top/func.sdc
export SDC_FILE = $(CAU_SDC)

# partition abstract after its scan_en ECO, one Liberty view per corner
export CAU_PART_VIEWS ?= $(CAU_ROOT)/build/cau_part/eco_scan_en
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

# floorplan
# Partitions of 153.684 x 88.56 um stand 2 by 2 around a 50 um band. Three
# channels of 11.0 um across and two of 10.94 um up and down give a die of
# 340.384 x 249 um (1.37:1), which leaves 1 um under the 12 um limit for
# snapping.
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

# pins and routing layers
# Signals use M2 to M7, and M8 and M9 carry the supply alone.
export IO_CONSTRAINTS = $(CAU_FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(CAU_FLOW_DIR)/post_global_place.tcl
# Repeaters on the long buses: BUFx4 at its slew-limited spacing on M4 to M6
# at the slow corner (repair plan)
export CAU_REPEATER_CELL = BUFx4_ASAP7_75t_R
export CAU_REPEATER_SPACING = 215
export POST_DETAIL_PLACE_TCL = $(CAU_FLOW_DIR)/post_detail_place.tcl
# spare cells for metal-only ECOs, about 1% of the top's cells
export CAU_SPARE_CELLS = 1
export SKIP_REPORT_METRICS = 1

# clock tree and repair
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(CAU_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CAU_FLOW_DIR)/post_cts.tcl
export CAU_MACRO_CLOCK_PIN = clk
# A margin above 0 also pads ends that meet hold narrowly, which took over 9,000
# buffers at the top. Aim just under 0 and rely on the 10 ps hold uncertainty.
export HOLD_SLACK_MARGIN = -1
# hold slack that the trim of the hold cells keeps at the global routes, ps
export CAU_HOLD_TRIM_TARGET = 6

# routing
# The slew repair after global routing takes a margin of its own. The same
# 20% for every repair of the flow rebuffered the long scan hops between the
# partitions and cost them 126 ps of setup in func.
export CAU_REPAIR_MARGIN = 10
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(CAU_FLOW_DIR)/post_global_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(CAU_FLOW_DIR)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(CAU_FLOW_DIR)/post_final_report.tcl

include $(CAU_COMMON_DIR)/checks.mk
