# ============================================================================
# handoff_model.tcl
# Liberty timing model of the block at one corner
# ============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)
source flow/view_corner.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(IN_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set library [file rootname [file tail $::env(OUT_LIB)]]
write_timing_model -library_name $library -cell_name $design_top $::env(OUT_LIB)
