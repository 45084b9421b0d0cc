source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

write_def $::env(PLACED_DEF)

set report [open $::env(PLACED_REPORT) w]
puts $report "worst setup slack (slow) [format %.1f [worst_slack -max -corner slow]] ps"
puts $report "total negative slack (slow) [format %.1f [total_negative_slack -max -corner slow]] ps"

# East-west wires across the spine at each slice boundary, counted as the
# signal nets whose pins lie on both sides of the cut. The spine height was
# set from the count at the busiest cut.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cuts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend cuts [$box xMin] [$box xMax]
  }
}
set cuts [lsort -integer -unique $cuts]
set counts [lrepeat [llength $cuts] 0]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set index 0
  foreach cut $cuts {
    if {$west < $cut && $east > $cut} {
      lset counts $index [expr {[lindex $counts $index] + 1}]
    }
    incr index
  }
}
puts $report "spine wires planned $::env(SPINE_WIRES)"
foreach cut $cuts count $counts {
  puts $report [format "spine wires at x %8.2f um: %5d" [expr {$cut / double($dbu)}] $count]
}

close $report

# global route of the placed design, for the spine's congestion; its summary
# is in the log
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/3_top_congestion.rpt -allow_congestion -verbose

report_checks -path_delay max -corner slow -group_path_count 12 -format end >> $::env(PLACED_REPORT)
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} >> $::env(PLACED_REPORT)
