source $::env(TOP_FLOW)/stage_report.tcl

# The flow reads the constraints as written after the tree, without the
# helper that they source.
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set ::clock_tree_built 1
scb_top_stage_report $::env(REPORTS_DIR)/5_global_route_slack.rpt
