# ============================================================================
# scan_timing.tcl
# Scan paths added to the functional constraints for repair
# ============================================================================

# Sourced after each read_sdc of the clock tree and routing stages.

# Scan enable is left free, so that the shift paths from one chain flop to
# the next get hold repair with the functional ones
unset_case_analysis [get_ports scan_en]

# The functional constraints leave the scan inputs without a hold check,
# so the shift constraints' earliest tester force, 0.5 ns after the clock
# edge (specification section 12), is added here for hold repair.
foreach bterm [[ord::get_db_block] getBTerms] {
  set port [$bterm getName]
  if {![string match {scan_in\[*} $port]} continue
  set index [scan [lindex [split $port {[]}] 1] %d]
  set clock [expr {$index < $scan_chains_core ? "core_clk" : "fabric_clk"}]
  set_input_delay -min 500 -clock $clock [get_ports $port]
}
