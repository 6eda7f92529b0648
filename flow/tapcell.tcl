# Taps every 14 um. Rows stop 5.52 um (12 sites) and 5.44 um (two rows) short
# of each macro, not at the keep-out: the keep-outs are soft placement
# blockages, which keep the logic out, and the rows in them carry the buffers
# at the SRAM outputs and the antenna diodes at their inputs.
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x 5.52 \
  -halo_width_y 5.44
