read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
set level $::env(CHECK_LEVEL)

# abstract
set db [ord::get_db]
set master [$db findMaster $level]
if {$master eq "NULL"} {
  puts "VIEW error the LEF holds no macro $level"
  exit 1
}
set dbu [[$db getTech] getDbUnitsPerMicron]
puts "VIEW lef_size [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]"
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    puts "VIEW lef_pin [$mterm getName] [string tolower [$mterm getIoType]]"
  }
}

flush stdout

# timing view, bus members one by one
read_liberty $::env(CHECK_LIB)
set cells [get_lib_cells -quiet */$level]
if {[llength $cells] != 1} {
  puts "VIEW error the Liberty holds [llength $cells] cells named $level"
  exit 1
}
set ports [[lindex $cells 0] liberty_port_iterator]
set names {}
set declarations {}
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} continue
  set name [get_name $port]
  set direction [sta::liberty_port_direction $port]
  set range ""
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      puts "VIEW lib_pin [get_name $member] $direction"
      regexp {\[(\d+)\]$} [get_name $member] -> index
      lappend indices $index
    }
    $members finish
    set indices [lsort -integer $indices]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  } else {
    puts "VIEW lib_pin $name $direction"
  }
  set keyword [dict get {input input output output bidirect inout tristate output} $direction]
  lappend names $name
  lappend declarations "  $keyword $range$name;"
}
$ports finish

# one instance in a wrapper
set wrapper $::env(CHECK_WORK)/wrapper_$::env(CHECK_CORNER).v
set file [open $wrapper w]
puts $file "module handoff_wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  $level u_block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design handoff_wrapper
puts "VIEW linked [llength [get_cells *]]"

# clocks through the view's own tree, inputs at no slew, outputs without load
# The period is long enough for every figure to fall in the first cycle.
# Setup is given against the edge at the clock pin, so it takes the view's
# insertion delay off the setup time of its registers.
set period 10000
foreach clock $::env(CHECK_CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set main [lindex $::env(CHECK_CLOCKS) 0]
set_input_delay 0 -clock $main [all_inputs -no_clocks]
set_output_delay 0 -clock $main [all_outputs]

foreach port [all_outputs] {
  set ends [find_timing_paths -to $port -path_delay max]
  if {[llength $ends]} {
    set end [lindex $ends 0]
    set clock [get_name [get_property $end startpoint_clock]]
    puts "VIEW clock_to_output [get_name $port] $clock [sta::time_sta_ui [$end data_arrival_time]]"
  }
}
foreach port [all_inputs -no_clocks] {
  set ends [find_timing_paths -from $port -path_delay max]
  if {[llength $ends] && [[lindex $ends 0] is_check]} {
    set end [lindex $ends 0]
    set clock [get_name [get_property $end endpoint_clock]]
    puts "VIEW setup [get_name $port] $clock [expr {$period - [sta::time_sta_ui [$end slack]]}]"
  }
}
