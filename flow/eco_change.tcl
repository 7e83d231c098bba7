# ============================================================================
# eco_change.tcl
# Gate-level change of a revision on the routed base
# ============================================================================

source flow/settings.tcl
set read_physical 0
source flow/libraries.tcl
source $::env(ECO_HOOKS)

read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Places and pin directions of the base
# ----------------------------------------------------------------------------

# Cell middles and port places in um, the direction of every library
# pin and the load limit of a tie, for the assignment of spares
set places [open $::env(OUT_PLACES) w]
puts $places "tie_loads $spare_tie_loads"
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      puts $places "pin [$master getName] [$mterm getName] [$mterm getIoType]"
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $places [format "cell %s %.3f %.3f" [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $places [format "port %s %.3f %.3f" [$bterm getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $places

# ----------------------------------------------------------------------------
# Netlist update
# ----------------------------------------------------------------------------

# The update runs on the base in this session, which writes no database.
# Its netlist holds the base cells that still serve, under their own names
# and nets, beside the cells of the change.
eco_take_netlist $::env(ECO_NETLIST)

set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
             FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_verilog -remove_cells [list $tap_master {*}$fillers] $::env(OUT_NETLIST)
