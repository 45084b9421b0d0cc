source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)

# constraints without the driving cells
# The driving cells name the slow library and would be counted into every
# arc of the view, the clock's included, so they are left out here.
set source [open $::env(HANDOFF_TIMING_SDC)]
set lines [split [read $source] \n]
close $source
set sdc $::env(HANDOFF_WORK)/${design}_$corner.sdc
set file [open $sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $file $line
  }
}
close $file
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(HANDOFF_DIR)/${design}_$corner.lib
