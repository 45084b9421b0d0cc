PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_BUILD ?= $(PROJECT_DIR)/build/scb_slice

export DESIGN_NAME = scb_slice
export DESIGN_NICKNAME = scb_slice
export PLATFORM = asap7
export FLOW_COMMON = $(PROJECT_DIR)/flow/common

# libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/scb_slice/scb_slice.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/scb_slice_func.sdc
export SLICE_MODE_SDCS = $(PROJECT_DIR)/constraints/scb_slice_func.sdc $(PROJECT_DIR)/constraints/scb_slice_shift.sdc

# floorplan
include $(SLICE_BUILD)/outline.mk
export SLICE_UTILIZATION = 0.52
export SLICE_GROWTH = 0.10
export SLICE_SRAM_CHANNEL = 22
export SLICE_PIN_LAYER = M5
export SLICE_PIN_PITCH = 0.096
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scb_slice/macros.tcl
export TAPCELL_TCL = $(FLOW_COMMON)/tapcell.tcl
export PDN_TCL = $(FLOW_COMMON)/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scb_slice/pins.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
