add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# spine cells
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# VDD and VSS straps on M5 stand half a pitch apart. Side by side, their via
# stacks down to the rails put an M4 pad on every row edge in one column and
# pinched the spine's east-west capacity there.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.300

# M6 is kept sparse in the spine, because its tracks carry the east-west buses.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(TOP_STRAP_PITCH) -offset 0.513

# straps over slices and spine, and the mesh that carries power alone
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.8 -pitch $::env(TOP_STRAP_PITCH) -offset 2.0

# The package feeds the top on M9 alone, through two rows of bumps at
# y = 50 and 150 um, VDD at x = 31 + 100k um and VSS at x = 81 + 100k um, so
# that the plan is its own mirror image with the nets swapped. Under each
# column of bumps stand three M9 straps of one net, 2 um wide at a 6 um
# pitch, across the 16 um bump. With VDD from x = 50 um and VSS from
# x = 100 um, VSS had no column within 100 um of the west edge and dropped
# 1.89% there against 1.25% for VDD. The deck allows no M9 or M8 wider than
# 2 um (M9.W.5), and the grid builder drops an M9 strap that stands 2 um from
# one of the other net, so the nets do not share a column. M8 straps of each
# net pass under both bump rows (VSS at 47 and 147 um, VDD at 53 and 153 um),
# so that a bump's current reaches M8 at once. A pair of straps is laid VSS
# first, so the M9 nets are laid one at a time. flow/scb_top/feed_points.py
# writes the sign-off's feed points on these straps.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 4.0 -pitch 12.5 -offset 22.0
foreach shift {-6.0 0.0 6.0} {
  add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch 100.0 -offset [expr {31.0 + $shift}] -nets VDD
  add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch 100.0 -offset [expr {81.0 + $shift}] -nets VSS
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays between M6 and M7 and between M8 and M9 break the
# deck's cut spacing, so these connects take a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The slices' supply pins are their M6 straps, joined by the top's M7 straps.
define_pdn_grid -name slices -macro -cells scb_slice -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
