# ============================================================================
# port_report.tcl
# Stream input slacks in both modes, cell counts
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl

read_db $::env(IN_DB)

set_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/shift_mode.tcl
read_spef $::env(IN_SPEF)

set channel [open $::env(REPORT_FILE) w]

# ----------------------------------------------------------------------------
# Input paths
# ----------------------------------------------------------------------------

# Worst slack from each group of stream inputs, by mode, corner and check
puts $channel [format "%-18s %-8s %-5s %-6s %9s  %s" group mode check corner slack endpoint]
foreach pattern {rx_t* host_in_t* tx_tready host_out_tready} {
  set ports [get_ports $pattern -filter "direction == input"]
  foreach {scene delay} {slow max slow min fast min shift_slow min shift_fast min} {
    set path [lindex [find_timing_paths -from $ports -path_delay $delay -scene $scene -sort_by_slack] 0]
    set mode   [expr {[string match shift* $scene] ? "shift" : "func"}]
    set corner [expr {[string match *slow $scene] ? "SS" : "FF"}]
    set check  [expr {$delay eq "max" ? "setup" : "hold"}]
    puts $channel [format "%-18s %-8s %-5s %-6s %9.1f  %s" $pattern $mode $check $corner \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Hold buffers by the repair's names, padding by the old stage's names,
# SLVT share and cell area without taps and fillers
set hold 0
set padding 0
set slvt 0
set cells 0
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match TAPCELL* $name]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL $name]} { incr slvt }
  if {[regexp {^hold\d+$} [$inst getName]]} { incr hold }
  if {[string match shift_hold_* [$inst getName]]} { incr padding }
}
puts $channel [format "cells %d  area %.1f um2  hold buffers %d  input padding %d  SLVT %d (%.1f%%)" \
  $cells $area $hold $padding $slvt [expr {100.0 * $slvt / $cells}]]
close $channel
puts [read [set channel [open $::env(REPORT_FILE)]]][close $channel]
