add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# spine cells
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300

# M6 is kept sparse in the spine, because its tracks carry the east-west buses.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(TOP_STRAP_PITCH) -offset 0.513

# straps over slices and spine, and the mesh that carries power alone
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.8 -pitch $::env(TOP_STRAP_PITCH) -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.0 -pitch 27.0 -offset 6.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.0 -pitch 54.0 -offset 10.0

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
