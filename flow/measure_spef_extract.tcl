# ============================================================================
# measure_spef_extract.tcl
# One extraction of a final layout
# ============================================================================

source flow/measure_common.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The layout tool opens its own database; OpenROAD cannot, and reads the
# DEF with the flow's views
if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
  read_db [measure_input IN_DB]
} else {
  set read_timing 0
  source flow/libraries.tcl
  read_def [measure_input IN_DEF]
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design_top} { error "measure: no block $design_top in the layout" }

# ----------------------------------------------------------------------------
# Cut resistance
# ----------------------------------------------------------------------------

# CUT_OHMS holds layer and ohm pairs; empty keeps the technology's values
set cuts [expr {[info exists ::env(CUT_OHMS)] ? $::env(CUT_OHMS) : ""}]
if {[llength $cuts] % 2} { error "measure: CUT_OHMS needs layer and value pairs: $cuts" }
foreach {name ohms} $cuts {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} { error "measure: $name is no cut layer" }
  $layer setResistance $ohms
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} { puts "measure: cut [$layer getName] [$layer getResistance] ohm" }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# MODEL_INDEX selects one model of the rules file by a named corner, as
# sign-off does; empty leaves the choice to the extractor, as the flow does
if {[info exists ::env(MODEL_INDEX)] && $::env(MODEL_INDEX) ne ""} {
  define_process_corner -ext_model_index $::env(MODEL_INDEX) X
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [measure_output OUT_SPEF]
file delete $spef
write_spef $spef
if {![file size $spef]} { error "measure: $spef is empty" }
puts "measure: wrote $spef"
