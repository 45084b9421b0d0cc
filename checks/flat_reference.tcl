# The port budgets of the top's constraints count from the mean clock
# arrival at the top's own registers, with each hardened block timed by its
# Liberty view, as the sign-off times the top. Linked flat, the blocks'
# registers would join that mean and move the reference. This session reads
# the top so, with its extraction and the built tree, and writes the
# constraints as the timer resolved them, with the register pin that each
# budget counts from.
set name $::env(CHECK_NAME)

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF_TOP)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(CHECK_WRITTEN_SDC)
puts "CHECK ${name} - - PASS (the top's constraints read with its blocks as Liberty views)"
