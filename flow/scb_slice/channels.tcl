# Logic that the placer puts into the SRAM channels takes the tracks that
# the SRAM pins need, and the mouths of the channels overflowed at global
# route. A soft partial blockage over each channel holds the placed logic
# there to a share of the rows, and leaves room for the hold buffers at the
# pins. It must be soft, because the taps and row ends under it are fixed.
set block [ord::get_db_block]
set core [$block getCoreArea]
set edges {}
set bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    lappend edges [list [$box xMax] east]
  } else {
    lappend edges [list [$box xMin] west]
  }
  set bottom [expr {min($bottom, [$box yMin])}]
}

set blocked 0
foreach edge [lsort -integer -index 0 $edges] {
  lassign $edge x side
  if {$side eq "east"} {
    set left $x
    set right [$core xMax]
    foreach other $edges {
      if {[lindex $other 1] eq "west" && [lindex $other 0] > $x} {
        set right [expr {min($right, [lindex $other 0])}]
      }
    }
    set blockage [odb::dbBlockage_create $block $left $bottom $right [$core yMax]]
    $blockage setSoft
    $blockage setMaxDensity $::env(SLICE_CHANNEL_DENSITY)
    incr blocked
  }
}
utl::info FLW 161 "$blocked SRAM channels held to $::env(SLICE_CHANNEL_DENSITY)% placement density"
