# Chain 16 takes every clk register of the top and chain 17 every mgmt_clk
# register. Each chain is walked west to east in columns, north and south in
# turn, from its scan_in to its scan_out.

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# first placement
set placed 0
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
if {$placed < $cells / 2} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# A revision that starts from the base layout's netlist keeps its chains.
if {[info exists ::env(KEEP_SCAN_CHAINS)] && $::env(KEEP_SCAN_CHAINS)} {
  utl::info FLW 125 "scan chains kept from the start netlist"
  return
}

# the clock port behind a clock pin, through the clock gates
proc scb_top_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      return ""
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

set domains {clk 16 mgmt_clk 17}
set members [dict create clk {} mgmt_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [scb_top_clock_root [$inst findITerm CLK]]
  if {![dict exists $members $root]} {
    utl::error FLW 141 "[$inst getName] is clocked by '$root', neither clk nor mgmt_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend members $root [list $inst [expr {$x / $units}] [expr {$y / $units}]]
}

dict for {clock chain} $domains {
  set flops [lsort -real -index 1 [dict get $members $clock]]
  if {[llength $flops] == 0} {
    utl::error FLW 142 "no scan flop on $clock for chain $chain"
  }

  # walk in columns of about 20 um
  set west [lindex $flops 0 1]
  set east [lindex $flops end 1]
  set columns [expr {max(1, int(ceil(($east - $west) / 20.0)))}]
  set per_column [expr {int(ceil([llength $flops] / double($columns)))}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $flops [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    if {$column % 2 == 0} {
      lappend ordered {*}[lsort -real -index 2 $part]
    } else {
      lappend ordered {*}[lsort -real -decreasing -index 2 $part]
    }
  }

  # A chain that ends on the first stage of a synchronizer fails the crossing
  # check, so such a flop trades places with the one before it.
  if {[string match */meta* [[lindex $ordered end 0] getName]]} {
    set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
  }

  # scan input to the first SI
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }

  # QN of each flop to SI of the next
  foreach entry $ordered {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }

  # last QN to the scan output, whose tie cell goes
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old [$output getNet]
  $output disconnect
  $output connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  utl::info FLW 143 "chain $chain: [llength $ordered] $clock flops from scan_in\[$chain\] to scan_out\[$chain\]"
}
