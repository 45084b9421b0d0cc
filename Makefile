FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

all: place-slice

# floorplan revision
# Both revisions are built from one netlist. A revision other than base has
# build folders, stage stamps and sign-off configurations of its own.
REVISION ?= base
REVISION_SUFFIX = $(if $(filter base,$(REVISION)),,_$(REVISION))

# content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# is redone when its inputs' content changes and not when their dates do.
SYNTH_STAMPS = build/stamps
STAMPS = build/stamps$(REVISION_SUFFIX)

define content_stamp
@mkdir -p $(dir $(1))
@sha256sum $(2) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

SLICE_BUILD = build/scb_slice$(REVISION_SUFFIX)

include tools/tools.mk
-include model/murphi/model.mk
-include flow/scb_top/rules.mk
include checks/checks.mk
include flow/handoff/rules.mk

.PHONY: synth-slice floorplan-slice place-slice early-slice equiv-slice \
        check-floorplan-slice check-floorplan-bad check-placed-slice check-placed-bad ci-slice \
        picture-slice picture-final-slice cts-slice route-slice final-slice views-slice signoff-slice

# cells
# Flops without a scan twin and latches are barred, and flops and clock gates
# stay LVT. Logic may take LVT or SLVT.
CELL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
                DFFHQN*_SL ICG*_SL
SLOW_LIBS = $(foreach vt,L SL,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
            $(LIB_DIR)/fakeram_256x128.lib
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# slice
SLICE_SOURCES ?= rtl/scb_pkg.sv rtl/scb_sram_256x128.sv rtl/scb_clock_gate.sv \
                 $(sort $(wildcard rtl/slice_*.sv)) rtl/scb_slice.sv
SLICE_SDC = constraints/scb_slice_func.sdc
SLICE_SYNTH = build/synth/scb_slice
SLICE_NETLIST = $(SLICE_SYNTH)/scb_slice.v
SLICE_RESULTS = $(CURDIR)/$(SLICE_BUILD)/results/asap7/scb_slice/$(REVISION)
SLICE_REPORTS = $(SLICE_BUILD)/reports/asap7/scb_slice/$(REVISION)
SLICE_PLACED_DEF = $(SLICE_BUILD)/scb_slice_placed.def
SLICE_PLACED_NETLIST = $(SLICE_BUILD)/scb_slice_placed.v

ORFS_SLICE = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/scb_slice/config.mk WORK_HOME=$(CURDIR)/$(SLICE_BUILD) \
             SLICE_BUILD=$(CURDIR)/$(SLICE_BUILD) FLOW_VARIANT=$(REVISION) \
             NUM_CORES=4 DONT_USE_CELLS='$(CELL_DONT_USE)' \
             $(FLOW_TOOL) -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

$(SYNTH_STAMPS)/slice_synth.sha: FORCE
	$(call content_stamp,$@,$(SLICE_SOURCES) $(SLICE_SDC) tools/synth.tcl)

$(STAMPS)/slice_outline.sha: FORCE
	$(call content_stamp,$@,rtl/scb_pkg.sv flow/scb_slice/outline.py flow/scb_slice/config.mk \
	  flow/scb_slice/$(REVISION).mk)

$(STAMPS)/slice_floorplan.sha: FORCE
	$(call content_stamp,$@,$(SLICE_SCRIPTS))

$(STAMPS)/slice_cts.sha: FORCE
	$(call content_stamp,$@,flow/scb_slice/cts_pre.tcl flow/scb_slice/cts_post.tcl flow/common/stage_slack.tcl)

$(STAMPS)/slice_route.sha: FORCE
	$(call content_stamp,$@,flow/scb_slice/route_report.tcl)

$(STAMPS)/slice_views.sha: FORCE
	$(call content_stamp,$@,flow/scb_slice/views.tcl)

# synthesis
synth-slice: $(SLICE_NETLIST)

$(SLICE_NETLIST): $(SYNTH_STAMPS)/slice_synth.sha
	$(call synthesize,scb_slice,$(SLICE_SOURCES),$(SLICE_SDC),$(SLICE_SYNTH))

# outline from RANGES and the cell area
$(SLICE_BUILD)/outline.mk: $(SLICE_NETLIST) $(STAMPS)/slice_outline.sha
	mkdir -p $(SLICE_BUILD)
	python3 flow/scb_slice/outline.py --netlist $(SLICE_NETLIST) --package rtl/scb_pkg.sv \
	  --config flow/scb_slice/config.mk --config flow/scb_slice/$(REVISION).mk \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) --output $@.new | tee $(SLICE_BUILD)/outline.rpt
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A revision other than base starts from the base layout's final netlist,
# which the base build makes first.
SLICE_BASE_FINAL = build/scb_slice/results/asap7/scb_slice/base/6_final.v
SLICE_START = $(if $(filter base,$(REVISION)),$(SLICE_NETLIST),$(SLICE_BASE_FINAL))

