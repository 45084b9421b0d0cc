# input ports that meet logic directly
# The strip revision starts from the base revision's final netlist. Global
# placement removes its buffers, port buffers included, and port buffering
# then left tx_valid driving its logic directly, so each such port gets a
# buffer at its pin here, kept from the repairs that remove buffers later.
# The clocks and scan_en get their trees later.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getName] in {clk mgmt_clk scan_en}} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  insert_buffer -net [get_nets -of_objects [get_ports [list [$port getName]]]] \
    -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name port_buffer -net_name port_buffer
  foreach iterm [[$port getNet] getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
  utl::info FLW 191 "input [$port getName] buffered at its pin ($x, $y)"
}
