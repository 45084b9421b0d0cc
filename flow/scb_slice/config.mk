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
include $(PROJECT_DIR)/flow/scb_slice/$(FLOW_VARIANT).mk
# Repair, the clock tree and hold buffers added 23% of the synthesized cell
# area to the routed slice of run 009, most of it hold buffers at the SRAM
# inputs, the input ports and the scan paths.
export SLICE_GROWTH = 0.23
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
# The SRAM channels are held to 30% so that their tracks stay free for the
# SRAM pins. The logic pushed out of them crowds the middle of the band, and
# a density of 0.50 spreads it again. At 0.45 the placed slack fell by 80 ps.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scb_slice/channels.tcl
export SLICE_CHANNEL_DENSITY = 30
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scb_slice/channels_free.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl

# wire estimates
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scb_slice/layer_rc.tcl

# clock tree
# BUFx12f in LVT builds the whole tree. One drives a leaf of some 30 flops
# with sharp edges, which keeps the tree shallow, and LVT keeps the clock
# cells on the threshold of the flops and clock gates. The skew bound stops
# the tree builder from spending skew on timing.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list BUFx12f_ASAP7_75t_L -max_skew 40
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scb_slice/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scb_slice/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_TIMING_SDC = $(PROJECT_DIR)/constraints/scb_slice_func.sdc

# timing repair
# Hold is repaired at both corners. The SRAM inputs need about 50 ps of hold
# at every corner, and the 10 ps margin is kept for the top's flat timing,
# where hold reads a few ps worse than in the slice alone.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# routing
# ASAP7 has no antenna rules, so the antenna repair finds nothing. The
# platform has no metal fill rules either, and the rows take filler and
# decap cells only.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scb_slice/route_report.tcl
export USE_FILL = 0

# views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# revisions
# A revision other than base starts from the base layout's final netlist, so
# that it keeps the base logic and scan chains. Repair then only sizes and
# buffers, and rebuilds no cone of logic.
ifneq ($(FLOW_VARIANT),base)
export KEEP_SCAN_CHAINS = 1
export SKIP_PIN_SWAP = 1
endif
