# Synthesis is gatesyn, place and route is laypnr on OpenROAD-flow-scripts,
# equivalence is eqcheck.

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

comma = ,
space = $(empty) $(empty)

# the flow's own variables that select the router
FLOW_TOOL = OPENROAD_EXE=$(LAYPNR)

# The top's global route keeps the slice clock branch to its layers by a
# hook that uses the router's own commands.
TOP_FLOW_TOOL = $(FLOW_TOOL) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/top_branch_layers.tcl

# runs a layout script: $(call pnr_script,SCRIPT,LOG)
pnr_script = $(LAYPNR) -exit -no_init $(1) > $(2) 2>&1

# $(call synthesize,TOP,SOURCES,SDC,OUT,BLACKBOXES)
define synthesize
@mkdir -p $(4)
@echo "synthesis of $(1), log in $(4)/$(1).log"
@SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
SYNTH_BLACKBOXES='$(5)' SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_DONT_USE='$(CELL_DONT_USE)' \
$(GATESYN) tools/synth.tcl > $(4)/$(1).log 2>&1 || (tail -20 $(4)/$(1).log; exit 1)
@grep -E 'FLOW-040|SDC-002' $(4)/$(1).log || true
endef

# Proves a netlist equal to the RTL: $(call prove_equal,TOP,SOURCES,NETLIST,SYNTH_DIR,WORK_DIR).
# scan_en is held low and scan_out is taken off both sides, since the chains
# exist in the netlist alone. The checker refuses paths through links, so it
# runs in the physical folder with its inputs one folder below.
define prove_equal
@rm -rf $(5) && mkdir -p $(5)/ref $(5)/net
@echo "equivalence of $(3) with the RTL of $(1), log in $(5)/eqcheck.log"
@$(GATESYN) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
  -o $(5)/ref/ref.v --findings $(5)/ref/findings.txt $(2) > $(5)/ref.log 2>&1 || (tail $(5)/ref.log; exit 1)
@python3 flow/common/drop_port.py $(3) $(1) scan_out $(5)/net/net.v
@cp -r $(4)/$(1).stages $(5)/st
@( echo "input_paths:"; \
   echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
   echo "  - ['net/net.v', 'ref/ref.v.boxes']"; \
   echo "verilog_design1_top: '$(1)'"; \
   echo "verilog_design2_top: '$(1)'"; \
   echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
   echo "mode: replace"; \
   echo "golden_x: free"; \
   echo "coarse_cells: true"; \
   echo "clock: ['clk']"; \
   echo "constants: {scan_en: 0}"; \
   echo "hints: ['st']"; \
   echo "threads: 4"; \
   echo "budget_wall_s: 1500" ) > $(5)/job.yaml
@cd -P $(5) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || (tail -5 eqcheck.log; exit 1)
@tail -2 $(5)/eqcheck.log
endef