.PHONY: base-final-slice
base-final-slice:
	$(MAKE) REVISION=base final-slice

ifneq ($(REVISION),base)
$(SLICE_BASE_FINAL): base-final-slice ;
endif

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_START)
	mkdir -p $(SLICE_RESULTS)
	cmp -s $< $@ || cp $< $@

$(SLICE_RESULTS)/1_2_yosys.sdc: $(SYNTH_STAMPS)/slice_synth.sha
	mkdir -p $(SLICE_RESULTS)
	cmp -s $(SLICE_SDC) $@ || cp $(SLICE_SDC) $@

# floorplan and placement
# The flow is called with its synthesis outputs marked old, so it never
# notices a new netlist or script. Stale stages are removed here instead.
SLICE_SCRIPTS = flow/scb_slice/config.mk flow/scb_slice/$(REVISION).mk \
                $(addprefix flow/scb_slice/,macros.tcl pins.tcl layer_rc.tcl channels.tcl channels_free.tcl) \
                $(addprefix flow/common/,edge_pins.tcl pdn.tcl scan_stitch.tcl scan_swap.tcl \
                  supply_pins.tcl tapcell.tcl)

floorplan-slice: $(SLICE_BUILD)/floorplan.stamp
place-slice: $(SLICE_BUILD)/place.stamp

$(SLICE_BUILD)/floorplan.stamp: $(SLICE_BUILD)/outline.mk $(SLICE_RESULTS)/1_2_yosys.v \
                                $(SLICE_RESULTS)/1_2_yosys.sdc $(STAMPS)/slice_floorplan.sha
	rm -f $(SLICE_RESULTS)/1_synth.* $(SLICE_RESULTS)/[2-6]_*
	$(ORFS_SLICE) floorplan
	touch $@

$(SLICE_BUILD)/place.stamp: $(SLICE_BUILD)/floorplan.stamp
	rm -f $(SLICE_RESULTS)/[3-6]_*
	$(ORFS_SLICE) place
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_views.tcl RUN_LOG_NAME_STEM=3_views \
	  VIEW_DEF=$(CURDIR)/$(SLICE_PLACED_DEF) VIEW_NETLIST=$(CURDIR)/$(SLICE_PLACED_NETLIST) > /dev/null
	cat $(SLICE_REPORTS)/3_placed_slack.rpt
	touch $@

# clock tree, routing and the final layout
# Each stage removes the results of the stages after it, since the flow
# would otherwise take them as current.
cts-slice: $(SLICE_BUILD)/cts.stamp
route-slice: $(SLICE_BUILD)/route.stamp
final-slice: $(SLICE_BUILD)/final.stamp

$(SLICE_BUILD)/cts.stamp: $(SLICE_BUILD)/place.stamp $(STAMPS)/slice_cts.sha
	rm -f $(SLICE_RESULTS)/[4-6]_*
	$(ORFS_SLICE) cts
	head -4 $(SLICE_REPORTS)/4_repaired_slack.rpt
	touch $@

$(SLICE_BUILD)/route.stamp: $(SLICE_BUILD)/cts.stamp $(STAMPS)/slice_route.sha
	rm -f $(SLICE_RESULTS)/[5-6]_*
	$(ORFS_SLICE) grt
	head -4 $(SLICE_REPORTS)/5_global_route_slack.rpt
	$(ORFS_SLICE) route
	touch $@

$(SLICE_BUILD)/final.stamp: $(SLICE_BUILD)/route.stamp
	rm -f $(SLICE_RESULTS)/6_*
	$(ORFS_SLICE) finish
	touch $@

