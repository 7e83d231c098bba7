# ============================================================================
# repair_margins.tcl
# Setup margins that layout repair works to
# ============================================================================

# Sourced after each read_sdc of the clock tree and routing stages. The
# margins live in the layout session only, so the constraints stay the
# specification's.

# ECO readiness
# The grant registers of the operand arbiter keep 150 ps of setup slack for
# the weighted arbiter of the first ECO. Extra setup uncertainty on their
# clock pins makes repair treat anything short of that as a miss.
set eco_grant_margin 150
set_clock_uncertainty -setup [expr {33 + $eco_grant_margin}] [get_pins {u_operand_arbiter.grant*/CLK}]
