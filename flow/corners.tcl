# ============================================================================
# corners.tcl
# Timing views at the slow and fast corners
# ============================================================================

# Sourced in place of the timing part of libraries.tcl, before any Liberty
# is read; the stage has $platform_dir from settings.tcl
set lib_dir  $platform_dir/lib/NLDM
set macros   {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set corners  {slow SS fast FF}

define_corners {*}[dict keys $corners]

# Files by corner, kept for the scenes of a second mode
set corner_libraries [dict create]
foreach {corner process} $corners {
  set files {}
  foreach flavor {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
  }

  # The macros have one typical view, which serves both corners under the
  # SDC's wider derate
  foreach macro $macros {
    lappend files $lib_dir/$macro.lib
  }

  foreach file $files {
    read_liberty -corner $corner $file
  }
  dict set corner_libraries $corner $files
}
