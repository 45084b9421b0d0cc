source $::env(FLOW_COMMON)/edge_pins.tcl
source $::env(FLOW_COMMON)/supply_pins.tcl

# supply pins on the M6 straps only
keep_supply_pins M6

# Every signal pin is on M5 on the south edge, at least two tracks apart and
# off the M5 supply straps. clk takes the free track nearest the middle of
# the edge, the broadcast inputs run west from it, and control, debug,
# outputs and scan run east. The pins follow the grid, so they are placed
# once it stands.

set block [ord::get_db_block]
set die [$block getDieArea]
set units [expr {double([$block getDbUnitsPerMicron])}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]

set broadcast [ports_in_order {
  ack_valid ack_index* ack_cum* ack_sack_start* ack_sack_end* ack_sack_count* ack_dup
  tx_valid tx_index* tx_seq_end* tx_op* tx_smss* tx_tag*
}]
set others [ports_in_order {
  rst_n cfg_rule3_en scan_en scan_in*
  dbg_valid dbg_index* dbg_word* dbg_lane*
  dbg_rdata_valid dbg_rdata* dbg_ack_closed dbg_ack_cum dbg_tx_closed dbg_block_ignored*
  credit_return credit_ready
  rtx_valid rtx_index* rtx_start* rtx_length* rtx_rule3 rtx_tag* credit_rtx
  pipe_valid pipe_index* pipe_value* pipe_tag* credit_pipe
  scan_out*
}]
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
set total [expr {[llength $broadcast] + 1 + [llength $others]}]
if {$total != $signals} {
  utl::error FLW 103 "the pin order holds $total of $signals signal ports"
}

set layer $::env(SLICE_PIN_LAYER)
lassign [track_pattern $layer] origin count pitch
set step [expr {round($::env(SLICE_PIN_PITCH) * $units / $pitch)}]
set blocked [strap_spans $layer 0.06]

set clock [lindex [free_tracks $layer [track_near $layer $middle] 1 1 $step $blocked] 0]
set west [free_tracks $layer [expr {$clock - $step}] -1 [llength $broadcast] $step $blocked]
set east [free_tracks $layer [expr {$clock + $step}] 1 [llength $others] $step $blocked]

place_south_pins [lreverse $broadcast] $layer $west
place_south_pins clk $layer [list $clock]
place_south_pins $others $layer $east
