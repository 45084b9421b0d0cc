# Every DFFHQN becomes the SDFH of the same drive and threshold. The
# synthesis barred every flop without such a twin.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive threshold]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  if {$twin eq "NULL"} {
    utl::error FLW 111 "no scan twin for $name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set instance [$inst getName]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $instance]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  # SI stays open until the chains are stitched after the first placement.
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match DH* $name] || [string match DL* $name]} {
    incr left
  }
}
if {$left > 0} {
  utl::error FLW 112 "$left flops or latches have no scan twin"
}
utl::info FLW 113 "$swapped flops swapped to scan flops"
