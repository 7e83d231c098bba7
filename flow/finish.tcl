# ============================================================================
# finish.tcl
# Fill, final database, netlist, parasitics and timing
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
source flow/clock_figures.tcl
source flow/parasitics.tcl

read_db $::env(IN_DB)

set reports $::env(REPORT_DIR)
file mkdir $reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, in every flavor so each gap takes its neighbours'
# implant; decap cells carry M1 shapes that can meet the routed wires, and
# the kit has no metal fill rules
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
             FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)

# Taps and fillers have no function, so the netlist leaves them out
write_verilog -remove_cells [list $tap_master {*}$fillers] $::env(OUT_NETLIST)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves both corners.
# It is the hand-off SPEF, from the sign-off extraction of the final DEF.
extract_routed $::env(OUT_DEF) $::env(OUT_SPEF) $reports/extract.log

# The SDC finds each stream port's reference register from the mean clock
# arrival, so the parasitics come first, as in sign-off. They are read again
# for the shift scenes and after the SDC's port loads.
read_spef $::env(OUT_SPEF)
set_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/shift_mode.tcl
read_spef $::env(OUT_SPEF)
check_annotation $reports/annotation.txt

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set summary $reports/final.txt
report_worst_slack -max -digits 1 > $summary
report_tns -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
set channel [open $summary a]
puts $channel "failing endpoints setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min]"
report_scene_slacks $channel
report_clock_figures {core_clk fabric_clk} {slow fast} $channel
report_macro_clocks $channel
close $channel
report_clock_skew -digits 1 >> $summary
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $summary
puts [read [set channel [open $summary]]][close $channel]

report_checks -path_delay max -scene slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -scene fast -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/final_hold.txt
