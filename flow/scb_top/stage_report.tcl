# insertion delay of the slice at one corner, the mean of the view's
# shortest and longest clock tree paths at their first slew
proc scb_top_slice_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)}]
    if {![regexp $pattern $text -> delay]} {
      utl::error FLW 161 "no $type in $lib"
    }
    lappend delays $delay
  }
  expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}
}

proc scb_top_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 162 "no rising clk arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

# mean arrival at the top's registers less that at the slices' registers
proc scb_top_branch_gap {insertion} {
  set pins 0.0
  for {set index 0} {$index < 8} {incr index} {
    set pins [expr {$pins + [scb_top_arrival u_slice$index/clk slow] / 8.0}]
  }
  expr {[mean_clock_arrival clk slow] - $pins - $insertion}
}

proc scb_top_stage_report {report} {
  set file [open $report w]
  foreach corner {slow fast} {
    foreach delay {max min} check {setup hold} {
      puts $file [format "%s %s: worst %.1f ps, total %.1f ps" $check $corner \
        [worst_slack -$delay -corner $corner] [total_negative_slack -$delay -corner $corner]]
    }
  }

  # The slices' registers are taken to see the clock at the slice pin plus
  # the view's insertion delay.
  set views [dict create slow $::env(SCB_SLICE_LIB_SLOW) fast $::env(SCB_SLICE_LIB_FAST)]
  foreach corner {slow fast} {
    set insertion [scb_top_slice_insertion [dict get $views $corner]]
    set arrivals {}
    for {set index 0} {$index < 8} {incr index} {
      lappend arrivals [scb_top_arrival u_slice$index/clk $corner]
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set registers [mean_clock_arrival clk $corner]
    puts $file [format "clk %s: top registers %.1f ps, slice pins %.1f to %.1f ps, slice insertion %.1f ps,\
 slice registers %.1f ps" $corner $registers $earliest $latest $insertion \
      [expr {($earliest + $latest) / 2.0 + $insertion}]]
    puts $file [format "mgmt_clk %s: registers %.1f ps" $corner [mean_clock_arrival mgmt_clk $corner]]
  }
  close $file

  foreach corner {slow fast} {
    report_clock_skew -corner $corner >> $report
  }
  report_checks -path_delay max -corner slow -group_path_count 8 -format end >> $report
  report_checks -path_delay min -corner fast -group_path_count 8 -format end >> $report
  report_checks -path_delay max -corner slow -fields {slew capacitance fanout} >> $report
  report_checks -path_delay min -corner fast -fields {slew capacitance fanout} >> $report
}