# hand-off views
# Each corner's Liberty is written in a session that loads that corner alone.
SLICE_VIEWS = $(SLICE_BUILD)/views
SLICE_VIEW_RUN = $(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/scb_slice/views.tcl \
                 VIEW_DIR=$(CURDIR)/$(SLICE_VIEWS)

views-slice: $(SLICE_VIEWS)/views.stamp

$(SLICE_VIEWS)/views.stamp: $(SLICE_BUILD)/final.stamp $(STAMPS)/slice_views.sha
	rm -rf $(SLICE_VIEWS) && mkdir -p $(SLICE_VIEWS)
	$(SLICE_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_slow CORNERS=slow VIEW_LEF=1 > /dev/null
	$(SLICE_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_typical CORNERS=typical > /dev/null
	$(SLICE_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_fast CORNERS=fast > /dev/null
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS)/scb_slice.gds
	touch $@

$(addprefix $(SLICE_VIEWS)/,scb_slice.lef scb_slice_slow.lib scb_slice_typical.lib scb_slice_fast.lib scb_slice.gds): \
  $(SLICE_VIEWS)/views.stamp ;

signoff-slice: $(SLICE_VIEWS)/views.stamp
	signoff run signoff/scb_slice$(REVISION_SUFFIX).toml

# release check
# Every layout of both revisions is built first, the strip revision from the
# base layouts. The slices' sign-off runs then go side by side, and the tops'
# after them, since the top's check of its levels reads the slice's run. The
# own checks, the pin comparison and the hand-off views follow. Each step runs
# even when an earlier one failed, and the target fails if any did.
# SIGNOFF_FLAGS takes --release, which compares the figures with
# runs/signoff.csv, or --record, which writes them.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 7

.PHONY: layouts signoff-run-slice signoff-run-top
layouts:
	$(MAKE) REVISION=base views-slice final-top
	$(MAKE) REVISION=strip views-slice final-top

# the sign-off run alone, on layouts that are built
signoff-run-slice:
	signoff run signoff/scb_slice$(REVISION_SUFFIX).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  > build/signoff_scb_slice$(REVISION_SUFFIX).log 2>&1; status=$$?; \
	  tail -3 build/signoff_scb_slice$(REVISION_SUFFIX).log; exit $$status

signoff-run-top:
	signoff run signoff/scb_top$(REVISION_SUFFIX).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  > build/signoff_scb_top$(REVISION_SUFFIX).log 2>&1; status=$$?; \
	  tail -3 build/signoff_scb_top$(REVISION_SUFFIX).log; exit $$status

.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) layouts || status=1; \
	$(MAKE) REVISION=base signoff-run-slice & base=$$!; \
	$(MAKE) REVISION=strip signoff-run-slice & strip=$$!; \
	wait $$base || status=1; wait $$strip || status=1; \
	$(MAKE) REVISION=base signoff-run-top & base=$$!; \
	$(MAKE) REVISION=strip signoff-run-top & strip=$$!; \
	wait $$base || status=1; wait $$strip || status=1; \
	$(MAKE) -k REVISION=base checks CHECK_SLICE_STAGE=final CHECK_TOP_STAGE=final || status=1; \
	$(MAKE) -k REVISION=strip checks CHECK_SLICE_STAGE=final CHECK_TOP_STAGE=final || status=1; \
	$(MAKE) -k check-pins check-ir-stack || status=1; \
	$(MAKE) REVISION=base handoff || status=1; \
	$(MAKE) REVISION=strip handoff || status=1; \
	$(MAKE) REVISION=base check-handoff || status=1; \
	$(MAKE) REVISION=strip check-handoff || status=1; \
	exit $$status

# checks
check-placed-slice: $(SLICE_BUILD)/place.stamp
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=3_check \
	  > /dev/null || (cat $(SLICE_REPORTS)/3_check.rpt; exit 1)
	cat $(SLICE_REPORTS)/3_check.rpt

# A constraint that matches no port must fail the placed-design check.
check-placed-bad: $(SLICE_BUILD)/place.stamp
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=3_check_bad \
	  SLICE_MODE_SDCS=$(CURDIR)/tests/cases/unmatched_port.sdc > /dev/null 2>&1; test $$? -ne 0
	grep -q "FAIL SDC query matches nothing: get_ports ack_window" $(SLICE_REPORTS)/3_check.rpt
	@echo "the placed-design check fails the constraint that matches nothing"

check-floorplan-slice: $(SLICE_BUILD)/place.stamp
	python3 flow/check_floorplan.py --def $(SLICE_PLACED_DEF) \
	  --config flow/scb_slice/config.mk --config flow/scb_slice/$(REVISION).mk \
	  --config $(SLICE_BUILD)/outline.mk \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef))

