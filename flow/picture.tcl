# ============================================================================
# picture.tcl
# Layout picture from a DEF, drawn off screen
# ============================================================================

source flow/settings.tcl
set read_timing 0
source flow/libraries.tcl

read_def $::env(IN_DEF)

# A region in um, such as an ECO's spare square, or else the die
set area {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set area [list -area $::env(PICTURE_AREA)]
}

# The supply mesh would hide the cells
save_image -width 1200 {*}$area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(OUT_IMAGE)
