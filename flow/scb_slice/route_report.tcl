source $::env(FLOW_COMMON)/stage_slack.tcl

report_stage_slack $::env(REPORTS_DIR)/5_global_route_slack.rpt
