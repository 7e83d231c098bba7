# ============================================================================
# detail_place.tcl
# Design repair, scan enable tree and detailed placement
# ============================================================================

source flow/settings.tcl
set read_physical 0
source flow/libraries.tcl

read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The fanout bound builds the scan enable into a tree of buffers; the
# same bound splits every other wide net
set_max_fanout $scan_enable_fanout [current_design]
repair_design

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# Spares stay where they now stand, since a metal-only change counts on
# their places. The later stages' legalization would shift them to make
# room for clock and repair buffers.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "spares held in place: $fixed"

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
