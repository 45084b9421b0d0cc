source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set view $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)

# supply pins on M9
# The chip's bumps land on the top's M9 straps, so each strap becomes a pin
# shape of its net in the abstract. The slice has no M9 and keeps its M6 pins.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set port [$block findBTerm $name]
  if {$net eq "NULL" || $port eq "NULL"} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
}

write_abstract_lef -bloat_occupied_layers $view.lef

# netlists without and with supply pins
# Fillers, taps and decaps are left out of both, as in the flow's own netlist.
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $view.v
write_verilog -include_pwr_gnd -remove_cells $physical $view.pg.v
