include tools/checks.mk

.PHONY: checks checks-bad check-scan-slice check-scan-top check-scan-bad check-reset check-reset-netlist check-reset-bad \
        check-utilization-slice check-utilization-bad check-channel-top check-channel-bad \
        check-slvt-slice check-slvt-top check-slvt-bad check-clock-slice check-clock-top check-clock-bad \
        check-flat check-flat-bad check-pins check-pins-slice check-pins-top check-pins-placed check-pins-bad

CHECKS = build/checks$(REVISION_SUFFIX)
CHECK_PYTHON = python3 -B
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_TECH_LEF = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef
CHECK_CELL_LEFS = $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(CHECK_PLATFORM)/lef/fakeram_256x128.lef
CHECK_RC = $(CHECK_PLATFORM)/setRC.tcl
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# libraries by corner
CHECK_LIBS_slow = $(foreach vt,LVT SLVT,$(addprefix $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
                    AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
                    SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
                  $(CHECK_PLATFORM)/lib/NLDM/fakeram_256x128.lib
CHECK_LIBS_fast = $(subst _SS_,_FF_,$(CHECK_LIBS_slow))

# design under check
# CHECK_SLICE_STAGE and CHECK_TOP_STAGE pick placed or final, and each file
# can also be given on the command line.
CHECK_SLICE_STAGE ?= placed
CHECK_TOP_STAGE ?= placed
CHECK_SLICE_FINAL = $(SLICE_BUILD)/results/asap7/scb_slice/$(REVISION)/6_final
CHECK_TOP_FINAL = $(TOP_BUILD)/results/asap7/scb_top/$(REVISION)/6_final
CHECK_SLICE_LEF ?= $(SLICE_BUILD)/views/scb_slice.lef
CHECK_SLICE_LIB ?= $(SLICE_BUILD)/views/scb_slice_slow.lib

ifeq ($(CHECK_SLICE_STAGE),final)
CHECK_SLICE_DEF ?= $(CHECK_SLICE_FINAL).def
CHECK_SLICE_NETLIST ?= $(CHECK_SLICE_FINAL).v
CHECK_SLICE_SPEF ?= $(CHECK_SLICE_FINAL).spef
else
CHECK_SLICE_DEF ?= $(SLICE_BUILD)/scb_slice_placed.def
CHECK_SLICE_NETLIST ?= $(CHECKS)/slice/scb_slice.v
CHECK_SLICE_SPEF ?=
endif

ifeq ($(CHECK_TOP_STAGE),final)
CHECK_TOP_DEF ?= $(CHECK_TOP_FINAL).def
CHECK_TOP_NETLIST ?= $(CHECK_TOP_FINAL).v
CHECK_TOP_SPEF ?= $(CHECK_TOP_FINAL).spef
else
CHECK_TOP_DEF ?= $(TOP_BUILD)/scb_top_placed.def
CHECK_TOP_NETLIST ?= $(CHECKS)/top/scb_top.v
CHECK_TOP_SPEF ?=
endif

# placed views
# A placed level has no netlist of its own that matches its DEF, nor any
# parasitics, so both are written from the DEF with wires estimated.
$(CHECKS)/slice/scb_slice.v $(CHECKS)/slice/scb_slice.spef &: $(CHECK_SLICE_DEF) checks/level_views.tcl
	mkdir -p $(CHECKS)/slice
	CHECK_LEFS="$(CHECK_TECH_LEF) $(CHECK_CELL_LEFS)" CHECK_LIBS="$(CHECK_LIBS_slow)" CHECK_RC=$(CHECK_RC) \
	  CHECK_DEF=$(CHECK_SLICE_DEF) CHECK_NETLIST=$(CHECKS)/slice/scb_slice.v CHECK_SPEF=$(CHECKS)/slice/scb_slice.spef \
	  $(CHECK_TIMING) checks/level_views.tcl > $(CHECKS)/slice/views.log 2>&1 || (tail $(CHECKS)/slice/views.log; exit 1)

$(CHECKS)/top/scb_top.v $(CHECKS)/top/scb_top.spef &: $(CHECK_TOP_DEF) $(CHECK_SLICE_LEF) checks/level_views.tcl
	mkdir -p $(CHECKS)/top
	CHECK_LEFS="$(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_SLICE_LEF)" \
	  CHECK_LIBS="$(CHECK_LIBS_slow) $(CHECK_SLICE_LIB)" CHECK_RC=$(CHECK_RC) \
	  CHECK_DEF=$(CHECK_TOP_DEF) CHECK_NETLIST=$(CHECKS)/top/scb_top.v CHECK_SPEF=$(CHECKS)/top/scb_top.spef \
	  $(CHECK_TIMING) checks/level_views.tcl > $(CHECKS)/top/views.log 2>&1 || (tail $(CHECKS)/top/views.log; exit 1)

# scan shift
CHECK_SCAN = $(CHECK_PYTHON) checks/scan_shift.py --kit-models $(CHECK_PLATFORM)/verilog/stdcell \
             --model model/cells/fakeram_256x128.sv --simulate '$(call check_simulate_netlist,scan_shift_tb)'

check-scan-slice: $(CHECK_SLICE_NETLIST)
	$(CHECK_SCAN) --netlist $(CHECK_SLICE_NETLIST) --top scb_slice --work $(CHECKS)/scan_slice \
	  --name scan_slice

check-scan-top: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
	$(CHECK_SCAN) --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_SLICE_NETLIST) --top scb_top \
	  --work $(CHECKS)/scan_top --name scan_top

# One chain has a flop whose SE is tied low, the other a flop whose SI hangs
# on a data input.
check-scan-bad:
	mkdir -p $(CHECKS)
	$(CHECK_SCAN) --netlist tests/cases/scan_broken_chain.v --top scan_pair --work $(CHECKS)/scan_bad \
	  --name scan_bad > $(CHECKS)/scan_bad.out; test $$? -eq 1
	grep -q "CHECK scan_bad_chain0 [1-9][0-9]* 0 FAIL (length 3" $(CHECKS)/scan_bad.out
	grep -q "CHECK scan_bad_chain1 unreached 0 FAIL (chain stops after 1 flop" $(CHECKS)/scan_bad.out
	@echo "the scan check fails the chain that captures data and the chain that is cut"

# outputs known after reset
CHECK_RESET = $(CHECK_PYTHON) checks/reset_known.py $(addprefix --source ,$(CHECK_RTL)) \
              --model model/cells/ICGx1_ASAP7_75t_L.sv --model model/cells/fakeram_256x128.sv \
              --clock clk:1.25 --clock mgmt_clk:5.0 --reset rst_n --reset mgmt_rst_n \
              --high rtx_ready --high pipe_ready \
              $(foreach output,ack_ready tx_ready rtx_valid pipe_valid,--output $(output):clk) \
              --output reg_ack:mgmt_clk --output reg_error:mgmt_clk \
              --simulate '$(call check_simulate,reset_known_tb)'

check-reset:
	$(CHECK_RESET) --work $(CHECKS)/reset

# The same run on the slice's and the top's netlists, with the kit's cell
# models in four states and no timing.
check-reset-netlist: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
	$(CHECK_PYTHON) checks/reset_known.py --source $(CHECK_SLICE_NETLIST) --source $(CHECK_TOP_NETLIST) \
	  --ports-from rtl/scb_top.sv --kit-models $(CHECK_PLATFORM)/verilog/stdcell \
	  --model model/cells/fakeram_256x128.sv \
	  --clock clk:1.25 --clock mgmt_clk:5.0 --reset rst_n --reset mgmt_rst_n \
	  --high rtx_ready --high pipe_ready \
	  $(foreach output,ack_ready tx_ready rtx_valid pipe_valid,--output $(output):clk) \
	  --output reg_ack:mgmt_clk --output reg_error:mgmt_clk \
	  --simulate '$(call check_simulate_netlist,reset_known_tb)' --work $(CHECKS)/reset_netlist \
	  --name reset_netlist

check-reset-bad:
	mkdir -p $(CHECKS)
	$(CHECK_RESET) --work $(CHECKS)/reset_bad --patch tests/cases/ack_ready_reset_removed.patch \
	  --name reset_bad > $(CHECKS)/reset_bad.out; test $$? -eq 1
	grep -q "CHECK reset_bad_ack_ready [0-9]* 4 FAIL" $(CHECKS)/reset_bad.out
	@echo "the reset check fails the copy in which ack_ready keeps no reset"

# slice utilization
# the revision's target, from its flow settings
CHECK_UTILIZATION := $(shell sed -n 's/^export SLICE_UTILIZATION = 0\.\([0-9]*\)$$/\1/p' flow/scb_slice/$(REVISION).mk)

check-utilization-slice:
	$(CHECK_PYTHON) checks/utilization.py --def $(CHECK_SLICE_DEF) $(addprefix --lef ,$(CHECK_CELL_LEFS)) \
	  --target $(or $(CHECK_UTILIZATION),unset) --name utilization_slice

check-utilization-bad:
	mkdir -p $(CHECKS)
	$(CHECK_PYTHON) checks/utilization.py --def tests/cases/utilization_sparse.def $(addprefix --lef ,$(CHECK_CELL_LEFS)) \
	  --target 52 --name utilization_bad > $(CHECKS)/utilization_bad.out; test $$? -eq 1
	grep -q "CHECK utilization_bad 26.86 52.0 FAIL" $(CHECKS)/utilization_bad.out
	@echo "the utilization check fails the sparse slice"

# channels between slices
check-channel-top:
	$(CHECK_PYTHON) checks/channel_width.py --def $(CHECK_TOP_DEF) --lef $(CHECK_SLICE_LEF) --name channel_top

check-channel-bad:
	mkdir -p $(CHECKS)
	$(CHECK_PYTHON) checks/channel_width.py --def tests/cases/channel_wide.def --lef tests/cases/channel_slice.lef \
	  --name channel_bad > $(CHECKS)/channel_bad.out; test $$? -eq 1
	grep -q "CHECK channel_bad 14.496 12.0 FAIL" $(CHECKS)/channel_bad.out
	@echo "the channel check fails the 14.5 um channel between u_slice3 and u_slice4"

# SLVT share
check-slvt-slice:
	$(CHECK_PYTHON) checks/slvt_share.py $(CHECK_SLICE_DEF) --name slvt_slice

check-slvt-top:
	$(CHECK_PYTHON) checks/slvt_share.py $(CHECK_TOP_DEF) --name slvt_top

check-slvt-bad:
	mkdir -p $(CHECKS)
	$(CHECK_PYTHON) checks/slvt_share.py tests/cases/slvt_heavy.v --name slvt_bad > $(CHECKS)/slvt_bad.out; test $$? -eq 1
	grep -q "CHECK slvt_bad 75.00 32.0 FAIL" $(CHECKS)/slvt_bad.out
	@echo "the SLVT check fails the netlist with three SLVT cells in four"

# clock skew and insertion delay
CHECK_CLOCK = $(CHECK_PYTHON) checks/clock_skew.py --lef $(CHECK_TECH_LEF) $(addprefix --lef ,$(CHECK_CELL_LEFS)) \
              $(addprefix --lib ,$(CHECK_LIBS_slow)) --run '$(CHECK_TIMING)'

check-clock-slice:
	$(CHECK_CLOCK) --def $(CHECK_SLICE_DEF) --sdc constraints/scb_slice_func.sdc \
	  $(if $(CHECK_SLICE_SPEF),--spef $(CHECK_SLICE_SPEF),--rc $(CHECK_RC)) --work $(CHECKS)/clock --name clock_slice

check-clock-top:
	$(CHECK_CLOCK) --def $(CHECK_TOP_DEF) --lef $(CHECK_SLICE_LEF) --lib $(CHECK_SLICE_LIB) \
	  --sdc constraints/scb_top_func.sdc $(if $(CHECK_TOP_SPEF),--spef $(CHECK_TOP_SPEF),--rc $(CHECK_RC)) \
	  --work $(CHECKS)/clock --name clock_top

# Bounds of 1% of the period and 0.2% for the port registers, which the
# slice's own tree cannot meet.
check-clock-bad:
	mkdir -p $(CHECKS)
	$(CHECK_CLOCK) --def $(CHECK_SLICE_FINAL).def --spef $(CHECK_SLICE_FINAL).spef --sdc constraints/scb_slice_func.sdc \
	  --skew-share 1 --port-share 0.2 --port-floor 0 --work $(CHECKS)/clock --name clock_bad \
	  > $(CHECKS)/clock_bad.out; test $$? -eq 1
	grep -q "CHECK clock_bad_clk_skew [0-9.]* 12.5 FAIL" $(CHECKS)/clock_bad.out
	grep -q "CHECK clock_bad_clk_port_spread [0-9.]* 2.5 FAIL" $(CHECKS)/clock_bad.out
	@echo "the clock check fails bounds that the slice's tree does not meet"

# flat timing across the hierarchy
# Every mode at both corners, each in a session of its own.
CHECK_FLAT_ESTIMATED = $(if $(and $(CHECK_TOP_SPEF),$(CHECK_SLICE_SPEF)),,--estimated)
CHECK_FLAT_TOP_SPEF = $(or $(CHECK_TOP_SPEF),$(CHECKS)/top/scb_top.spef)
CHECK_FLAT_SLICE_SPEF = $(or $(CHECK_SLICE_SPEF),$(CHECKS)/slice/scb_slice.spef)
check_flat = $(CHECK_PYTHON) checks/flat_timing.py --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_SLICE_NETLIST) \
             --spef-top $(CHECK_FLAT_TOP_SPEF) --spef-block $(CHECK_FLAT_SLICE_SPEF) $(CHECK_FLAT_ESTIMATED) \
             --sdc constraints/scb_top_$(1).sdc $(addprefix --lib ,$(CHECK_LIBS_$(2))) \
             $(if $(CHECK_FLAT_ESTIMATED),,--block-lib $(SLICE_BUILD)/views/scb_slice_$(2).lib) \
             --run '$(CHECK_TIMING)' --work $(CHECKS)/flat --name flat_$(1)_$(2)

