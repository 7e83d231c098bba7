# ============================================================================
# shift_mode.tcl
# Scan shift scenes and their reports
# ============================================================================

# Sourced once the tree is built and the functional repairs are done, so
# that the repairs keep to the functional scenes
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
foreach corner [dict keys $corner_libraries] {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
set_mode func

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst slack and failing ends of each scene, with the stream input
# budgets at SS and the shift hold misses by input
proc report_scene_slacks {channel} {
  foreach scene {slow fast shift_slow shift_fast} {
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scene $scene -sort_by_slack -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
      set worst [lindex [find_timing_paths -path_delay $delay -scene $scene -sort_by_slack] 0]
      puts $channel [format "scene %-10s %s worst %7.1f failing %5d  %s" $scene $delay \
        [get_property $worst slack] [llength $paths] [get_full_name [get_property $worst endpoint]]]
    }
  }
  foreach pattern {rx_t* host_in_t* tx_tready host_out_tready} {
    set ports [get_ports $pattern -filter "direction == input"]
    set path [lindex [find_timing_paths -from $ports -path_delay max -scene slow] 0]
    puts $channel [format "input setup SS %-16s %7.1f  %s" $pattern [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    foreach scene {shift_slow shift_fast} {
      set paths [find_timing_paths -from $ports -path_delay min -scene $scene -sort_by_slack -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
      set worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "met"}]
      puts $channel [format "input hold %-10s %-16s %7s failing %5d" $scene $pattern $worst [llength $paths]]
    }
  }
  foreach scene {shift_slow shift_fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $delay -scene $scene -sort_by_slack] 0]
      if {$path eq ""} {
        puts $channel [format "scan enable %-10s %s no timed path" $scene $delay]
        continue
      }
      puts $channel [format "scan enable %-10s %s worst %7.1f  %s" $scene $delay \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
