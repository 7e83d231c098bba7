# ============================================================================
# view_corner.tcl
# Cell and macro timing views of one corner
# ============================================================================

# Sourced after settings.tcl with CORNER set to SS, TT or FF. Only this
# corner is loaded, because a session with several corners gives a
# written timing model the slow corner's clock-to-output at every corner.
set lib_dir  $platform_dir/lib/NLDM
set macros   {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set process  $::env(CORNER)

if {$process ni {SS TT FF}} {
  error "CORNER must be SS, TT or FF, not $process"
}

foreach flavor {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
}

# The macros have one typical view, which serves every corner under the
# SDC's wider derate
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
