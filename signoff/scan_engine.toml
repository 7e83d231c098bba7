# ==========================================================================
# scan_engine.toml
# Sign-off configuration of the base revision
# ==========================================================================

include = ["signoff/scan_engine.limits.toml", "signoff/scan_engine.common.toml", "signoff/scan_engine.modes.toml"]
design  = "design.json"

# --------------------------------------------------------------------------
# Netlists and layout
# --------------------------------------------------------------------------

[files]
synth = "build/synth/scan_engine.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# --------------------------------------------------------------------------
# Planted faults
# --------------------------------------------------------------------------

# Resets section 80B accepts either the old or the new rank-map entry after
# a write that a core reset cuts, and must still catch an entry that is
# neither, here one whose high word was lost
[[fault]]
patch = "tests/cases/map_write_half_in_reset.patch"
fails = "bench:run/test=resets,seed=1"
