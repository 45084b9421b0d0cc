source [file join [file dirname [info script]] layout.tcl]

set layout [scb_top_layout]
set block [ord::get_db_block]
set dbu [dict get $layout dbu]
set spine [dict get $layout spine]
set width [dict get $layout width]

# Rows stop short of the slices by the macro keep-out, which leaves the band
# under the slice pins to the router.
set row_top [expr {round(($spine - $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $row_top} {
    odb::dbRow_destroy $row
  }
}

# port bits in bus order
proc scb_top_bits {patterns} {
  set found {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string first * $pattern] < 0 ? $name eq $pattern : [string match $pattern $name]} {
        set index 0
        regexp {\[([0-9]+)\]$} $name -> index
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      error "scb_top pins: no port matches $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}

# one pin a step along an edge, from a start on the layer's track grid
proc scb_top_place_row {names side start step layer width} {
  set position $start
  foreach name $names {
    switch $side {
      west {
        set location [list 0 $position]
        set size {0.240 0.024}
      }
      east {
        set location [list $width $position]
        set size {0.240 0.024}
      }
      south {
        set location [list $position 0]
        set size {0.024 0.240}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# M4 and M5 tracks lie a quarter pitch from the die origin.
proc scb_top_track {value pitch} {
  expr {(floor($value / $pitch) + 0.25) * $pitch}
}

# Pins on the west and east edges stay inside the spine's height, so that a
# lower north edge moves none of them. Each edge is filled evenly on M4 tracks.
set m4 [dict get $layout m4_pitch]
set m5 [dict get $layout m5_pitch]
set edge_gap 1.0

# ack intake and transmit events, west
set west [scb_top_bits {
  ack_valid ack_ready ack_index* ack_cum* ack_sack_start* ack_sack_end* ack_sack_count* ack_dup
  tx_valid tx_ready tx_index* tx_seq_end* tx_op* tx_smss* tx_tag*
}]
set step [expr {floor(($spine - 2 * $edge_gap) / [llength $west] / $m4) * $m4}]
scb_top_place_row [lreverse $west] west [scb_top_track $edge_gap $m4] $step M4 $width

# retransmit requests and pipe updates, east
set east [scb_top_bits {
  rtx_valid rtx_ready rtx_index* rtx_start* rtx_length* rtx_rule3 rtx_tag*
  pipe_valid pipe_ready pipe_index* pipe_value* pipe_tag*
}]
set step [expr {floor(($spine - 2 * $edge_gap) / [llength $east] / $m4) * $m4}]
scb_top_place_row [lreverse $east] east [scb_top_track $edge_gap $m4] $step M4 $width

# South edge, on M5 tracks four apart. The clock, reset and scan enable pins
# sit at the middle, where the clock tree and the reset synchronizers start.
set south_step [expr {4 * $m5}]
set middle [expr {$width / 2}]
set core_pins [scb_top_bits {clk rst_n scan_en scan_in[16] scan_out[16]}]
scb_top_place_row $core_pins south \
  [scb_top_track [expr {$middle - [llength $core_pins] * $south_step / 2}] $m5] $south_step M5 $width

# The register block gathers the debug answers of all eight slices and
# drives the configuration of all of them, so its port sits just west of the
# clock pins, at the middle of the spine.
set reg_pins [scb_top_bits {
  mgmt_clk mgmt_rst_n scan_in[17] scan_out[17]
  reg_req reg_ack reg_write reg_error reg_addr* reg_wdata* reg_rdata*
}]
set reg_middle [expr {$width * $::env(REG_PORT_FRACTION)}]
scb_top_place_row $reg_pins south \
  [scb_top_track [expr {$reg_middle - [llength $reg_pins] * $south_step / 2}] $m5] $south_step M5 $width

# Scan chains 2i and 2i+1 enter and leave just below slice i, at the x of the
# slice's own scan pins.
set slice [[ord::get_db] findMaster scb_slice]
set index 0
foreach origin [dict get $layout origins] {
  foreach pin {scan_in[0] scan_in[1] scan_out[0] scan_out[1]} {
    set mterm [$slice findMTerm $pin]
    set box [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]
    set x [expr {$origin + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    regexp {^(\w+)\[([01])\]$} $pin -> name bit
    set top_pin "$name\[[expr {2 * $index + $bit}]\]"
    place_pin -pin_name $top_pin -layer M5 -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
  }
  incr index
}
