source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set faults {}

# unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $::env(REPORTS_DIR)/3_unconstrained.rpt
set text [read [set file [open $::env(REPORTS_DIR)/3_unconstrained.rpt]]]
close $file
if {[regexp -nocase {unconstrained} $text]} {
  lappend faults "unconstrained endpoints, see 3_unconstrained.rpt"
}

# constraints that match nothing
# Each query of every mode's SDC is run again against the placed design.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query original_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [original_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
foreach sdc $::env(SLICE_MODE_SDCS) {
  source $sdc
}
foreach entry [lsort -unique $unmatched] {
  lappend faults "SDC query matches nothing: $entry"
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name is in [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  set grid [[ord::get_db] getTech]
  set step [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
  if {[$box xMin] % $step || [$box yMin] % $step} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_placement.rpt} message]} {
  lappend faults "placement is not legal: $message"
}

# supply pins
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open > 10} {
  lappend faults "[expr {$open - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_grid_$net.rpt} message]} {
    lappend faults "grid $net: $message"
  }
}

set report [open $::env(REPORTS_DIR)/3_check.rpt w]
foreach fault $faults {
  puts $report "FAIL $fault"
}
puts $report "[llength $faults] faults"
close $report
if {[llength $faults] > 0} {
  exit 1
}
