# ============================================================================
# export.tcl
# Netlist of a saved layout stage
# ============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)

# Taps and end caps have no function, so the netlist leaves them out
write_verilog -remove_cells [list $tap_master] $::env(OUT_NETLIST)
