# The grid also marks its rail ends at the die edge as pin shapes. Only the
# straps of the pin layer stay, so that the level above joins the grid there.
proc keep_supply_pins {layer} {
  set block [ord::get_db_block]
  set removed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set kept 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          incr kept
        } else {
          odb::dbBox_destroy $box
          incr removed
        }
      }
    }
    if {$kept == 0} {
      utl::error FLW 141 "supply port [$bterm getName] has no pin on $layer"
    }
  }
  utl::info FLW 142 "$removed supply pin shapes off $layer removed"
}
