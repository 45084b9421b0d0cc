source $::env(FLOW_COMMON)/stage_slack.tcl
set ::sram_buffers 0

# ungated nets of the register tree by level
# The walk follows buffers from the clock port and stops at the clock gates,
# so that no SRAM is clocked behind a gate.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set levels {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front] > 0} {
  lappend levels $front
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set front $next
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  return [list [[lindex [$box getBoxes] 0] xMin] 0]
}

# mean of early and late arrival at a clock pin
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 154 "no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# SRAM clock branch
# A trunk buffer taps the register tree and drives one buffer beside each
# SRAM clock pin. The pins sit at the north end of the SRAM edges, over
# 160 um from the nearest ungated leaf, so a leaf net would clock the SRAMs
# about 100 ps late and cost thousands of hold buffers at their inputs. The
# tap level is the one that brings the SRAMs nearest the mean arrival at the
# registers.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set trunk [odb::dbInst_create $block $buffer_master clkbuf_sram_trunk]
set trunk_net [odb::dbNet_create $block clknet_sram_trunk]
$trunk_net setSigType CLOCK
[$trunk findITerm Y] connect $trunk_net
set centre_x 0
set centre_y 0
foreach name $::clocked_srams {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] - 2 * $units}]
  if {[$sram getOrient] eq "MY"} {
    set x [expr {$x + 3 * $units}]
  } else {
    set x [expr {$x - 3 * $units - [$buffer_master getWidth]}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_[incr ::sram_buffers]"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_sram_$::sram_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set centre_x [expr {$centre_x + $x / [llength $::clocked_srams]}]
  set centre_y [expr {$centre_y + $y / [llength $::clocked_srams]}]
}

set ::clock_tree_built 1
source $::env(SLICE_TIMING_SDC)
set best_gap inf
foreach level [lrange $levels 1 end] {
  set tap ""
  set distance inf
  foreach net $level {
    lassign [driver_location $net] x y
    set far [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$far < $distance} {
      set distance $far
      set tap $net
      set tap_x $x
      set tap_y $y
    }
  }
  [$trunk findITerm A] disconnect
  [$trunk findITerm A] connect $tap
  $trunk setLocation $tap_x $tap_y
  $trunk setPlacementStatus PLACED
  estimate_parasitics -placement
  set registers [mean_clock_arrival clk slow]
  set srams 0
  foreach name $::clocked_srams {
    set srams [expr {$srams + [clock_arrival $name/clk slow] / [llength $::clocked_srams]}]
  }
  set gap [expr {$srams - $registers}]
  utl::info FLW 153 "SRAM trunk on [$tap getName]: SRAMs [format %.1f $srams] ps, registers [format %.1f $registers] ps"
  if {abs($gap) < $best_gap} {
    set best_gap [expr {abs($gap)}]
    set best [list $tap $tap_x $tap_y]
  }
}
lassign $best tap tap_x tap_y
[$trunk findITerm A] disconnect
[$trunk findITerm A] connect $tap
$trunk setLocation $tap_x $tap_y
utl::info FLW 155 "SRAM trunk on [$tap getName]"
global_connect

# timing with the tree
# scan_en is left free here, unlike in either mode's constraints, so that
# the shift paths get hold repair along with the functional ones. The
# constraints are read again for port budgets from the final tree.
source $::env(SLICE_TIMING_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_stage_slack $::env(REPORTS_DIR)/4_tree_slack.rpt
foreach name $::clocked_srams {
  report_clock_latency_at $name/clk $::env(REPORTS_DIR)/4_tree_slack.rpt
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_slack $::env(REPORTS_DIR)/4_repaired_slack.rpt
