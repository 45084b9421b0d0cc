source $::env(TOP_FLOW)/stage_report.tcl
source $::env(TOP_FLOW)/scan_restitch.tcl

# timing with the tree
# The constraints are read again so that the port budgets count from the
# built tree. scan_en is left free here, unlike in either mode's
# constraints, so that the shift paths get hold repair along with the
# functional ones.
set ::clock_tree_built 1
source $::env(TOP_TIMING_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# The tree builder balances the top's registers against the slices' latest
# registers, the view's longest clock tree path, while the port budgets
# count from the mean. Buffers ahead of the slice branch make up the
# difference at the slow corner.
set insertion [scb_top_slice_insertion $::env(SCB_SLICE_LIB_SLOW)]
set gap [scb_top_branch_gap $insertion]
set step 0
set delays 0
unset_dont_touch [get_cells clkbuf_slice_root]
while {$delays < 4 && $gap > max(5.0, $step / 2)} {
  set_dont_touch [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins clkbuf_slice_root/A] \
    -buffer_name clkbuf_slice_delay -net_name clknet_slice_delay]
  estimate_parasitics -placement
  set previous $gap
  set gap [scb_top_branch_gap $insertion]
  set step [expr {$previous - $gap}]
  incr delays
}
set_dont_touch [get_cells clkbuf_slice_root]
utl::info FLW 173 [format "slice branch delayed by %d buffers, top registers %.1f ps after the slices" $delays $gap]

scb_top_stage_report $::env(REPORTS_DIR)/4_tree_slack.rpt

# Over a thousand endpoints miss hold before repair, behind the 5% clock
# derates on a tree that is half a nanosecond deep to meet the slices, so the
# repair may add more buffers than its default share of the cells.
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement
scb_top_stage_report $::env(REPORTS_DIR)/4_repaired_slack.rpt
