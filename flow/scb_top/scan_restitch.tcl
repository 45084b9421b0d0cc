# Scan chains 16 and 17 are stitched again once the tree stands, leaf by
# leaf. Stitched by location before the tree, neighbours in a chain often
# hung on different branches, and the derated skew between them cost about
# 2,500 hold buffer chains at the scan inputs.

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

set chains {clk 16 mgmt_clk 17}
set members [dict create clk {} mgmt_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set root [scb_top_tree_root $clock_pin]
  if {![dict exists $members $root]} {
    utl::error FLW 182 "[$inst getName] is clocked by '$root', neither clk nor mgmt_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend members $root [list $inst [[$clock_pin getNet] getName] [expr {$x / $units}] [expr {$y / $units}]]
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
dict for {clock chain} $chains {
  set flops [dict get $members $clock]
  set head_net [scb_top_head_net $chain]

  # leaves west to east, each walked north and south in turn
  set leaves [dict create]
  foreach entry $flops {
    dict lappend leaves [lindex $entry 1] $entry
  }
  set ranked {}
  dict for {leaf entries} $leaves {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 2]}]
    }
    lappend ranked [list [expr {$sum / [llength $entries]}] $entries]
  }
  set ordered {}
  set turn 0
  foreach group [lsort -real -index 0 $ranked] {
    set order [expr {$turn % 2 == 0 ? "-increasing" : "-decreasing"}]
    lappend ordered {*}[lsort -real $order -index 3 [lindex $group 1]]
    incr turn
  }

  # A chain that ends on the first stage of a synchronizer fails the crossing
  # check, so such a flop trades places with the one before it.
  if {[string match */meta* [[lindex $ordered end 0] getName]]} {
    set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
  }

  foreach entry $ordered {
    [[lindex $entry 0] findITerm SI] disconnect
  }
  set net $head_net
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

  # a new buffer drives the scan output from the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation [$pin_box xMin] [expr {round(0.27 * $units)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net

  utl::info FLW 183 "chain $chain: [llength $ordered] $clock flops on [dict size $leaves] clock nets"
}
utl::info FLW 184 "[scb_top_sweep_buffers] buffers left without loads removed"
global_connect
