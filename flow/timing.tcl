# ============================================================================
# timing.tcl
# Placed timing at the slow corner, ideal clocks
# ============================================================================

source flow/settings.tcl
set read_physical 0
source flow/libraries.tcl

read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set reports $::env(REPORT_DIR)

report_worst_slack -max -digits 1 > $reports/summary.txt
report_tns -digits 1 >> $reports/summary.txt
report_worst_slack -min -digits 1 >> $reports/summary.txt
set failing [open $reports/summary.txt a]
puts $failing "failing endpoints setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min]"
close $failing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/summary.txt

report_checks -path_delay max -group_path_count 60 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/hold.txt
report_check_types -violators -digits 1 > $reports/violators.txt
