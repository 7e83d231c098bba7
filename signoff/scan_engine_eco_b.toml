# ==========================================================================
# scan_engine_eco_b.toml
# Sign-off configuration of revision B
# ==========================================================================

include = ["signoff/scan_engine.limits.toml", "signoff/scan_engine.common.toml", "signoff/scan_engine.modes.toml"]
design  = "build/eco_b/src/design.json"

# --------------------------------------------------------------------------
# Netlists and layout
# --------------------------------------------------------------------------

# The netlist of the patched RTL, and the layout that the ECO script made
# from the routed base
[files]
synth = "build/eco_b/synth/scan_engine.v"
def   = "build/eco_b/flow/final.def"
gds   = "build/eco_b/flow/final.gds"

# --------------------------------------------------------------------------
# Frozen base
# --------------------------------------------------------------------------

[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_register_file.irq_status[3]*", "u_register_file.irq_enable[3]*", "u_register_file.late_limit*", "u_register_file.walk_*",
          "u_schedule_unit.u_wait_tracker.scan_position*", "u_schedule_unit.u_wait_tracker.ended*",
          "u_schedule_unit.u_wait_tracker.threshold*", "u_schedule_unit.u_wait_tracker.ticked*",
          "u_schedule_unit.u_wait_tracker.failed*", "u_schedule_unit.u_wait_tracker.read_scanned*",
          "u_schedule_unit.u_wait_tracker.sample_scanned*"]
reason = "the change is logic only, so ports, pins, their order, the outline and the clock tree of the routed base stay; the new flops of the revision are the only new sinks, each on an existing leaf net of the core tree"

# --------------------------------------------------------------------------
# Disturbance
# --------------------------------------------------------------------------

# Instances added plus instances moved, of at most 300 by the requirements
[[goal]]
figure = "eco_instances"
value  = "cells_added + cells_moved"
max    = 300
