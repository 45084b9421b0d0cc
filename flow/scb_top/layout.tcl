# Outline of scb_top, derived from the slice master and the technology.
#
# Spine height. Above the slices the top routes on M7 alone, which is
# vertical, so every east-west wire runs in the spine on M2, M4 and M6 and the
# spine height is set by horizontal tracks. The busiest point lies just west of
# the middle, between slice 3 and the mid-spine registers and merges. The wires
# crossing it, from the port widths of the interface description:
#
#   ACK broadcast to the mid-spine register     300 + 4 valid    304
#   transmit broadcast                            60 + 4 valid     64
#   debug read broadcast                          13 + 4 valid     17
#   retransmit words of slices 0 to 3          4 x (61 + 1)       248
#   pipe words of slices 0 to 3                4 x (44 + 1)       180
#   output credits back to slices 0 to 3       4 x 2                8
#   admission credits and sweep done, 4 to 7   4 x 2                8
#   debug answers of slices 0 to 3             4 x (32 + 1)       132
#   counter increments of slices 0 to 3        4 x 6               24
#   configuration, debug command, counts, reset, scan_en           24
#   total                                                        1009
#
# Half of the M4 and M6 capacity is counted, 0.5 x (1/0.048 + 1/0.064) = 18.2
# tracks per um, which leaves M2 to the cells and the other half to detours and
# the power grid. 1009 wires need 55.35 um, just over 205 rows of 0.27 um, so
# the spine takes 206 rows, 55.62 um.
#
# The routed top bears the count out: no slice edge is crossed by more than
# about 860 nets. What overflowed the global route was the local capacity, not the
# through wires. Where VDD and VSS straps on M5 stood side by side, their via
# stacks to the rails took an M4 track on every row edge in one gcell column,
# and the merges, the register block and the hold buffers fill their own
# gcells at the middle and under the slice pin groups. A spine of 216 or 226
# rows moved the cells no farther from the pins and overflowed as much or
# more. The spine therefore stays at 206 rows, with the VDD and VSS straps on
# M5 half a pitch apart (pdn.tcl) and a smaller reserve for the detailed
# router on M2, M4 and M6 (fastroute.tcl).

proc scb_top_layout {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]

  set slice [[ord::get_db] findMaster scb_slice]
  if {$slice eq "NULL"} {
    error "scb_top_layout: no master scb_slice is loaded"
  }
  set site NULL
  foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
      set site [$lib findSite $::env(PLACE_SITE)]
    }
  }
  set row_height [expr {[$site getHeight] / double($dbu)}]
  set site_width [expr {[$site getWidth] / double($dbu)}]

  set m4 [expr {[[$tech findLayer M4] getPitchY] / double($dbu)}]
  set m5 [expr {[[$tech findLayer M5] getPitchX] / double($dbu)}]
  set m6 [expr {[[$tech findLayer M6] getPitchY] / double($dbu)}]
  set tracks_per_um [expr {0.5 * (1.0 / $m4 + 1.0 / $m6)}]

  set rows [expr {int(ceil($::env(SPINE_WIRES) / $tracks_per_um / $row_height))}]
  set spine [expr {$rows * $row_height}]

  set slice_width [expr {[$slice getWidth] / double($dbu)}]
  set slice_height [expr {[$slice getHeight] / double($dbu)}]

  # Slices repeat at a multiple of the strap pitch, so that every slice sees
  # the same M7 straps over its own M6 supply pins. The channel then lies
  # between SLICE_CHANNEL_MIN and one strap pitch more, 12 um at most.
  set strap_pitch $::env(TOP_STRAP_PITCH)
  set pitch [expr {ceil(($slice_width + $::env(SLICE_CHANNEL_MIN)) / $strap_pitch) * $strap_pitch}]
  set channel [expr {$pitch - $slice_width}]

  # west and east margins keep the slices on the site and M5 grids
  set grid [expr {$site_width * $m5 / [scb_top_gcd $site_width $m5]}]
  set margin [expr {ceil($channel / $grid) * $grid}]

  set width [expr {2 * $margin + 8 * $slice_width + 7 * $channel}]
  set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
  set height [expr {$spine + $slice_height}]

  set origins {}
  for {set i 0} {$i < 8} {incr i} {
    lappend origins [expr {$margin + $i * $pitch}]
  }

  return [dict create \
    dbu $dbu row_height $row_height site_width $site_width \
    m4_pitch $m4 m5_pitch $m5 tracks_per_um $tracks_per_um \
    spine_rows $rows spine $spine \
    slice_width $slice_width slice_height $slice_height \
    channel $channel slice_pitch $pitch margin $margin \
    width $width height $height origins $origins]
}

proc scb_top_gcd {a b} {
  set a [expr {round($a * 1000)}]
  set b [expr {round($b * 1000)}]
  while {$b != 0} {
    set t [expr {$a % $b}]
    set a $b
    set b $t
  }
  return [expr {$a / 1000.0}]
}
