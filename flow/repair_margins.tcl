# ============================================================================
# repair_margins.tcl
# Setup and hold margins that layout repair works to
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

# Hold margins
# Each stage's parasitic estimate reads some short paths more kindly than
# the sign-off extraction does, macro inputs most. A stage gives hold
# repair its measured gap as extra hold uncertainty on the capture clock
# pins, registers and macros apart, and repair then works to zero, so that
# no end is padded past that gap. Zero margins restore the constraints'
# own uncertainty for the reports.
set hold_uncertainty 8

proc set_hold_margins {register_margin macro_margin} {
  set register_pins {}
  set macro_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match */clk [get_full_name $pin]]} {
      lappend macro_pins $pin
    } else {
      lappend register_pins $pin
    }
  }
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $register_margin}] $register_pins
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $macro_margin}] $macro_pins
}

# Repair aims just under zero on top of the margins. At zero or above it
# also pads ends that already meet hold narrowly.
set hold_repair_target -0.1
