foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)

# wires estimated from the placement, for timing before extraction
if {$::env(CHECK_SPEF) ne ""} {
  source $::env(CHECK_RC)
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
}
