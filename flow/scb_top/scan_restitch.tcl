# The top's scan chains are stitched again once the tree stands, leaf by
# leaf. Stitched by location before the tree, neighbours in a chain often
# hung on different branches, and the derated skew between them cost about
# 2,500 hold buffer chains at the scan inputs. Here the clk registers are
# also shared out over the chains through the slices (see below).

if {[info exists ::env(KEEP_SCAN_CHAINS)] && $::env(KEEP_SCAN_CHAINS)} {
  utl::info FLW 126 "scan chains kept from the start netlist"
  return
}

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc scb_top_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind a clock pin, through clock buffers and clock gates
proc scb_top_tree_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scb_top_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# buffers left driving nothing go, until none is left
proc scb_top_sweep_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# the chain head's scan input net, behind the scan input port and its buffers
proc scb_top_head_net {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[string match BUF* $master]} {
        set next [[$cell findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      utl::error FLW 181 "scan_in\[$chain\] reaches no scan input"
    }
    set net $next
  }
}

# the slice's scan output that drives a scan output port through buffers, as
# the slice's pin and its net
proc scb_top_slice_output {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    set driver [scb_top_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock]} {
      return [list $driver $net]
    }
    if {![string match BUF* [[$cell getMaster] getName]]} {
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  utl::error FLW 185 "scan_out\[$chain\] is driven by no slice"
}

