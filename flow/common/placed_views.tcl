source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# views for the checks
write_def $::env(VIEW_DEF)
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(VIEW_NETLIST)

# setup at the slow corner
set report $::env(REPORTS_DIR)/3_placed_slack.rpt
set file [open $report w]
puts $file "worst setup slack (slow) [format %.1f [worst_slack -max -corner slow]] ps"
puts $file "total negative slack (slow) [format %.1f [total_negative_slack -max -corner slow]] ps"
puts $file "worst hold slack (fast) [format %.1f [worst_slack -min -corner fast]] ps"
close $file
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} >> $report
