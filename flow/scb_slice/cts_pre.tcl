# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. They join the register tree once it stands.
set block [ord::get_db_block]
set ::clocked_srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend ::clocked_srams [$inst getName]
  [$inst findITerm clk] disconnect
}
utl::info FLW 151 "[llength $::clocked_srams] SRAM clock pins taken off the clock net"
