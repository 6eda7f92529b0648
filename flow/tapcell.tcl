# Taps every 14 um, and no rows in the macro keep-outs. The keep-outs are
# rounded up to whole sites and rows, as the macro placement does.
lassign $::env(MACRO_PLACE_HALO) keepout_x keepout_y
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x [expr {ceil($keepout_x / 0.46 - 1e-9) * 0.46}] \
  -halo_width_y [expr {ceil($keepout_y / 2.72 - 1e-9) * 2.72}]
