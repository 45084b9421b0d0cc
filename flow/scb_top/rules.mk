.PHONY: synth-top floorplan-top place-top cts-top route-top final-top early-top signoff-top \
        check-floorplan-top check-floorplan-top-bad feed-points check-feed-points

TOP_SOURCES = rtl/scb_pkg.sv rtl/scb_top_pkg.sv rtl/scb_sync.sv rtl/scb_clock_gate.sv \
              rtl/top_reset.sv rtl/top_ack_in.sv rtl/top_tx_in.sv rtl/top_admit.sv \
              rtl/top_merge.sv rtl/top_regs.sv rtl/scb_slice.sv rtl/scb_top.sv
TOP_SDC = constraints/scb_top_func.sdc
TOP_SYNTH = build/scb_top/synth
TOP_NETLIST = $(TOP_SYNTH)/scb_top.v
TOP_BUILD = build/scb_top$(REVISION_SUFFIX)
TOP_RESULTS = $(CURDIR)/$(TOP_BUILD)/results/asap7/scb_top/$(REVISION)
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/scb_top/$(REVISION)
TOP_PLACED_DEF = $(TOP_BUILD)/scb_top_placed.def

# slice views, from the slice's own flow
SCB_SLICE_LEF ?= $(SLICE_BUILD)/views/scb_slice.lef
SCB_SLICE_LIB_SLOW ?= $(SLICE_BUILD)/views/scb_slice_slow.lib
SCB_SLICE_LIB_FAST ?= $(SLICE_BUILD)/views/scb_slice_fast.lib
SCB_SLICE_GDS ?= $(SLICE_BUILD)/views/scb_slice.gds
TOP_SLICE_LEF = $(TOP_BUILD)/slice/scb_slice.lef

ORFS_TOP = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/scb_top/config.mk WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
           FLOW_VARIANT=$(REVISION) NUM_CORES=4 DONT_USE_CELLS='$(CELL_DONT_USE)' \
           SCB_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) SCB_SLICE_LIB_SLOW=$(abspath $(SCB_SLICE_LIB_SLOW)) \
           SCB_SLICE_LIB_FAST=$(abspath $(SCB_SLICE_LIB_FAST)) SCB_SLICE_GDS=$(abspath $(SCB_SLICE_GDS)) \
           $(TOP_FLOW_TOOL) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# synthesis
# The slice is hardened on its own, so it is a black box here.
synth-top: $(TOP_NETLIST)

$(SYNTH_STAMPS)/top_synth.sha: FORCE
	$(call content_stamp,$@,$(TOP_SOURCES) $(TOP_SDC) tools/synth.tcl)

$(TOP_NETLIST): $(SYNTH_STAMPS)/top_synth.sha
	$(call synthesize,scb_top,$(TOP_SOURCES),$(TOP_SDC),$(TOP_SYNTH),scb_slice)

# A revision other than base starts from the base layout's final netlist.
TOP_BASE_FINAL = build/scb_top/results/asap7/scb_top/base/6_final.v
TOP_START = $(if $(filter base,$(REVISION)),$(TOP_NETLIST),$(TOP_BASE_FINAL))

.PHONY: base-final-top
base-final-top:
	$(MAKE) REVISION=base final-top

ifneq ($(REVISION),base)
$(TOP_BASE_FINAL): base-final-top ;
endif

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_START)
	mkdir -p $(TOP_RESULTS)
	cmp -s $< $@ || cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(SYNTH_STAMPS)/top_synth.sha
	mkdir -p $(TOP_RESULTS)
	cmp -s $(TOP_SDC) $@ || cp $(TOP_SDC) $@

# floorplan and placement
TOP_SCRIPTS = flow/scb_top/config.mk flow/common/scan_swap.tcl \
              $(addprefix flow/scb_top/,floorplan.tcl layout.tcl macros.tcl pins.tcl pdn.tcl tapcell.tcl \
                scan_stitch.tcl port_buffers.tcl layer_rc.tcl fastroute.tcl placed_report.tcl picture.tcl) \
              $(TOP_SLICE_LEF) $(SCB_SLICE_LIB_SLOW) $(SCB_SLICE_LIB_FAST)

# The top's copy of the slice abstract. The abstract bloats its obstructions
# 0.023 um past the south and north edges, over the approach to every pin,
# and the router then finds no access point; the copy clips them to the
# outline and obstructs instead the slice's real metal and cuts beyond it,
# read from the slice's layout. The Python of PYTHON_EXE carries KLayout's
# module.
$(TOP_SLICE_LEF): $(SCB_SLICE_LEF) $(SCB_SLICE_GDS) flow/common/abstract_edges.py
	mkdir -p $(dir $@)
	$(or $(PYTHON_EXE),python3) -B flow/common/abstract_edges.py --clip $(SCB_SLICE_LEF) $(SCB_SLICE_GDS) scb_slice $@

