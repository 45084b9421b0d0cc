proc check_line {name value limit verdict note} {
  puts [format "CHECK %s %s %s %s (%s)" $name $value $limit $verdict $note]
  if {$verdict ne "PASS"} {
    set ::check_failed 1
  }
}

set check_failed 0
set name $::env(CHECK_NAME)

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted"
} else {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# latency of each flop's rising clock edge, midway between early and late
# Clock pins of macros are no sinks of the flop tree, so they are listed apart.
set latency [dict create]
set macro_latency [dict create]
set report [open $::env(CHECK_REPORT) w]
puts $report "clock pin latency_ps early_ps late_ps"
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    continue
  }
  set mid [expr {($early + $late) / 2.0}]
  set instance [get_property $pin instance]
  if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
    dict set macro_latency $clock [get_full_name $instance] $mid
  } else {
    dict set latency $clock [get_full_name $instance] $mid
  }
  puts $report [format "%s %s %.2f %.2f %.2f" $clock [get_full_name $pin] $mid $early $late]
}
close $report

if {[dict size $latency] == 0} {
  check_line ${name}_latency - - FAIL "no register has a clock arrival"
  exit 1
}

# registers on port paths
set port_flops [dict create]
set ends [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
            [get_fanin -to [all_outputs] -startpoints_only -flat]]
foreach pin $ends {
  if {![catch {get_property $pin instance} instance]} {
    dict set port_flops [get_full_name $instance] 1
  }
}

# insertion delay and skew for each clock
dict for {clock pins} $latency {
  set period [get_property [get_clocks $clock] period]
  set bound [expr {$::env(CHECK_SKEW_SHARE) / 100.0 * $period}]
  set values [dict values $pins]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set skew [expr {$high - $low}]
  set verdict [expr {$skew <= $bound ? "PASS" : "FAIL"}]
  check_line ${name}_${clock}_insertion_min [format %.1f $low] - PASS \
    "ps, [llength $values] flops, parasitics $parasitics"
  check_line ${name}_${clock}_insertion_max [format %.1f $high] - PASS "ps"
  check_line ${name}_${clock}_skew [format %.1f $skew] [format %.1f $bound] $verdict \
    "ps, $::env(CHECK_SKEW_SHARE)% of the [format %g $period] ps period"
  if {[dict exists $macro_latency $clock]} {
    set macro_values [dict values [dict get $macro_latency $clock]]
    check_line ${name}_${clock}_macro_insertion \
      [format %.1f-%.1f [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]] - PASS \
      "ps, [llength $macro_values] macro clock pins, not counted in the skew"
  }

  # port registers against their mean
  set spread {}
  foreach {instance value} $pins {
    if {[dict exists $port_flops $instance]} {
      lappend spread $value
    }
  }
  if {[llength $spread] == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$spread] / double([llength $spread])}]
  set worst 0.0
  foreach value $spread {
    set worst [expr {max($worst, abs($value - $mean))}]
  }
  set port_bound [expr {max($::env(CHECK_PORT_SHARE) / 100.0 * $period, $::env(CHECK_PORT_FLOOR))}]
  set verdict [expr {$worst <= $port_bound ? "PASS" : "FAIL"}]
  check_line ${name}_${clock}_port_spread [format %.1f $worst] [format %.1f $port_bound] $verdict \
    "ps from the mean of [format %.1f $mean] ps over [llength $spread] port registers"
}

exit $check_failed
