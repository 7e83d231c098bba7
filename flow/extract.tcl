# ============================================================================
# extract.tcl
# Parasitics of a routed DEF, as sign-off extracts them
# ============================================================================

# IN_DEF    routed layout, fill included
# OUT_SPEF  parasitics of every signal and clock net

source flow/settings.tcl
set read_timing 0
source flow/libraries.tcl

read_def $::env(IN_DEF)

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------

# The technology LEF gives the cut layers no resistance, so the extraction
# would price every via at zero. The platform's RC settings hold the kit's
# figure for each cut layer (kohm); the database takes ohm.
set tech [ord::get_db_tech]
set cuts 0
set settings [open $platform_dir/setRC.tcl]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kohm]} {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} { error "extract: no cut layer $layer in the technology" }
    $cut setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $settings
if {$cuts == 0} { error "extract: no via resistance in $platform_dir/setRC.tcl" }
puts "extract: resistance set on $cuts cut layers"

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