# The bad floorplan must fail the check on each of its planted faults.
check-floorplan-bad:
	mkdir -p $(SLICE_BUILD)
	python3 flow/check_floorplan.py --def tests/cases/bad_floorplan.def \
	  --config tests/cases/bad_floorplan.mk $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	  > $(SLICE_BUILD)/bad_floorplan.out; test $$? -eq 1
	grep -q "FAIL SRAM u_ram1 is in MX" $(SLICE_BUILD)/bad_floorplan.out
	grep -q "FAIL u_buffer lies in the 2.0 um keep-out" $(SLICE_BUILD)/bad_floorplan.out
	grep -q "FAIL pin scan_out\[0\] is not on the south edge" $(SLICE_BUILD)/bad_floorplan.out
	grep -q "FAIL pin scan_in\[0\] is on M4, not M5" $(SLICE_BUILD)/bad_floorplan.out
	grep -q "FAIL MAX_ROUTING_LAYER is M7" $(SLICE_BUILD)/bad_floorplan.out
	grep -q "FAIL u_flop2 (DFFHQNx1_ASAP7_75t_L) is no scan flop" $(SLICE_BUILD)/bad_floorplan.out
	grep -q "FAIL chain 0 from scan_in\[0\] does not end at scan_out\[0\]" $(SLICE_BUILD)/bad_floorplan.out
	grep -q "FAIL utilization" $(SLICE_BUILD)/bad_floorplan.out
	grep -q "FAIL supply pin VDD is on M7" $(SLICE_BUILD)/bad_floorplan.out
	@echo "the check fails the bad floorplan on each planted fault"

early-slice: $(SLICE_BUILD)/place.stamp
	signoff run signoff/scb_slice$(REVISION_SUFFIX).toml --early $(SLICE_PLACED_DEF)

# The last netlist of the flow by default; EQ_NETLIST=$(SLICE_NETLIST) proves the synthesized one.
EQ_NETLIST ?= $(SLICE_PLACED_NETLIST)

equiv-slice: $(if $(filter $(SLICE_PLACED_NETLIST),$(EQ_NETLIST)),$(SLICE_BUILD)/place.stamp,$(EQ_NETLIST))
	$(call prove_equal,scb_slice,$(SLICE_SOURCES),$(EQ_NETLIST),$(SLICE_SYNTH),$(SLICE_BUILD)/equivalence)

ci-slice: place-slice check-placed-bad check-placed-slice check-floorplan-slice check-floorplan-bad \
          equiv-slice early-slice

picture-slice: $(SLICE_BUILD)/place.stamp
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_PLACED_DEF) PICTURE_PNG=$(CURDIR)/runs/scb_slice$(REVISION_SUFFIX)_place.png \
	  PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)" \
	  openroad -exit -no_splash flow/common/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1

picture-final-slice: $(SLICE_BUILD)/final.stamp
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_RESULTS)/6_final.def PICTURE_PNG=$(CURDIR)/runs/scb_slice$(REVISION_SUFFIX)_final.png \
	  PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)" \
	  openroad -exit -no_splash flow/common/picture.tcl > $(SLICE_BUILD)/picture_final.log 2>&1

# reference model self-test
MODEL_TEST = build/model_test

.PHONY: model-test
model-test:
	mkdir -p $(MODEL_TEST)
	verilator --binary --timing -Wno-fatal --Mdir $(MODEL_TEST) --top-module scb_ref_test -o model_test \
	  rtl/scb_pkg.sv model/scb_ref_pkg.sv tests/scb_ref_test.sv > $(MODEL_TEST)/build.log 2>&1
	$(MODEL_TEST)/model_test > $(MODEL_TEST)/run.log 2>&1; tail -3 $(MODEL_TEST)/run.log
	grep -q "MODEL TEST PASS" $(MODEL_TEST)/run.log
