source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set view $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)

write_abstract_lef -bloat_occupied_layers $view.lef

# netlists without and with supply pins
# Fillers, taps and decaps are left out of both, as in the flow's own netlist.
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $view.v
write_verilog -include_pwr_gnd -remove_cells $physical $view.pg.v
