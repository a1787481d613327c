# TAPS AND END CAPS
# Rows are cut CIE_MACRO_HALO around every macro, so the macro halos hold
# no cells.
tapcell \
  -distance $::env(CIE_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(CIE_MACRO_HALO) \
  -halo_width_y $::env(CIE_MACRO_HALO)

