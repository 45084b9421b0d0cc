set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $units}]
set core_top [expr {[$core yMax] / $units}]
set channel $::env(SLICE_SRAM_CHANNEL)

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set control [lsort -dictionary [lsearch -all -inline $srams *ctrl_ram*]]
set ranges [lsort -dictionary [lsearch -all -inline -not $srams *ctrl_ram*]]
if {[llength $control] != 2 || [llength $ranges] < 2} {
  utl::error FLW 101 "expected two control SRAMs and the range SRAMs, found $srams"
}

# positions from west to east
# The control pair takes the middle position (the west one of two) and the
# range pairs the others. An odd last range SRAM goes to the east end.
set pairs [expr {[llength $srams] / 2}]
set middle [expr {($pairs - 1) / 2}]
set order {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  if {$pair == $middle} {
    lappend order {*}$control
  } else {
    lappend order {*}[lrange $ranges 0 1]
    set ranges [lrange $ranges 2 end]
  }
}
lappend order {*}$ranges

set master [[$block findInst [lindex $order 0]] getMaster]
set width [expr {[$master getWidth] / $units}]
set height [expr {[$master getHeight] / $units}]

# row along the north edge
# Each pair stands MY then R0, so that both pin edges face the channel
# between them, and neighbouring pairs abut back to back. The odd SRAM is MY
# and has its channel along the east edge. Origins on the M4 track pitch put
# every SRAM pin on a track.
set y [expr {floor(($core_top - $height) / 0.048 + 1e-9) * 0.048}]
set x $core_left
set index 0
foreach name $order {
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
    set x [expr {$x + $width + $channel}]
  } else {
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    set x [expr {$x + $width}]
  }
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}