check-flat: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) $(CHECK_FLAT_TOP_SPEF) $(CHECK_FLAT_SLICE_SPEF)
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call check_flat,$(mode),$(corner)) || status=1;)) \
	exit $$status

# A clk period of 300 ps, a quarter of the real one. On final layouts also
# a port budget counted from a clock that reaches no register, for which the
# top has no reference pin.
check-flat-bad: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) $(CHECK_FLAT_TOP_SPEF) $(CHECK_FLAT_SLICE_SPEF)
	mkdir -p $(CHECKS)
	$(call check_flat,func,slow) --period clk=300 --name flat_bad > $(CHECKS)/flat_bad.out; test $$? -eq 1
	grep -q "CHECK flat_bad_setup -[0-9.]* 0 FAIL" $(CHECKS)/flat_bad.out
	@echo "the flat timing check fails a clk period of 300 ps"
ifeq ($(CHECK_FLAT_ESTIMATED),)
	$(call check_flat,func,slow) --sdc tests/cases/flat_virtual_reference.sdc --name flat_bad_reference \
	  > $(CHECKS)/flat_bad_reference.out; test $$? -eq 1
	grep -q "CHECK flat_bad_reference_reference - - FAIL" $(CHECKS)/flat_bad_reference.out
	@echo "the flat timing check fails a port budget without a reference pin"