# a new buffer drives a scan output port from the last flop of its chain
proc scb_top_drive_port {chain net} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
  $buffer setLocation [$pin_box xMin] [expr {round(0.27 * $units)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
}

# a chain's flops in order, from the first SI to the last QN
proc scb_top_connect {net ordered} {
  set block [ord::get_db_block]
  foreach entry $ordered {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }
  return $net
}

# the flop behind a pin, through buffers and inverters
proc scb_top_source_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [scb_top_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} {
      return $cell
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# A chain that ends on a synchronizer stage that feeds another stage fails
# the crossing check, because that stage then also drives a scan output. The
# nearest flop before it that feeds no stage moves to the end of the chain.
proc scb_top_guard_end {chain ordered first_stages} {
  set last [expr {[llength $ordered] - 1}]
  set index $last
  while {$index >= 0 && [dict exists $first_stages [[lindex $ordered $index 0] getName]]} {
    incr index -1
  }
  if {$index == $last} {
    return $ordered
  }
  if {$index < 0} {
    utl::error FLW 188 "chain $chain holds only first stages of synchronizers"
  }
  set entry [lindex $ordered $index]
  utl::info FLW 189 "chain $chain: [[lindex $entry 0] getName] moved to the end, after [[lindex $ordered end 0] getName]"
  return [linsert [lreplace $ordered $index $index] end $entry]
}

# leaves in turn, each walked north and south in turn
proc scb_top_walk {groups} {
  set ordered {}
  set turn 0
  foreach group $groups {
    set order [expr {$turn % 2 == 0 ? "-increasing" : "-decreasing"}]
    lappend ordered {*}[lsort -real $order -index 3 $group]
    incr turn
  }
  return $ordered
}

# synchronizers
# The flops were made anew at the top when they became scan flops, so they
# belong to no module here. The module instances remain, and a flop belongs
# to the instance whose path begins its name. A module that was made unique
# keeps its source name in the property original_name.
set synchronizers [dict create]
foreach modinst [$block getModInsts] {
  set module [$modinst getMaster]
  set original [odb::dbStringProperty_find $module original_name]
  set name [expr {$original eq "NULL" ? [$module getName] : [$original getValue]}]
  if {$name eq "scb_sync"} {
    dict set synchronizers [$modinst getHierarchicalName] {}
  }
}

set chains {clk 16 mgmt_clk 17}
set members [dict create clk {} mgmt_clk {}]
set synchronizer_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set parent [string range [$inst getName] 0 [expr {[string last / [$inst getName]] - 1}]]
  if {[dict exists $synchronizers $parent]} {
    dict lappend synchronizers $parent $inst
    dict set synchronizer_flops [$inst getName] $parent
  }
  set clock_pin [$inst findITerm CLK]
  set root [scb_top_tree_root $clock_pin]
  if {![dict exists $members $root]} {
    utl::error FLW 182 "[$inst getName] is clocked by '$root', neither clk nor mgmt_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend members $root [list $inst [[$clock_pin getNet] getName] [expr {$x / $units}] [expr {$y / $units}]]
}

# first stages, those that feed a flop of their own synchronizer
set first_stages [dict create]
dict for {path flops} $synchronizers {
  set firsts {}
  foreach flop $flops {
    set source [scb_top_source_flop [$flop findITerm D]]
    if {$source ne "" && [dict exists $synchronizer_flops [$source getName]] &&
        [dict get $synchronizer_flops [$source getName]] eq $path} {
      dict set first_stages [$source getName] 1
      lappend firsts [$source getName]
    }
  }
  if {[llength $firsts] == 0} {
    utl::error FLW 187 "synchronizer $path has no first stage among [llength $flops] flops"
  }
  set leaves [lsort -unique [lmap flop $flops {[[$flop findITerm CLK] getNet] getName}]]
  utl::info FLW 190 "synchronizer $path: [llength $flops] flops on [join $leaves {, }], first stage [join $firsts {, }]"
}

# The clk registers of the top are shared out over the 17 chains of clk.
# The 16 chains through the slices each take, after the slice, the leaves
# nearest to the slice's scan output, about (N - L) / 17 flops, where N is
# the top's clk flop count and L the length of a slice chain; chain 16 keeps
# the rest. Every chain of clk is then about (16 L + N) / 17 long, and the
# longest chain sets the shift time. The segment follows the slice, so that
# every input of a slice keeps the net that the RTL gives it. Leaves that
# hold a synchronizer stay in chain 16, so that no chain through a slice
# ends on one. A slice chain holds 3,461 flops, as the slice's floorplan
# check prints.
set slice_chain 3461
set slice_chains 16

dict for {clock chain} $chains {
  set flops [dict get $members $clock]
  set head_net [scb_top_head_net $chain]
  set leaves [dict create]
  foreach entry $flops {
    dict lappend leaves [lindex $entry 1] $entry
  }

  # leaf centres
  set centres [dict create]
  set shared {}
  dict for {leaf entries} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    set synchronizer 0
    foreach entry $entries {
      set sum_x [expr {$sum_x + [lindex $entry 2]}]
      set sum_y [expr {$sum_y + [lindex $entry 3]}]
      if {[dict exists $synchronizer_flops [[lindex $entry 0] getName]]} {
        set synchronizer 1
      }
    }
    set count [llength $entries]
    dict set centres $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    if {$clock eq "clk" && !$synchronizer} {
      lappend shared $leaf
    }
  }

  # the tail segments of the slice chains
  set segments [dict create]
  set outputs [dict create]
  if {$clock eq "clk"} {
    set segment_flops [expr {int(round(([llength $flops] - $slice_chain) / double($slice_chains + 1)))}]
    set free [dict create]
    foreach leaf $shared {
      dict set free $leaf 1
    }
    set counts [dict create]
    set goals [dict create]
    for {set slice_chain_index 0} {$slice_chain_index < $slice_chains} {incr slice_chain_index} {
      lassign [scb_top_slice_output $slice_chain_index] iterm net
      dict set outputs $slice_chain_index [list $net $iterm]
      set box [$iterm getBBox]
      dict set goals $slice_chain_index [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                                              [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
      dict set counts $slice_chain_index 0
      dict set segments $slice_chain_index {}
    }
    # one leaf at a time to each chain in turn, the nearest free one
    set open 1
    while {$open && [dict size $free] > 0} {
      set open 0
      for {set index 0} {$index < $slice_chains} {incr index} {
        if {[dict get $counts $index] >= $segment_flops || [dict size $free] == 0} {
          continue
        }
        set open 1
        lassign [dict get $goals $index] goal_x goal_y
        set best ""
        set best_distance 0.0
        foreach leaf [dict keys $free] {
          lassign [dict get $centres $leaf] centre_x centre_y
          set distance [expr {abs($centre_x - $goal_x) + abs($centre_y - $goal_y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
          }
        }
        dict unset free $best
        dict lappend segments $index $best
        dict set counts $index [expr {[dict get $counts $index] + [llength [dict get $leaves $best]]}]
      }
    }
  }

  foreach entry $flops {
    [[lindex $entry 0] findITerm SI] disconnect
  }

  # each tail segment, walked from the slice to the port, ends at the port
  set taken [dict create]
  dict for {index segment} $segments {
    set rows {}
    foreach leaf $segment {
      lappend rows [list [lindex [dict get $centres $leaf] 1] $leaf]
      dict set taken $leaf 1
    }
    set groups {}
    foreach row [lsort -real -decreasing -index 0 $rows] {
      lappend groups [dict get $leaves [lindex $row 1]]
    }
    set ordered [scb_top_guard_end $index [scb_top_walk $groups] $first_stages]
    lassign [dict get $outputs $index] net iterm
    scb_top_drive_port $index [scb_top_connect $net $ordered]
    utl::info FLW 186 "chain $index: [llength $ordered] $clock flops on [llength $segment] clock nets after [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  # the chain of its own: the leaves left, west to east
  set ranked {}
  dict for {leaf entries} $leaves {
    if {![dict exists $taken $leaf]} {
      lappend ranked [list [lindex [dict get $centres $leaf] 0] $entries]
    }
  }
  set groups {}
  foreach group [lsort -real -index 0 $ranked] {
    lappend groups [lindex $group 1]
  }
  set ordered [scb_top_guard_end $chain [scb_top_walk $groups] $first_stages]
  scb_top_drive_port $chain [scb_top_connect $head_net $ordered]

  utl::info FLW 183 "chain $chain: [llength $ordered] $clock flops on [llength $groups] clock nets"
}
utl::info FLW 184 "[scb_top_sweep_buffers] buffers left without loads removed"
global_connect
