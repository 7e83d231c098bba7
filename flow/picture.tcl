# ============================================================================
# picture.tcl
# Layout picture from a DEF, drawn off screen
# ============================================================================

source flow/settings.tcl
set read_timing 0
source flow/libraries.tcl

read_def $::env(IN_DEF)

# The supply mesh would hide the cells
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(OUT_IMAGE)
