# What sits at each gcell edge over capacity at the end of the top's global
# route. Reads the final global-route database back, routes it again
# incrementally with the stage's layer settings (the state that detailed
# routing starts from) and then from scratch, and for each edge that either
# route leaves over capacity (a marker of its congestion report) prints the supply straps and via stacks, and the
# cells, inside the edge's two gcells. Prints one EDGE line per edge and a
# SUMMARY line per route; a report line that it cannot parse stops it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# edges from a congestion report file: {direction capacity usage x0 y0 x1 y1}
proc read_edges {path} {
  set edges {}
  if {![file exists $path]} {
    return $edges
  }
  set file [open $path]
  set direction ""
  set comment ""
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (\S+) congestion} $line -> direction]} {
      continue
    }
    if {[regexp {^\s*srcs:} $line]} {
      continue
    }
    if {[regexp {^\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> cap use over]} {
      set comment [list $cap $use]
      continue
    }
    if {[regexp {^\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend edges [list $direction {*}$comment $x0 $y0 $x1 $y1]
      continue
    }
    close $file
    utl::error FLW 181 "unparsed line in $path: $line"
  }
  close $file
  return $edges
}

# the straps, via stacks and cells inside the two gcells beside an edge
proc describe_edge {edge} {
  lassign $edge direction cap use x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {$direction eq "Horizontal"} {
    set box [list $x0 $y0 [expr {$x1 + $width}] $y1]
  } else {
    set box [list $x0 $y0 $x1 [expr {$y1 + $height}]]
  }
  lassign [lmap v $box {expr {round($v * $::dbu)}}] bx0 by0 bx1 by1
  set straps {}
  set stacks 0
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire xMax] <= $bx0 || [$wire xMin] >= $bx1 || [$wire yMax] <= $by0 || [$wire yMin] >= $by1} {
          continue
        }
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} {
            set via [$wire getTechVia]
          }
          if {[string match VIA45* [$via getName]]} {
            incr stacks
          }
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer in {M5 M6 M7}} {
          lappend straps "[$net getName] $layer x [um [$wire xMin]] to [um [$wire xMax]]"
        }
      }
    }
  }
  set cells [dict create]
  foreach inst [$::block getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMax] <= $bx0 || [$bbox xMin] >= $bx1 || [$bbox yMax] <= $by0 || [$bbox yMin] >= $by1} {
      continue
    }
    dict incr cells [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}]
  }
  puts "EDGE $direction at x $x0 y $y0 um (gcells [join [lmap v $box {format %.2f $v}] { }]): capacity $cap usage $use"
  puts "  straps: [expr {[llength $straps] ? [join $straps {; }] : {none}}]"
  puts "  M4 to M5 via stacks of the rails: $stacks"
  puts "  cells: [dict size $cells] masters, [join [lmap {k v} $cells {string cat $v x $k}] {, }]"
}

# The database keeps the markers of the last route that stored any, and a
# route that stores none writes those old markers into its report file. They
# are removed before each route, so that a report holds that route's alone.
proc clear_route_markers {} {
  set category [$::block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

foreach {label options} {final {-start_incremental} full {}} {
  set report $::env(REPORTS_DIR)/grt_edges_$label.rpt
  file delete $report
  clear_route_markers
  if {$label eq "final"} {
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $report
  } else {
    global_route -congestion_report_file $report
  }
  # The router writes no report file for a route without markers.
  set note [expr {[file exists $report] ? "" : " (no report file written)"}]
  set edges [read_edges $report]
  foreach edge $edges {
    describe_edge $edge
  }
  puts "SUMMARY $label route: [llength $edges] gcell edges over capacity$note"
}
