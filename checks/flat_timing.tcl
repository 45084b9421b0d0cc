set name $::env(CHECK_NAME)
set failed 0

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# a block that failed to link would leave its paths out unseen
foreach path $::env(CHECK_BLOCK_PATHS) {
  if {[llength [get_cells -quiet $path/*]] == 0} {
    puts "CHECK ${name}_link - - FAIL ($path holds no cells)"
    exit 1
  }
}

# The constraints reference port budgets to the mean clock arrival only once
# the tree is built, which is the case when every level is extracted.
if {$::env(CHECK_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)

# a period given in place of the constraints' own, to see the check fail
foreach {clock period} $::env(CHECK_PERIODS) {
  set source [get_property [get_clocks $clock] sources]
  create_clock -name $clock -period $period $source
}

# parasitics, the block's once for each of its copies
if {$::env(CHECK_SPEF_TOP) ne ""} {
  read_spef $::env(CHECK_SPEF_TOP)
  foreach path $::env(CHECK_BLOCK_PATHS) {
    read_spef -path $path $::env(CHECK_SPEF_BLOCK)
  }
}
if {$::env(CHECK_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# worst paths across the hierarchy
set report $::env(CHECK_REPORT)
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report

foreach {side delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "CHECK ${name}_$side - 0 FAIL (no constrained path)"
    set failed 1
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "CHECK %s_%s %.1f 0 %s (ps, %s, from %s to %s)" $name $side $slack $verdict \
          $::env(CHECK_PARASITICS) $from $to]
}

exit $failed
