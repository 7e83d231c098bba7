# ============================================================================
# measure_parasitics.tcl
# Endpoint hold slack on estimates or extraction
# ============================================================================

# IN_DB      layout database (the final one, so every estimate sees the
#            same netlist)
# SDC_FILE   functional constraints
# SOURCE     estimates: the clock tree stage's placement estimate, then a
#            global route and the route stage's estimate
#            spef: SPEF_FAST read for the fast corner and SPEF_SLOW for the
#            slow one
# OUT_PREFIX tables OUT_PREFIX<name>_<FF|SS>.tsv: endpoint, class, slack_ps

source flow/measure_common.tcl
source flow/corners.tcl

if {![info exists ::env(SOURCE)] || $::env(SOURCE) ni {estimates spef}} {
  error "measure: SOURCE must be estimates or spef"
}
if {![info exists ::env(OUT_PREFIX)] || $::env(OUT_PREFIX) eq ""} { error "measure: OUT_PREFIX is not set" }
set prefix $::env(OUT_PREFIX)
file mkdir [file dirname $prefix]

read_db [measure_input IN_DB]
measure_constrain
set macros [measure_macro_masters]

proc write_both {name} {
  foreach {scene label} {fast FF slow SS} {
    measure_write_slacks $::prefix${name}_$label.tsv [measure_endpoint_slacks $scene $::macros]
  }
}

if {$::env(SOURCE) eq "estimates"} {
  # (a) The clock tree stage repairs hold on the placement estimate
  estimate_parasitics -placement
  measure_check_annotation "placement estimate"
  write_both placement

  # (b) The route stage repairs hold on global routes, routed as it does
  set_routing_layers -signal $signal_layers -clock M5-M7
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -allow_congestion
  estimate_parasitics -global_routing
  measure_check_annotation "global route estimate"
  write_both global_route
} else {
  set fast_spef [measure_input SPEF_FAST]
  set slow_spef [measure_input SPEF_SLOW]
  foreach {corner spef} [list fast $fast_spef slow $slow_spef] {
    # The timer reads names with / between levels, as both writers put it
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    if {$divider ne "/"} { error "measure: $spef has the divider '$divider', not /" }
    read_spef -corner $corner $spef
  }
  measure_check_annotation "extraction"
  if {![info exists ::env(SPEF_NAME)] || $::env(SPEF_NAME) eq ""} { error "measure: SPEF_NAME is not set" }
  write_both $::env(SPEF_NAME)
}
