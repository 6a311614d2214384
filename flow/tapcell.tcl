# =========================================================================
#  tapcell.tcl                        well taps and row end caps
# =========================================================================

# Rows are cut a halo away from the macros, which keeps their pins reachable
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)
