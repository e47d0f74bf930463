# Partition cau_part layout

export DESIGN_NAME = cau_part
export DESIGN_NICKNAME = cau_part
export PLATFORM = asap7

export CAU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CAU_FLOW_DIR = $(CAU_ROOT)/flow/cau_part
export CAU_COMMON_DIR = $(CAU_ROOT)/flow/common

# design inputs
export VERILOG_FILES = $(wildcard $(CAU_ROOT)/rtl/*.sv)
export CAU_SDC ?= $(CAU_ROOT)/constraints/cau_part/func.sdc
export SDC_FILE = $(CAU_SDC)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The core is 312 rows (84.24 um) high, so the 84 um SRAMs stand flush with
# its bottom edge and no row fits above them. Its width of 2766 sites puts the
# routed cells and taps of the 2818-site core (2,948 um2, 50.8% there) at 53%
# of the core outside the SRAMs (5,560 um2).
export DIE_AREA = 0 0 153.684 88.56
export CORE_AREA = 2.16 2.16 151.524 86.4
export MACRO_PLACEMENT_TCL = $(CAU_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(CAU_COMMON_DIR)/scan_swap.tcl
export PDN_TCL = $(CAU_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(CAU_FLOW_DIR)/sram_pin_vias.tcl

# pins and routing layers
export PRE_IO_PLACEMENT_TCL = $(CAU_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(CAU_COMMON_DIR)/placed_report.tcl

# scan chains, stitched by location ahead of the placed repair
export PRE_RESIZE_TCL = $(CAU_COMMON_DIR)/scan_stitch.tcl
export CAU_SCAN_CHAINS = 8
export CAU_SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export CAU_SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R
export CAU_SCAN_CLOCK_PORT = clk
export CAU_SCAN_SYNC_FIRST = *sync_stage1*
export CAU_SCAN_ENABLE_FANOUT = 48

# clock tree and repair
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(CAU_COMMON_DIR)/pre_cts.tcl
export CAU_CLOCK_WIRE_LAYER = M5
export CAU_MACRO_CLOCK_PIN = clk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CAU_COMMON_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# routing
export POST_GLOBAL_ROUTE_TCL = $(CAU_FLOW_DIR)/post_global_route.tcl

include $(CAU_COMMON_DIR)/checks.mk
