source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set corner $::env(CORNERS)

# constraints without the driving cells
# The driving cells name the slow library and would be counted into every
# arc of the view, the clock's included, so they are left out here.
set source [open $::env(SLICE_TIMING_SDC)]
set lines [split [read $source] \n]
close $source
set sdc $::env(VIEW_DIR)/scb_slice_$corner.sdc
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

write_timing_model -library_name scb_slice_$corner -cell_name scb_slice \
  $::env(VIEW_DIR)/scb_slice_$corner.lib
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/scb_slice.lef
}
