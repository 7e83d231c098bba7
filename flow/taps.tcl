# ============================================================================
# taps.tcl
# Well taps and row end caps
# ============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)

# The same cell ends every row, so each row piece beside a macro has taps
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

write_db $::env(OUT_DB)
