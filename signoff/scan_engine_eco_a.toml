# ==========================================================================
# scan_engine_eco_a.toml
# Sign-off configuration of revision A
# ==========================================================================

include = ["signoff/scan_engine.limits.toml", "signoff/scan_engine.common.toml", "signoff/scan_engine.modes.toml"]
design  = "build/eco_a/src/design.json"

# --------------------------------------------------------------------------
# Netlists and layout
# --------------------------------------------------------------------------

# The netlist of the patched RTL, and the layout that the metal-only ECO
# script made from the routed base
[files]
synth = "build/eco_a/synth/scan_engine.v"
def   = "build/eco_a/flow/final.def"
gds   = "build/eco_a/flow/final.gds"

# --------------------------------------------------------------------------
# Frozen base
# --------------------------------------------------------------------------

[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "the change is made in metal and via masks alone, on the spare cells of the routed base, so every cell keeps its master and place, taps and fillers included, and ports, pins, their order, the outline and the clock tree stay; the two new registers are spare flops, which are sinks of the base's tree already"

# --------------------------------------------------------------------------
# Disturbance
# --------------------------------------------------------------------------

# Instances added plus instances moved, of at most 300 by the requirements
[[goal]]
figure = "eco_instances"
value  = "cells_added + cells_moved"
max    = 300
