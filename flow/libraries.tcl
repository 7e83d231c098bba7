# ============================================================================
# libraries.tcl
# Technology, cell and macro views at the slow corner
# ============================================================================

set lef_dir    $platform_dir/lef
set lib_dir    $platform_dir/lib/NLDM
set macros     {fakeram_256x128 fakeram_256x64 fakeram7_64x256}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

# A stage that opens a database has these already
if {![info exists read_physical] || $read_physical} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $macros {
    read_lef $lef_dir/$macro.lef
  }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

if {[info exists read_timing] && !$read_timing} {
  return
}

foreach flavor {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