endif

# pins of the two floorplan revisions
# Each DEF can be given on the command line. The slice is compared from its
# south-west corner and the top on its own die.
PINS_REPORTS ?= build/checks/pins
PINS_SLICE_BASE ?= build/scb_slice/results/asap7/scb_slice/base/6_final.def
PINS_SLICE_STRIP ?= build/scb_slice_strip/results/asap7/scb_slice/strip/6_final.def
PINS_TOP_BASE ?= build/scb_top/results/asap7/scb_top/base/6_final.def
PINS_TOP_STRIP ?= build/scb_top_strip/results/asap7/scb_top/strip/6_final.def
PINS_PLACED_BASE ?= build/scb_slice/scb_slice_placed.def
PINS_PLACED_STRIP ?= build/scb_slice_strip/scb_slice_placed.def
pin_compare = $(CHECK_PYTHON) checks/pin_compare.py --level $(1) --base $(2) --strip $(3) $(4) \
              --report $(PINS_REPORTS)/$(5).rpt

check-pins-slice:
	mkdir -p $(PINS_REPORTS)
	$(call pin_compare,scb_slice,$(PINS_SLICE_BASE),$(PINS_SLICE_STRIP),--relative,slice_final)

check-pins-top:
	mkdir -p $(PINS_REPORTS)
	$(call pin_compare,scb_top,$(PINS_TOP_BASE),$(PINS_TOP_STRIP),,top_final)

