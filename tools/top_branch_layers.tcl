# The slice clock branch stays on M6 and M7, where its symmetric hops are
# routed alike and see the lowest resistance of the signal layers.
set branch [get_nets clknet_slice_*]
if {[llength $branch] == 0} {
  utl::error FLW 172 "no slice clock branch"
}
set_net_routing -layers M6-M7 $branch
