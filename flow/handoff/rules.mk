.PHONY: handoff check-handoff check-handoff-bad

HANDOFF = build/handoff/$(REVISION)
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_SCRIPTS = $(addprefix flow/handoff/,layout_views.tcl mode_sdc.tcl timing_view.tcl manifest.py)

# parasitics
# Each corner's SPEF is the final stage's extraction with the platform's
# rules. Those rules hold one process corner, so the three files are the same,
# and they are the parasitics that the Liberty views are timed with. A new
# extraction from 6_final.odb differs from it on a few nets, and the
# sign-off's own extraction exists only after a whole sign-off run.

# $(call handoff_run,FLOW,LEVEL,SCRIPT,LOG,SETTINGS) runs one session of the flow
handoff_run = $(1) run RUN_SCRIPT=$(CURDIR)/flow/handoff/$(3) RUN_LOG_NAME_STEM=$(4) \
  LOG_DIR=$(CURDIR)/$(HANDOFF_LOGS)/$(2) REPORTS_DIR=$(CURDIR)/$(HANDOFF_LOGS)/$(2) \
  OBJECTS_DIR=$(CURDIR)/$(HANDOFF_LOGS)/$(2) HANDOFF_WORK=$(CURDIR)/$(HANDOFF_LOGS)/$(2) \
  HANDOFF_DIR=$(CURDIR)/$(HANDOFF)/$(2) $(5) > /dev/null || (tail -20 $(HANDOFF_LOGS)/$(2)/$(4).log; exit 1)

# $(call handoff_level,FLOW,LEVEL,RESULTS,SETTINGS)
# Each corner's Liberty is written in a session that loads that corner alone.
# The abstract also obstructs the level's metal and cuts beyond its outline
# (the halves of the edge rails and the supply via pads on them, the slices'
# too at the top), which the writer's bloat leaves out on the north edge.
define handoff_level
rm -rf $(HANDOFF)/$(2) $(HANDOFF_LOGS)/$(2)
mkdir -p $(HANDOFF)/$(2) $(HANDOFF_LOGS)/$(2)
$(call handoff_run,$(1),$(2),layout_views.tcl,layout,$(4))
$(HANDOFF_PYTHON) -B flow/common/abstract_edges.py $(HANDOFF)/$(2)/$(2).lef $(3)/6_final.gds $(2) $(HANDOFF)/$(2)/$(2).lef
$(call handoff_run,$(1),$(2),mode_sdc.tcl,func,HANDOFF_MODE=func HANDOFF_MODE_SDC=$(CURDIR)/constraints/$(2)_func.sdc $(4))
$(call handoff_run,$(1),$(2),mode_sdc.tcl,shift,HANDOFF_MODE=shift HANDOFF_MODE_SDC=$(CURDIR)/constraints/$(2)_shift.sdc $(4))
$(call handoff_run,$(1),$(2),timing_view.tcl,slow,CORNERS=slow HANDOFF_TIMING_SDC=$(CURDIR)/constraints/$(2)_func.sdc $(4))
$(call handoff_run,$(1),$(2),timing_view.tcl,typical,CORNERS=typical HANDOFF_TIMING_SDC=$(CURDIR)/constraints/$(2)_func.sdc $(4))
$(call handoff_run,$(1),$(2),timing_view.tcl,fast,CORNERS=fast HANDOFF_TIMING_SDC=$(CURDIR)/constraints/$(2)_func.sdc $(4))
cp $(3)/6_final.gds $(HANDOFF)/$(2)/$(2).gds
cp $(3)/6_final.def $(HANDOFF)/$(2)/$(2).def
for corner in slow typical fast; do cp $(3)/6_final.spef $(HANDOFF)/$(2)/$(2)_$$corner.spef; done
python3 flow/handoff/manifest.py --level $(2) --revision $(REVISION) --source $(3) $(HANDOFF)/$(2)
endef

handoff: $(HANDOFF)/scb_slice/MANIFEST.txt $(HANDOFF)/scb_top/MANIFEST.txt

$(HANDOFF)/scb_slice/MANIFEST.txt: $(SLICE_BUILD)/final.stamp $(HANDOFF_SCRIPTS) \
                                   constraints/scb_slice_func.sdc constraints/scb_slice_shift.sdc
	$(call handoff_level,$(ORFS_SLICE),scb_slice,$(SLICE_BUILD)/results/asap7/scb_slice/$(REVISION))

# The top is timed with the slice's views from this hand-off. Its flow
# settings name no typical libraries, since it is repaired at slow and fast.
HANDOFF_SLICE = $(CURDIR)/$(HANDOFF)/scb_slice
HANDOFF_TOP_LIBS = SCB_SLICE_LIB_SLOW=$(HANDOFF_SLICE)/scb_slice_slow.lib \
                   SCB_SLICE_LIB_FAST=$(HANDOFF_SLICE)/scb_slice_fast.lib \
                   TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(HANDOFF_SLICE)/scb_slice_typical.lib $(LIB_DIR)/fakeram_256x128.lib'

