# Slack at both corners, skew and the worst paths of a stage.
proc report_stage_slack {report} {
  set file [open $report w]
  foreach corner {slow fast} {
    foreach delay {max min} check {setup hold} {
      puts $file [format "%s %s: worst %.1f ps, total %.1f ps" $check $corner \
        [worst_slack -$delay -corner $corner] [total_negative_slack -$delay -corner $corner]]
    }
  }
  close $file
  foreach corner {slow fast} {
    report_clock_latency -corner $corner >> $report
    report_clock_skew -corner $corner >> $report
  }
  report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report
  report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
  report_checks -path_delay max -corner slow -fields {slew capacitance fanout} >> $report
  report_checks -path_delay min -corner fast -fields {slew capacitance fanout} >> $report
}

proc report_clock_latency_at {pin report} {
  set file [open $report a]
  foreach corner {slow fast} {
    with_output_to_variable text [list report_arrival -scene $corner $pin]
    puts $file "$pin at $corner\n$text"
  }
  close $file
}
