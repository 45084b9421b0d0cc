# Congestion at the end of the top's global route.
# The congestion report files of the global-route stage keep the markers of
# the last route that stored any, which can be the route after the design
# repair rather than the one after hold repair. This reads the final
# global-route database back and routes it again incrementally with the
# stage's layer settings, so that the table printed last is the state that
# detailed routing starts from.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/grt_recheck.rpt -verbose
