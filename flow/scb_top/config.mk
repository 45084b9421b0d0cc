PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = scb_top
export DESIGN_NICKNAME = scb_top
export PLATFORM = asap7
export TOP_FLOW = $(PROJECT_DIR)/flow/scb_top

# slice views, from the slice's own flow
SCB_SLICE_LEF ?= $(PROJECT_DIR)/build/scb_slice/views/scb_slice.lef
SCB_SLICE_LIB_SLOW ?= $(PROJECT_DIR)/build/scb_slice/views/scb_slice_slow.lib
SCB_SLICE_LIB_FAST ?= $(PROJECT_DIR)/build/scb_slice/views/scb_slice_fast.lib
SCB_SLICE_GDS ?= $(PROJECT_DIR)/build/scb_slice/views/scb_slice.gds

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
export TOP_TIMING_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# floorplan
# SPINE_WIRES is the count of east-west wires at the busiest point of the
# spine, from which layout.tcl sets the spine height.
export SPINE_WIRES = 1009
export TOP_STRAP_PITCH = 10.8
export SLICE_CHANNEL_MIN = 1.2
export REG_PORT_FRACTION = 0.47
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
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
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/port_buffers.tcl

# clock tree
# BUFx12f in LVT builds the tree, as it does in the slice. Its drive carries
# the long hops along the spine with few levels, and LVT matches the flops and
# clock gates. The slices hang on a branch of their own (cts_pre.tcl), which
# the builder balances against the top's registers together with the slices'
# insertion delay from their views. The skew bound keeps the builder from
# spending skew on timing.
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl

# timing repair
# Hold is repaired at both corners with 15 ps kept over the limit. With 10,
# the scan inputs that run straight to the slices still missed by 3 ps at
# the fast corner once extracted.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# routing
# ASAP7 has no antenna or metal fill rules. The rows take filler and decap
# cells only.
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_report.tcl
export USE_FILL = 0

# final layout
export ADDITIONAL_GDS = $(SCB_SLICE_GDS)

# revisions
# A revision other than base starts from the base layout's final netlist, so
# that it keeps the base logic and scan chains. Repair then only sizes and
# buffers, and rebuilds no cone of logic.
ifneq ($(FLOW_VARIANT),base)
export KEEP_SCAN_CHAINS = 1
export SKIP_PIN_SWAP = 1

# The sign-off's extraction clocks the slices later than the flow's, so
# scan inputs that run straight into the slices lose hold there. Built with
# 15 ps, the strip top missed hold by 6.1 ps at the fast corner (scan_in[13]
# to u_slice6/scan_in[1]), and built with 30 ps, once its tx_valid buffer
# was kept, by 0.9 ps (scan_in[1] to u_slice0/scan_in[1]).
export HOLD_SLACK_MARGIN = 40
endif
