# slice clock branch
# Left to the tree builder, the slices hung on a macro tree whose long hops
# were routed unevenly, and their clock pins came out 49 ps apart after global
# route. They get a symmetric binary branch instead, kept from the builder,
# which balances the top's registers against its root and the slices' own
# insertion delay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::scb_top_branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# the branch runs in the second row from the top of the spine
set rows {}
foreach row [$block getRows] {
  lappend rows [lindex [$row getOrigin] 1]
}
set rows [lsort -integer -unique $rows]
set ::scb_top_branch_y [expr {[lindex $rows end-1] / double($dbu)}]

set slice [[ord::get_db] findMaster scb_slice]
set clock_box [[lindex [[lindex [[$slice findMTerm clk] getMPins] 0] getGeometry] 0] getBox]
set clock_offset [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
set clock_net [[$block findBTerm clk] getNet]

set ::scb_top_branch_cells {}
set ::scb_top_branch_nets {}

proc scb_top_branch_buffer {name x input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master $::scb_top_branch_master
  set y $::scb_top_branch_y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round(($x - [$master getWidth] / 2.0 / $dbu) * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::scb_top_branch_cells $name
  lappend ::scb_top_branch_nets [$net getName]
  return $net
}

# from a driver at x to a buffer at target, with repeaters at equal steps
proc scb_top_branch_hop {name x target input} {
  set steps [expr {int(ceil(abs($target - $x) / 101.0))}]
  for {set step 1} {$step < $steps} {incr step} {
    set input [scb_top_branch_buffer ${name}_r$step \
      [expr {$x + ($target - $x) * $step / double($steps)}] $input]
  }
  scb_top_branch_buffer $name $target $input
}

set pins {}
for {set index 0} {$index < 8} {incr index} {
  set origin [lindex [[$block findInst u_slice$index] getLocation] 0]
  lappend pins [expr {$origin / double($dbu) + $clock_offset}]
}

# slice clock pins off the clock net
for {set index 0} {$index < 8} {incr index} {
  [[$block findInst u_slice$index] findITerm clk] disconnect
}

# root between slices 3 and 4, then halves, quarters and one leaf a slice
set middle [expr {([lindex $pins 3] + [lindex $pins 4]) / 2.0}]
set root [scb_top_branch_buffer clkbuf_slice_root $middle $clock_net]
foreach half {0 1} {
  set half_x [expr {([lindex $pins [expr {4 * $half + 1}]] + [lindex $pins [expr {4 * $half + 2}]]) / 2.0}]
  set half_net [scb_top_branch_hop clkbuf_slice_h$half $middle $half_x $root]
  foreach quarter {0 1} {
    set first [expr {4 * $half + 2 * $quarter}]
    set quarter_x [expr {([lindex $pins $first] + [lindex $pins [expr {$first + 1}]]) / 2.0}]
    set quarter_net [scb_top_branch_hop clkbuf_slice_q$half$quarter $half_x $quarter_x $half_net]
    foreach index [list $first [expr {$first + 1}]] {
      set leaf [scb_top_branch_hop clkbuf_slice_$index $quarter_x [lindex $pins $index] $quarter_net]
      [[$block findInst u_slice$index] findITerm clk] connect $leaf
    }
  }
}

set_dont_touch [get_cells $::scb_top_branch_cells]
set_dont_touch [get_nets $::scb_top_branch_nets]
utl::info FLW 171 "slice clock branch of [llength $::scb_top_branch_cells] buffers"
