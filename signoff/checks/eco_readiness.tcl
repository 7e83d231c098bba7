# ============================================================================
# eco_readiness.tcl
# Grant cone slack and free area kept for the ECOs
# ============================================================================

source flow/settings.tcl
set read_physical 0
source flow/libraries.tcl

# ----------------------------------------------------------------------------
# Routed layout at the slow corner
# ----------------------------------------------------------------------------

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(IN_SPEF)

set failures 0

# ----------------------------------------------------------------------------
# Grant cone
# ----------------------------------------------------------------------------

# Every path into the grant registers runs through the cone that ECO A
# rewrites, so their worst setup slack is the cone's
set slack_limit 150
set grant_pins  [get_pins u_operand_arbiter.grant*/D]
if {![llength $grant_pins]} {
  puts "grant cone: cannot run: no u_operand_arbiter.grant* registers"
  exit 1
}
set cone_cells [get_fanin -to $grant_pins -flat -only_cells]
set worst {}
foreach pin $grant_pins {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e9} {
    puts "grant cone: cannot run: [get_full_name $pin] is not timed"
    exit 1
  }
  if {$worst eq {} || $slack < [lindex $worst 0]} {
    set worst [list $slack [get_full_name $pin]]
  }
}
lassign $worst slack endpoint
set passed [expr {$slack >= $slack_limit}]
puts [format "grant cone setup slack  %6.1f ps  limit %d ps  %s  (%d registers, %d cells in the cone, worst at %s)" \
  $slack $slack_limit [expr {$passed ? "pass" : "FAIL"}] [llength $grant_pins] [llength $cone_cells] $endpoint]
incr failures [expr {!$passed}]

# ----------------------------------------------------------------------------
# Spare squares
# ----------------------------------------------------------------------------

# Taps and fillers are not logic, so their area counts as free
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set spare  [open $::env(SPARE_FILE)]
# Low density means at most a quarter of the square in use. Placement
# caps the squares lower, so that the tree and repair buffers fit.
set density_limit 25

set squares [split [string trim [read $spare]] "\n"]
close $spare
if {![llength $squares]} {
  puts "spare squares: cannot run: $::env(SPARE_FILE) lists none"
  exit 1
}
foreach line $squares {
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]} {
    puts "spare squares: cannot run: unparsed line '$line'"
    exit 1
  }
  lassign $line unit x0 y0 x1 y1
  lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] left bottom right top
  set used 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tap_master || [string match FILLER* $master]} continue
    set box [$inst getBBox]
    set width  [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
    set height [expr {min($top, [$box yMax]) - max($bottom, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set used [expr {$used + double($width) * $height}]
    }
  }
  set area [expr {double($right - $left) * ($top - $bottom)}]
  set density [expr {100.0 * $used / $area}]
  set passed [expr {$density <= $density_limit}]
  puts [format "spare square beside %-17s density %5.1f%%  limit %d%%  %s  (free %.0f of %.0f um2)" \
    $unit $density $density_limit [expr {$passed ? "pass" : "FAIL"}] \
    [expr {($area - $used) / $dbu / $dbu}] [expr {$area / $dbu / $dbu}]]
  incr failures [expr {!$passed}]
}

exit [expr {$failures > 0}]
