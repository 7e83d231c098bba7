# ============================================================================
# handoff_abstract.tcl
# LEF abstract of the block
# ============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)

# Every layer that the block uses is blocked over its whole outline, so no
# wire of the chip crosses it; the pins stand on top of the blockage
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
