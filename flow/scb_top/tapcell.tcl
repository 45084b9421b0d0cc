# Taps at most 25 um apart, against the kit's 30 um, with endcaps at the row
# ends. No row reaches a slice, so the keep-out cuts nothing.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
