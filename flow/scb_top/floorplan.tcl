source [file join [file dirname [info script]] layout.tcl]

set layout [scb_top_layout]
set width [dict get $layout width]
set height [dict get $layout height]

# The core takes the whole die so that the M7 to M9 grid covers the slices;
# rows outside the spine are removed once they are made.
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"

puts "scb_top outline: die $width x $height um, spine [dict get $layout spine] um\
 ([dict get $layout spine_rows] rows), slice [dict get $layout slice_width] x\
 [dict get $layout slice_height] um, channel [format %.3f [dict get $layout channel]] um,\
 margin [format %.3f [dict get $layout margin]] um"
