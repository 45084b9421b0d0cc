set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count 4

# libraries
# The first library sets the time unit, so the SRAM's comes last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers stay as written and never hold their complement, so that the
# netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all

# sources
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
  }
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_SOURCES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/$top.stages

write_netlist $out/$top.v

# reports
report_results > $out/$top.results.rpt
report_cell_usage -flat > $out/$top.cells.rpt
report_cell_usage > $out/$top.modules.rpt
report_design_area > $out/$top.area.rpt
report_checks -path_count 20 > $out/$top.timing.rpt
