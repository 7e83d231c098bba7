# ============================================================================
# export.tcl
# Netlist of a saved layout stage
# ============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)

# Taps, end caps and fillers have no function, so the netlist leaves them
# out, as the final stage's does
set fillers [list]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match "FILLER*" [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells [list $tap_master {*}$fillers] $::env(OUT_NETLIST)
