PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = scb_top
export DESIGN_NICKNAME = scb_top
export PLATFORM = asap7
export TOP_FLOW = $(PROJECT_DIR)/flow/scb_top

# slice views, from the slice's own flow
SCB_SLICE_LEF ?= $(PROJECT_DIR)/build/scb_slice/views/scb_slice.lef
SCB_SLICE_LIB_SLOW ?= $(PROJECT_DIR)/build/scb_slice/views/scb_slice_slow.lib
SCB_SLICE_LIB_FAST ?= $(PROJECT_DIR)/build/scb_slice/views/scb_slice_fast.lib

# libraries and corners
# The SRAM view is loaded, though no SRAM stands at this level, so that the
# constraints' derate on it resolves as it does inside the slice.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SCB_SLICE_LEF)
export ADDITIONAL_LIBS = $(SCB_SLICE_LIB_SLOW) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SCB_SLICE_LIB_FAST) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/scb_top/synth/scb_top.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/scb_top_func.sdc

# floorplan
# SPINE_WIRES is the count of east-west wires at the busiest point of the
# spine, from which layout.tcl sets the spine height.
export SPINE_WIRES = 1009
export TOP_STRAP_PITCH = 10.8
export SLICE_CHANNEL_MIN = 1.2
export REG_PORT_FRACTION = 0.47
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# placement
# The spine's rows are about 5% full. At a density of 0.45 the merges and the
# register block packed so tightly that their own wiring overflowed the
# horizontal layers at global route.
export PLACE_DENSITY = 0.30
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
