# ============================================================================
# handoff_timing.tcl
# Extracted timing of one mode at one corner
# ============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)
source flow/view_corner.tcl

# The SDC finds each stream port's reference register from the mean clock
# arrival, so the parasitics come first, as in sign-off, and are read
# again after the SDC's port loads
read_spef $::env(IN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(IN_SPEF)

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set stem $::env(REPORT_STEM)
set summary [open ${stem}_summary.txt w]
puts $summary "mode $::env(MODE) corner $process"
puts $summary "spef $::env(IN_SPEF)"
close $summary

report_worst_slack -max -digits 1 >> ${stem}_summary.txt
report_tns -digits 1 >> ${stem}_summary.txt
report_worst_slack -min -digits 1 >> ${stem}_summary.txt
report_tns -min -digits 1 >> ${stem}_summary.txt

set summary [open ${stem}_summary.txt a]
puts $summary "failing endpoints setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min]"
foreach clock {core_clk fabric_clk} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack -to [get_clocks $clock]] 0]
    if {$path eq {}} {
      puts $summary [format "%-10s %s no path" $clock $delay]
      continue
    }
    puts $summary [format "%-10s %s worst %7.1f  %s to %s" $clock $delay [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $summary

report_clock_skew -digits 1 >> ${stem}_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> ${stem}_summary.txt

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > ${stem}_setup.txt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > ${stem}_hold.txt

# ----------------------------------------------------------------------------
# Constraints as timed
# ----------------------------------------------------------------------------

# Written out so that the stream ports' reference pin, which the SDC finds
# at run time from the clock tree, stands in the file by name
write_sdc ${stem}.sdc