$(HANDOFF)/scb_top/MANIFEST.txt: $(TOP_BUILD)/final.stamp $(HANDOFF)/scb_slice/MANIFEST.txt $(HANDOFF_SCRIPTS) \
                                 constraints/scb_top_func.sdc constraints/scb_top_shift.sdc
	$(call handoff_level,$(ORFS_TOP),scb_top,$(TOP_BUILD)/results/asap7/scb_top/$(REVISION),$(HANDOFF_TOP_LIBS))

# reading the views back
# The check reads each Liberty with the abstract in OpenROAD and the GDS with
# KLayout's Python module, which the Python of PYTHON_EXE carries.
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)
HANDOFF_CHECK = $(HANDOFF_PYTHON) -B flow/handoff/check_handoff.py \
                --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
                --run 'openroad -exit -no_init -no_splash -threads 4'

# Every shape of a level beyond its outline lies under its abstract's
# obstructions or pins.
HANDOFF_EDGES = $(HANDOFF_PYTHON) -B flow/handoff/check_edges.py

check-handoff:
	@status=0; \
	$(HANDOFF_CHECK) --level scb_slice --dir $(HANDOFF)/scb_slice --clock clk \
	  --work $(HANDOFF_LOGS)/check/scb_slice || status=1; \
	$(HANDOFF_CHECK) --level scb_top --dir $(HANDOFF)/scb_top --clock clk --clock mgmt_clk \
	  --work $(HANDOFF_LOGS)/check/scb_top || status=1; \
	for level in scb_slice scb_top; do \
	  $(HANDOFF_EDGES) --lef $(HANDOFF)/$$level/$$level.lef --gds $(HANDOFF)/$$level/$$level.gds --cell $$level \
	    --name handoff_$$level || status=1; \
	done; \
	exit $$status

# A small block whose good views pass, then one fault at a time.
HANDOFF_BAD = build/handoff/bad
HANDOFF_BLOCK = $(HANDOFF_CHECK) --level handoff_block --clock clk --lib fast=tests/cases/handoff_block_fast.lib

check-handoff-bad:
	mkdir -p $(HANDOFF_BAD)
	$(HANDOFF_BLOCK) --lef tests/cases/handoff_block.lef --lib slow=tests/cases/handoff_block_slow.lib \
	  --work $(HANDOFF_BAD)/good --name handoff_good > $(HANDOFF_BAD)/good.out || (cat $(HANDOFF_BAD)/good.out; exit 1)
	$(HANDOFF_BLOCK) --lef tests/cases/handoff_block_truncated.lef --lib slow=tests/cases/handoff_block_slow.lib \
	  --work $(HANDOFF_BAD)/truncated --name handoff_truncated > $(HANDOFF_BAD)/truncated.out; test $$? -eq 1
	grep -q "CHECK handoff_truncated_lef_text [0-9]* - FAIL (no END handoff_block, no END LIBRARY" $(HANDOFF_BAD)/truncated.out
	grep -q "CHECK handoff_truncated_slow_read 1 0 FAIL (\[ERROR ODB-0292\]" $(HANDOFF_BAD)/truncated.out
	$(HANDOFF_BLOCK) --lef tests/cases/handoff_block.lef --lib slow=tests/cases/handoff_block_no_clock.lib \
	  --work $(HANDOFF_BAD)/no_clock --name handoff_no_clock > $(HANDOFF_BAD)/no_clock.out; test $$? -eq 1
	grep -q "CHECK handoff_no_clock_slow_clk_pin missing clock FAIL" $(HANDOFF_BAD)/no_clock.out
	grep -q "LEF pin clk has no Liberty pin" $(HANDOFF_BAD)/no_clock.out
	$(HANDOFF_BLOCK) --lef tests/cases/handoff_block.lef --lib slow=tests/cases/handoff_block_clock_arc.lib \
	  --work $(HANDOFF_BAD)/clock_arc --name handoff_clock_arc > $(HANDOFF_BAD)/clock_arc.out; test $$? -eq 1
	grep -q "CHECK handoff_clock_arc_slow_clk_arcs 1 0 FAIL (combinational from clk to ready)" $(HANDOFF_BAD)/clock_arc.out
	$(HANDOFF_PYTHON) -B tests/cases/handoff_edges_cases.py $(HANDOFF_BAD)/edges
	$(HANDOFF_EDGES) --lef $(HANDOFF_BAD)/edges/edge_block_good.lef --gds $(HANDOFF_BAD)/edges/edge_block.gds \
	  --cell edge_block --name handoff_edges_good > $(HANDOFF_BAD)/edges_good.out || (cat $(HANDOFF_BAD)/edges_good.out; exit 1)
	$(HANDOFF_EDGES) --lef $(HANDOFF_BAD)/edges/edge_block_clipped.lef --gds $(HANDOFF_BAD)/edges/edge_block.gds \
	  --cell edge_block --name handoff_edges_clipped > $(HANDOFF_BAD)/edges_clipped.out; test $$? -eq 1
	grep -q "CHECK handoff_edges_clipped_beyond_outline 3 0 FAIL (3 shapes beyond the outline of 2 x 1 um, 3 not obstructed" \
	  $(HANDOFF_BAD)/edges_clipped.out
	@echo "the hand-off check passes the small block and fails its truncated LEF, its Liberty without the clock pin and its clock arc,"
	@echo "and the edge check fails an abstract whose obstructions stop at the outline"