floorplan-top: $(TOP_BUILD)/floorplan.stamp
place-top: $(TOP_BUILD)/place.stamp

# The stage stamps follow the content of their inputs, as at the slice.
$(STAMPS)/top_floorplan.sha: FORCE $(TOP_SCRIPTS)
	$(call content_stamp,$@,$(TOP_SCRIPTS))

$(STAMPS)/top_cts.sha: FORCE
	$(call content_stamp,$@,$(addprefix flow/scb_top/,cts_pre.tcl cts_post.tcl scan_restitch.tcl stage_report.tcl))

$(STAMPS)/top_route.sha: FORCE
	$(call content_stamp,$@,tools/top_branch_layers.tcl flow/scb_top/route_report.tcl)

$(STAMPS)/top_final.sha: FORCE $(SCB_SLICE_GDS)
	$(call content_stamp,$@,$(SCB_SLICE_GDS) flow/scb_top/route_picture.tcl)

$(TOP_BUILD)/floorplan.stamp: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(STAMPS)/top_floorplan.sha
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[2-6]_*
	$(ORFS_TOP) floorplan
	touch $@

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/floorplan.stamp
	rm -f $(TOP_RESULTS)/[3-6]_*
	$(ORFS_TOP) place
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scb_top/placed_report.tcl RUN_LOG_NAME_STEM=3_top_report \
	  PLACED_DEF=$(CURDIR)/$(TOP_PLACED_DEF) PLACED_REPORT=$(CURDIR)/$(TOP_REPORTS)/3_top_placed.rpt > /dev/null
	TOP_LEFS=$(abspath $(TOP_SLICE_LEF)) PLACED_DEF=$(CURDIR)/$(TOP_PLACED_DEF) PICTURE=$(CURDIR)/runs/scb_top$(REVISION_SUFFIX)_place.png \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/scb_top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1
	grep -E "GRT-(9010|9011|0018)|^M[2-7] |^Total " $(TOP_BUILD)/logs/asap7/scb_top/$(REVISION)/3_top_report.log \
	  >> $(TOP_REPORTS)/3_top_placed.rpt
	head -30 $(TOP_REPORTS)/3_top_placed.rpt
	touch $@

# clock tree, routing and the final layout
# As at the slice, each stage removes the results of the stages after it.
cts-top: $(TOP_BUILD)/cts.stamp
route-top: $(TOP_BUILD)/route.stamp
final-top: $(TOP_BUILD)/final.stamp

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/place.stamp $(STAMPS)/top_cts.sha
	rm -f $(TOP_RESULTS)/[4-6]_*
	$(ORFS_TOP) cts
	head -8 $(TOP_REPORTS)/4_repaired_slack.rpt
	touch $@

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/cts.stamp $(STAMPS)/top_route.sha
	rm -f $(TOP_RESULTS)/[5-6]_*
	$(ORFS_TOP) grt
	head -8 $(TOP_REPORTS)/5_global_route_slack.rpt
	$(ORFS_TOP) route
	touch $@

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/route.stamp $(STAMPS)/top_final.sha
	rm -f $(TOP_RESULTS)/6_*
	$(ORFS_TOP) finish
	TOP_LEFS=$(abspath $(TOP_SLICE_LEF)) ROUTED_DEF=$(TOP_RESULTS)/6_final.def PICTURE=$(CURDIR)/runs/scb_top$(REVISION_SUFFIX)_clock.png \
	  PICTURE_FINAL=$(CURDIR)/runs/scb_top$(REVISION_SUFFIX)_final.png \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/scb_top/route_picture.tcl \
	  > $(TOP_BUILD)/route_picture.log 2>&1
	touch $@

signoff-top: $(TOP_BUILD)/final.stamp
	signoff run signoff/scb_top$(REVISION_SUFFIX).toml

# feed points
# The sign-off's IR analysis feeds the top at the bumps, on the M9 straps
# that pdn.tcl lays under them. The die is eight slices at the 151.2 um pitch
# and two margins of 1.728 um.
TOP_DIE_WIDTH = 1211.76
TOP_FEED_POINTS = signoff/scb_top_feed_points.toml

feed-points:
	python3 flow/scb_top/feed_points.py --die-width $(TOP_DIE_WIDTH) --output $(TOP_FEED_POINTS)

# The committed feed points must be those that the generator writes.
check-feed-points:
	mkdir -p $(TOP_BUILD)
	python3 flow/scb_top/feed_points.py --die-width $(TOP_DIE_WIDTH) --output $(TOP_BUILD)/feed_points.toml
	cmp $(TOP_BUILD)/feed_points.toml $(TOP_FEED_POINTS)

# checks
early-top: $(if $(wildcard $(TOP_PLACED_DEF)),,$(TOP_NETLIST))
	signoff run signoff/scb_top$(REVISION_SUFFIX).toml --early $(if $(wildcard $(TOP_PLACED_DEF)),$(TOP_PLACED_DEF),$(TOP_NETLIST))