check-pins:
	@mkdir -p $(PINS_REPORTS)
	@status=0; \
	$(call pin_compare,scb_slice,$(PINS_SLICE_BASE),$(PINS_SLICE_STRIP),--relative,slice_final) || status=1; \
	$(call pin_compare,scb_top,$(PINS_TOP_BASE),$(PINS_TOP_STRIP),,top_final) || status=1; \
	exit $$status

check-pins-placed:
	mkdir -p $(PINS_REPORTS)
	$(call pin_compare,scb_slice,$(PINS_PLACED_BASE),$(PINS_PLACED_STRIP),--relative,slice_placed)

# The bad pair holds a pin moved by four tracks, one on another layer, one
# in base only, one widened and one on the north edge, and moves u_slice7.
# Its clk and pipe_valid are written differently but lie in the same place,
# and VDD loses a strap above the strip die.
check-pins-bad:
	mkdir -p $(PINS_REPORTS)
	$(call pin_compare,scb_top,tests/cases/pins_base.def,tests/cases/pins_strip.def,,bad) \
	  > $(PINS_REPORTS)/bad.out; test $$? -eq 1
	grep -q "FAIL pin tx_valid moved by (+0.000, +0.192) um" $(PINS_REPORTS)/bad.out
	grep -q "FAIL pin rtx_valid changed layer: M4 at" $(PINS_REPORTS)/bad.out
	grep -q "FAIL pin scan_en is in base only" $(PINS_REPORTS)/bad.out
	grep -q "FAIL pin ack_ready changed shape" $(PINS_REPORTS)/bad.out
	grep -q "FAIL pin reg_ack is on the north edge in strip" $(PINS_REPORTS)/bad.out
	grep -q "FAIL slice u_slice7 at (1060.128, 55.620) N in base, (1060.128, 42.390) N in strip" $(PINS_REPORTS)/bad.out
	grep -q "FAIL scb_top: 8 pins compared, 5 moved" $(PINS_REPORTS)/bad.out
	grep -q "NOTE pin VDD: 1 shape of base outside the strip die left out" $(PINS_REPORTS)/bad.out
	! grep -E "FAIL pin (clk|pipe_valid|VDD) " $(PINS_REPORTS)/bad.out
	$(call pin_compare,scb_slice,tests/cases/pins_base.def,tests/cases/pins_garbled.def,--relative,garbled) \
	  > $(PINS_REPORTS)/garbled.out; test $$? -eq 2
	grep -q "FAIL scb_slice: cannot compare (.*pin tx_op\[0\]: '+ VIA' not understood)" $(PINS_REPORTS)/garbled.out
	@echo "the pin comparison fails the bad pair on each planted change and stops on the garbled DEF"

