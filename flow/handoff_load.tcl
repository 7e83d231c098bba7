# ============================================================================
# handoff_load.tcl
# Reads the block's LEF and Liberty views back
# ============================================================================

source flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(IN_LEF)

set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  error "$::env(IN_LEF) holds no macro $design_top"
}

set signal_pins {}
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$terminal getName]
  }
}
puts [format "lef %-40s %s %.2f x %.2f um, %d signal pins" [file tail $::env(IN_LEF)] \
  [$master getType] [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
  [llength $signal_pins]]

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

foreach file $::env(IN_LIBS) {
  read_liberty $file
  set library [file rootname [file tail $file]]
  set cell [get_lib_cells -quiet $library/$design_top]
  if {$cell eq {}} {
    error "$file holds no cell $library/$design_top"
  }
  set missing {}
  foreach pin $signal_pins {
    if {![llength [get_lib_pins -quiet $library/$design_top/$pin]]} {
      lappend missing $pin
    }
  }
  puts [format "lib %-40s cell %s, %d pins of the LEF missing" [file tail $file] [get_full_name $cell] [llength $missing]]
  if {[llength $missing]} {
    error "$file lacks pins of the LEF: [lrange $missing 0 9]"
  }
}
