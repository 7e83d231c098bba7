# ============================================================================
# synthesis.tcl
# Synthesis of the scan engine with gatesyn
# ============================================================================

# Called from tools.mk with the environment below
set top        $::env(TOP)
set lanes      $::env(LANES)
set out_dir    $::env(SYNTH_DIR)
set lib_dir    $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner, LVT and RVT; the first file sets the units, macros come last
foreach flavor {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# Scan flops are swapped in after the floorplan, so only flops with a scan
# twin may be used. The fractional drive cells stay out of the netlist to
# keep pin access open. No clock gates are inferred, so the ones that the
# RTL instantiates are all there are.
set_dont_use {
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
  SDF*
  DFFHQx4*
  DFFLQx4*
  DFFASRHQN*
  DHLx*
  DLLx*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers stay as written, in their own polarity, so equivalence and
# the RTL comparison pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across units but each cell keeps its unit's name
set_keep_hierarchy -all -across

# The output FIFOs hold 16 beats in flops, above the default size limit
set_memory_limit 16384

# Resets as the specification names them, for the power-up analysis
set_reset_inputs {core_rst_n fabric_rst_n}

read_rtl -top $top -parameter LANES=$lanes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.txt

write_netlist -flat -paths $out_dir/$top.v
