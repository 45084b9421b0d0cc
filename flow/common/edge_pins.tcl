# Ports by pattern, in the given order, each bus from bit 0 up.
proc ports_in_order {patterns} {
  set block [ord::get_db_block]
  set names [lmap bterm [$block getBTerms] {$bterm getName}]
  set ordered {}
  foreach pattern $patterns {
    set matched {}
    foreach name $names {
      if {[string match $pattern $name] && $name ni $ordered} {
        lappend matched $name
      }
    }
    if {[llength $matched] == 0} {
      utl::error FLW 102 "no port matches $pattern"
    }
    lappend ordered {*}[lsort -dictionary $matched]
  }
  return $ordered
}

proc track_pattern {layer} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  return [$grid getGridPatternX 0]
}

# Index of the vertical track of the layer nearest to x (um).
proc track_near {layer x} {
  lassign [track_pattern $layer] origin count pitch
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {round(($x * $units - $origin) / double($pitch))}]
}

# x spans (database units) of the supply straps on a layer, widened by margin (um).
proc strap_spans {layer margin} {
  set block [ord::get_db_block]
  set grow [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend spans [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]]
        }
      }
    }
  }
  return [lsort -unique $spans]
}

# count tracks from start, step tracks apart in direction (+1 or -1), past
# any track that a blocked span covers.
proc free_tracks {layer start direction count step blocked} {
  lassign [track_pattern $layer] origin total pitch
  set found {}
  set track $start
  while {[llength $found] < $count} {
    if {$track < 0 || $track >= $total} {
      utl::error FLW 104 "only [llength $found] of $count pins fit on the $layer tracks"
    }
    set x [expr {$origin + $track * $pitch}]
    set free 1
    foreach span $blocked {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend found $track
      incr track [expr {$direction * $step}]
    } else {
      incr track $direction
    }
  }
  return $found
}

# Places each pin on its track at the south edge.
proc place_south_pins {names layer tracks} {
  lassign [track_pattern $layer] origin total pitch
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach name $names track $tracks {
    set x [expr {($origin + $track * $pitch) / $units}]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
  }
}