check-floorplan-top:
	python3 flow/scb_top/check_floorplan.py --config flow/scb_top/config.mk \
	  --def $(TOP_PLACED_DEF) --slice-lef $(SCB_SLICE_LEF)

# The bad top floorplan must fail the check on each of its planted faults.
check-floorplan-top-bad:
	mkdir -p $(TOP_BUILD)
	python3 flow/scb_top/check_floorplan.py --config flow/scb_top/config.mk \
	  --def tests/cases/bad_top_floorplan.def --slice-lef tests/cases/bad_top_slice.lef \
	  > $(TOP_BUILD)/bad_floorplan.out; test $$? -eq 1
	grep -q "FAIL u_slice7 crosses the east or west edge" $(TOP_BUILD)/bad_floorplan.out
	grep -q "FAIL channel between u_slice6 and u_slice7 is 24.400 um" $(TOP_BUILD)/bad_floorplan.out
	grep -q "FAIL 1 rows reach into the keep-out under the slices" $(TOP_BUILD)/bad_floorplan.out
	grep -q "FAIL pin ack_cum\[0\] is on the north edge" $(TOP_BUILD)/bad_floorplan.out
	@echo "the check fails the bad top floorplan on each planted fault"

# congestion at the end of global routing, read back from the final
# global-route database (grt_recheck.tcl); prints the last congestion table
.PHONY: grt-report-top
grt-report-top: $(TOP_BUILD)/final.stamp
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scb_top/grt_recheck.tcl RUN_LOG_NAME_STEM=9_grt_recheck > /dev/null
	sed -n '/Final congestion report/,/^Total /p' $(TOP_BUILD)/logs/asap7/scb_top/$(REVISION)/9_grt_recheck.log

# the supply straps, via stacks and cells at each gcell edge that the top's
# final global route, or a route from scratch, leaves over capacity
# (grt_edges.tcl)
.PHONY: grt-edges-top
grt-edges-top: $(TOP_BUILD)/final.stamp
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scb_top/grt_edges.tcl RUN_LOG_NAME_STEM=9_grt_edges > /dev/null
	grep -E '^(EDGE|SUMMARY|  straps|  M4|  cells)' $(TOP_BUILD)/logs/asap7/scb_top/$(REVISION)/9_grt_edges.log

# A global-route trial of the top's power grid: builds the top from its
# floorplan to global routing in a folder of its own, with a trial copy of
# pdn.tcl (PDN_TRIAL = control, no_rail_stacks or half_m5, see
# pdn_trial.py), and prints the edges over capacity of its final global route
# and of a route from scratch (grt_edges.tcl), and the stage's slack. It reads the top's netlist as the layout build
# placed it, and builds no layout that the sign-off reads.
PDN_TRIAL ?= control
TRIAL_BUILD = $(TOP_BUILD)_trial_$(PDN_TRIAL)
TRIAL_RESULTS = $(CURDIR)/$(TRIAL_BUILD)/results/asap7/scb_top/$(REVISION)
ORFS_TRIAL = $(subst WORK_HOME=$(CURDIR)/$(TOP_BUILD) ,WORK_HOME=$(CURDIR)/$(TRIAL_BUILD) ,$(subst $(TOP_RESULTS)/,$(TRIAL_RESULTS)/,$(ORFS_TOP)))

.PHONY: grt-trial-top
grt-trial-top:
	@test -f $(TOP_RESULTS)/1_2_yosys.v -a -f $(TOP_RESULTS)/1_2_yosys.sdc || \
	  (echo "FAIL build the top of revision $(REVISION) first"; exit 1)
	rm -rf $(TRIAL_BUILD)
	mkdir -p $(TRIAL_RESULTS)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TRIAL_RESULTS)/
	python3 flow/scb_top/pdn_trial.py $(PDN_TRIAL) flow/scb_top/pdn.tcl $(TRIAL_BUILD)/pdn.tcl
	for stage in floorplan place cts grt; do \
	  $(ORFS_TRIAL) PDN_TCL=$(CURDIR)/$(TRIAL_BUILD)/pdn.tcl $$stage > $(TRIAL_BUILD)/$$stage.log 2>&1 || \
	    (tail -5 $(TRIAL_BUILD)/$$stage.log; exit 1) || exit 1; \
	done
	@echo "trial $(PDN_TRIAL), revision $(REVISION):"
	$(ORFS_TRIAL) run RUN_SCRIPT=$(CURDIR)/flow/scb_top/grt_edges.tcl RUN_LOG_NAME_STEM=9_grt_edges > /dev/null
	@grep -E '^(EDGE|SUMMARY|  straps)' $(TRIAL_BUILD)/logs/asap7/scb_top/$(REVISION)/9_grt_edges.log
	@grep -h 'worst' $(TRIAL_BUILD)/reports/asap7/scb_top/$(REVISION)/5_global_route_slack.rpt | head -3
