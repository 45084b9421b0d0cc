source [file join [file dirname [info script]] layout.tcl]

set layout [scb_top_layout]
set block [ord::get_db_block]
set dbu [dict get $layout dbu]
set spine [dict get $layout spine]

# The slices stand in one row on the spine, u_slice0 at the west end, all in
# R0 so that their pins face the spine.
set index 0
foreach origin [dict get $layout origins] {
  set inst [$block findInst "u_slice$index"]
  if {$inst eq "NULL"} {
    error "scb_top macros: no instance u_slice$index"
  }
  if {[[$inst getMaster] getName] ne "scb_slice"} {
    error "scb_top macros: u_slice$index is a [[$inst getMaster] getName]"
  }
  $inst setOrient R0
  $inst setLocation [expr {round($origin * $dbu)}] [expr {round($spine * $dbu)}]
  $inst setPlacementStatus FIRM
  incr index
}

set blocks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr blocks
  }
}
if {$blocks != 8} {
  error "scb_top macros: $blocks hardened blocks, not 8"
}
