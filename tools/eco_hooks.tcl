# ============================================================================
# eco_hooks.tcl
# Netlist update and incremental routing in laypnr
# ============================================================================

# Sourced by flow/eco.tcl. laypnr's netlist update pairs registers, macros
# and ports by name, proves which nets of the routed design still compute
# the new netlist's signals, and keeps their cells and wires. Its session
# of incremental edits opens before the update, as laypnr asks.
proc eco_take_netlist {netlist} {
  follow_edits
  update_netlist $netlist
}

# Cells that are not locked are legalized where they stand, the changed nets
# are routed globally and in detail, and the design is extracted
proc eco_place_and_route {route_args extract_args} {
  follow_edits -detailed -route_args $route_args -extract_args $extract_args
}

# A second round of edits on the routed ECO, such as a timing repair, opens
# a new session of incremental edits first
proc eco_open_edits {} {
  follow_edits
}

# A trial of edits that is taken back in full, wires and parasitics
# included, so that several candidates can be routed in one session
proc eco_begin_trial {} {
  begin_trial
}

proc eco_undo_trial {} {
  end_trial -undo
}