checks: check-scan-slice check-scan-top check-reset check-reset-netlist check-utilization-slice check-channel-top \
        check-slvt-slice check-slvt-top check-clock-slice check-clock-top check-flat \
        check-metal-spacing-slice check-metal-spacing-top

checks-bad: check-scan-bad check-reset-bad check-utilization-bad check-channel-bad check-slvt-bad \
            check-clock-bad check-flat-bad check-pins-bad check-ir-stack-bad check-handoff-bad \
            check-metal-spacing-cases

# IR drop seen by a slice cell
# The top's drop at each slice plus the slice's own worst drop, against the
# 3% per rail that the specification shares out between the levels.
check_ir_stack = $(CHECK_PYTHON) checks/ir_stack.py --top-ir build/signoff/scb_top$(1)/ir \
                 --slice-report build/signoff/scb_slice$(1)/report.json --name ir_stack$(1)

.PHONY: check-ir-stack check-ir-stack-bad
check-ir-stack:
	@status=0; \
	$(call check_ir_stack,) || status=1; \
	$(call check_ir_stack,_strip) || status=1; \
	exit $$status

# 2.2% at the top plus 0.9% in the slice, at u_slice3
check-ir-stack-bad:
	mkdir -p $(CHECKS)
	$(CHECK_PYTHON) checks/ir_stack.py --top-ir tests/cases/ir_stack_over \
	  --slice-report tests/cases/ir_stack_over/slice_report.json --name ir_stack_bad \
	  > $(CHECKS)/ir_stack_bad.out; test $$? -eq 1
	grep -q "CHECK ir_stack_bad_VDD 3.100 3.0 FAIL at u_slice3" $(CHECKS)/ir_stack_bad.out
	grep -q "CHECK ir_stack_bad_VSS 1.929 3.0 PASS" $(CHECKS)/ir_stack_bad.out
	@echo "the IR check fails a slice that sees 3.1% with the top's drop added"

