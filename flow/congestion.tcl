# ============================================================================
# congestion.tcl
# Trial global route of the placed design, for its congestion
# ============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose

write_guides $::env(REPORT_DIR)/route.guide
