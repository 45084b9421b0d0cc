source $::env(FLOW_COMMON)/edge_pins.tcl

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# first placement
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    incr placed
  }
}
if {$placed < [llength [$block getInsts]] / 2} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# A revision that starts from the base layout's netlist keeps its chains.
if {[info exists ::env(KEEP_SCAN_CHAINS)] && $::env(KEEP_SCAN_CHAINS)} {
  utl::info FLW 125 "scan chains kept from the start netlist"
  return
}

# scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / $units}] [expr {$y / $units}]]
  }
}
set inputs [ports_in_order scan_in*]
set outputs [ports_in_order scan_out*]
set chains [llength $inputs]
if {$chains == 0 || $chains != [llength $outputs] || [llength $flops] < $chains} {
  utl::error FLW 121 "[llength $flops] scan flops for $chains scan inputs and [llength $outputs] outputs"
}

# one chain for each scan_in port
# The flops are split west to east into equal groups, and each group is
# walked in columns, north and south in turn.
set flops [lsort -real -index 1 $flops]
set size [expr {int(ceil([llength $flops] / double($chains)))}]
set columns 8

for {set chain 0} {$chain < $chains} {incr chain} {
  set group [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]

  # walk in columns
  set per_column [expr {int(ceil([llength $group] / double($columns)))}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $group [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    if {$column % 2 == 0} {
      lappend ordered {*}[lsort -real -index 2 $part]
    } else {
      lappend ordered {*}[lsort -real -decreasing -index 2 $part]
    }
  }

  # scan input to the first SI
  set input [$block findBTerm [lindex $inputs $chain]]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [lindex $inputs $chain]]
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
  set output [$block findBTerm [lindex $outputs $chain]]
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
  utl::info FLW 122 "chain $chain: [llength $ordered] flops from [lindex $inputs $chain] to [lindex $outputs $chain]"
}