# M1 to M3 spacing by the lengths of the facing edges, over the whole die
# The sign-off runs checks/drc/metal_spacing.drc as a deck of its own on each
# level's GDS, with the rules that it judges. These targets run it with the
# stock rules too, and print each rule's count: CHECK lines are judged, STOCK
# lines are not.
.PHONY: check-metal-spacing-slice check-metal-spacing-top check-metal-spacing-cases check-metal-spacing-stock
METAL_SPACING_DIR = $(CHECKS)/metal_spacing
METAL_SPACING_DECK = klayout -b -r checks/drc/metal_spacing.drc -rd stock=1
# $(call metal_spacing,GDS,TOP CELL,NAME)
metal_spacing = mkdir -p $(METAL_SPACING_DIR) && \
  $(METAL_SPACING_DECK) -rd input=$(abspath $(1)) -rd top_cell=$(2) -rd report=$(abspath $(METAL_SPACING_DIR))/$(3).lyrdb \
    > $(METAL_SPACING_DIR)/$(3).log 2>&1 && grep -q "METAL SPACING FINISHED" $(METAL_SPACING_DIR)/$(3).log && \
  $(CHECK_PYTHON) checks/metal_spacing.py $(METAL_SPACING_DIR)/$(3).lyrdb --name $(3)

check-metal-spacing-slice:
	$(call metal_spacing,$(CHECK_SLICE_FINAL).gds,scb_slice,metal_spacing_slice)

check-metal-spacing-top:
	$(call metal_spacing,$(CHECK_TOP_FINAL).gds,scb_top,metal_spacing_top)

# The deck on a layout of its cases: each case must be marked by exactly the
# rules that it breaks (tests/cases/metal_spacing_cases.py says which).
check-metal-spacing-cases:
	mkdir -p $(METAL_SPACING_DIR)
	$(CHECK_PYTHON) tests/cases/metal_spacing_cases.py $(METAL_SPACING_DIR)/cases.gds $(METAL_SPACING_DIR)/cases.json
	$(METAL_SPACING_DECK) -rd input=$(abspath $(METAL_SPACING_DIR))/cases.gds -rd top_cell=cases \
	  -rd report=$(abspath $(METAL_SPACING_DIR))/cases.lyrdb > $(METAL_SPACING_DIR)/cases.log 2>&1
	$(CHECK_PYTHON) checks/metal_spacing.py $(METAL_SPACING_DIR)/cases.lyrdb --cases $(METAL_SPACING_DIR)/cases.json
	@echo "the spacing deck marks each of its bad cases by the rules that they break, and no good case"

# The flow's stock block, its gcd design on asap7 built as installed, and the
# deck on its GDS: the rules that it breaks are those in the deck's STOCK.
STOCK_GCD = build/stock_gcd
check-metal-spacing-stock:
	mkdir -p $(STOCK_GCD)
	env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk WORK_HOME=$(abspath $(STOCK_GCD)) NUM_CORES=4 \
	  > $(STOCK_GCD)/flow.log 2>&1 || (tail $(STOCK_GCD)/flow.log; exit 1)
	$(call metal_spacing,$(STOCK_GCD)/results/asap7/gcd/base/6_final.gds,gcd,metal_spacing_stock_gcd)
