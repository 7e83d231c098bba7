# ============================================================================
# clock_tree.tcl
# Clock insertion delay and skew on the routed layout
# ============================================================================

source flow/settings.tcl
set read_physical 0
source flow/libraries.tcl
source flow/clock_figures.tcl

# ----------------------------------------------------------------------------
# Routed layout at the slow corner
# ----------------------------------------------------------------------------

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(IN_SPEF)

# Only the slow libraries are read, so the one scene is the slow corner
set scene [get_name [get_scenes]]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set limits   {core_clk {350 80} fabric_clk {}}
set failures 0

# Latencies are taken midway between early and late, so the derates do not
# count as skew; the clock port's own driver is included
foreach {clock limit} $limits {
  set latencies [clock_sink_latencies $clock $scene]
  if {![llength $latencies]} {
    puts "$clock: cannot run: no propagated sinks"
    exit 1
  }
  foreach pin [dict keys $latencies] { set reached($pin) $clock }
  set values [lsort -real [dict values $latencies]]
  set insertion [lindex $values end]
  set skew [expr {[lindex $values end] - [lindex $values 0]}]
  set macros [llength [lmap pin [dict keys $latencies] { if {![string match */clk $pin]} continue; set pin }]]
  set sinks [format "(%d sinks, %d of them macros)" [llength $values] $macros]
  if {[llength $limit]} {
    lassign $limit insertion_limit skew_limit
    set insertion_ok [expr {$insertion <= $insertion_limit}]
    set skew_ok [expr {$skew <= $skew_limit}]
    puts [format "%-10s insertion delay  %6.1f ps  limit %3d ps  %s  %s" $clock $insertion $insertion_limit \
      [expr {$insertion_ok ? "pass" : "FAIL"}] $sinks]
    puts [format "%-10s skew             %6.1f ps  limit %3d ps  %s" $clock $skew $skew_limit \
      [expr {$skew_ok ? "pass" : "FAIL"}]]
    incr failures [expr {!$insertion_ok + !$skew_ok}]
  } else {
    puts [format "%-10s insertion delay  %6.1f ps  no limit  %s" $clock $insertion $sinks]
    puts [format "%-10s skew             %6.1f ps  no limit" $clock $skew]
  }
}

# A register that neither clock reaches would be missing from the figures
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
  if {![info exists reached([get_full_name $pin])]} { incr unclocked }
}
puts [format "%-10s unclocked sinks  %6d     limit   0     %s" all $unclocked [expr {$unclocked ? "FAIL" : "pass"}]]
incr failures [expr {$unclocked > 0}]

exit [expr {$failures > 0}]
