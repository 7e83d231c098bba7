# ============================================================================
# settings_1ghz.tcl
# Layout settings of the 1 GHz grade, over the base's
# ============================================================================

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------

# The grade keeps the base's hold margins. Its own margins from the estimate
# gap of its first layout (1 and 9 ps after the tree, 1 and 2 ps on global
# routes) cost 650 hold buffers over the base's on run 35 for no gain at
# sign-off, and the macro input gap read 9.0 ps on the first layout and
# 5.3 ps on the second, either side of the base's 6 ps.
