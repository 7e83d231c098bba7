# ============================================================================
# eco.tcl
# Functional ECO on the routed base database
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
source flow/clock_figures.tcl
source flow/parasitics.tcl
source $::env(ECO_HOOKS)

read_db $::env(IN_DB)

set_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set reports $::env(REPORT_DIR)
file mkdir $reports

# ----------------------------------------------------------------------------
# Base state
# ----------------------------------------------------------------------------

# Name, master and place of every cell, to count what the ECO adds, removes,
# resizes and moves
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

set route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

# The base is timed on its hand-off SPEF, which is the sign-off extraction
set base_state [cell_state]
read_spef $::env(BASE_SPEF)
proc worst_slack {delay} {
  get_property [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0] slack
}
set base_setup [worst_slack max]
set base_hold  [worst_slack min]

# ----------------------------------------------------------------------------
# New netlist
# ----------------------------------------------------------------------------

# The update may clear the fillers to make room. Those that overlap no cell
# go back under their own names and places, and only the gaps that the new
# cells leave get new fillers.
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# The patched netlist carries the base's scan flops and chains, so only the
# changed cones differ. Cells that still compute the same signal stay, with
# their places and wires.
eco_take_netlist $::env(ECO_NETLIST)

# A new gate can take the name of a base gate that the update removed, so a
# name of the base with another master counts as new too
set new_cells {}
dict for {name info} [cell_state] {
  if {[string match FILLER* [lindex $info 0]]} continue
  if {![dict exists $base_state $name] || [lindex [dict get $base_state $name] 0] ne [lindex $info 0]} {
    lappend new_cells [$block findInst $name]
  }
}
puts "eco: [llength $new_cells] new cells"

# ----------------------------------------------------------------------------
# Placement in the unit's spare square
# ----------------------------------------------------------------------------

# A new cell starts at the middle of the spare square kept beside the
# innermost unit that holds it, where the low density leaves room close to
# the unit. A cell of no such unit, such as a buffer that the netlist
# update puts between units, starts at the middle of the base cells that
# share its nets, or else with the first cell that has a square. The cells
# are then legalized with every base cell held in place.
set squares [dict create]
set spare [open $::env(SPARE_FILE)]
foreach line [split [string trim [read $spare]] "\n"] {
  lassign $line unit x0 y0 x1 y1
  dict set squares $unit [list [expr {round(($x0 + $x1) / 2.0 * $dbu)}] [expr {round(($y0 + $y1) / 2.0 * $dbu)}]]
}
close $spare

set middles    [dict create]
set unit_cells [dict create]
set default_middle {}
foreach inst $new_cells {
  set name [string map {\\ {}} [$inst getName]]
  set found {}
  dict for {unit middle} $squares {
    if {[string match "$unit.*" $name] && [string length $unit] > [string length [lindex $found 0]]} {
      set found [list $unit $middle]
    }
  }
  if {[llength $found]} {
    dict set middles $inst [lindex $found 1]
    dict incr unit_cells [lindex $found 0]
    if {![llength $default_middle]} {
      set default_middle [lindex $found 1]
    }
  }
}
if {![llength $default_middle]} {
  puts "eco: cannot run: no new cell lies in a unit with a spare square"
  exit 1
}

# Cells of a unit go first. The others follow in rounds, each placed once
# a neighbour of it has a place, so that a chain of new cells between units
# follows its ends. Nets of more than 24 pins (clock, scan enable, ties)
# say nothing of place.
set eco_neighbour_pins 24
set placed [dict create]
foreach inst $new_cells {
  if {[dict exists $middles $inst]} {
    $inst setLocation {*}[dict get $middles $inst]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set waiting [lmap inst $new_cells {expr {[dict exists $placed [$inst getName]] ? [continue] : $inst}}]
set beside 0
while {[llength $waiting]} {
  set later {}
  foreach inst $waiting {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $eco_neighbour_pins} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$name eq [$inst getName]} continue
        if {[dict exists $new_names $name] && ![dict exists $placed $name]} continue
        if {[string match FILLER* [[$neighbour getMaster] getName]]} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      lappend later $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
    incr beside
  }

  # A round that places nothing leaves the rest with the first square
  if {[llength $later] == [llength $waiting]} {
    foreach inst $later {
      $inst setLocation {*}$default_middle
      $inst setPlacementStatus PLACED
    }
    break
  }
  set waiting $later
}
puts "eco: [expr {[llength $new_cells] - $beside}] new cells start in a spare square, $beside beside their neighbours"
dict for {unit count} $unit_cells {
  puts "eco: $count new cells in $unit"
}

# Base cells are locked while the new ones are legalized, so that none of
# them moves to make room
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

eco_place_and_route $route_args $extract_args

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Setup on the changed paths
# ----------------------------------------------------------------------------

# A change can lengthen a base path below the base's setup goal of 30 ps.
# Such paths are repaired in place, by sizing and buffers, on the sign-off
# extraction of the routed ECO; the 5 ps above the goal cover the wiring
# that the router mends around the changed cells. Only those cells are
# placed and routed again, and they count in the revision's figures.
set eco_setup_target 35
write_def $::env(OUT_DEF)
extract_routed $::env(OUT_DEF) $::env(OUT_SPEF) $reports/extract.log
read_spef $::env(OUT_SPEF)
set routed_setup [worst_slack max]
puts [format "eco: setup worst %.1f on the routed change" $routed_setup]
if {$routed_setup < $eco_setup_target} {
  report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/eco_setup_before.txt
  set repair_state [cell_state]
  eco_open_edits
  repair_timing -setup -setup_margin $eco_setup_target
  set repaired {}
  dict for {name info} [cell_state] {
    if {![dict exists $repair_state $name] || [lindex [dict get $repair_state $name] 0] ne [lindex $info 0]} {
      lappend repaired $name
    }
  }
  puts "eco: setup repair changed [llength $repaired] cells"
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $repaired [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  eco_place_and_route $route_args $extract_args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Routing extracted the design again in the layout tool, so the figures
  # below come from a new sign-off extraction
  write_def $::env(OUT_DEF)
  extract_routed $::env(OUT_DEF) $::env(OUT_SPEF) $reports/extract_repaired.log
  read_spef $::env(OUT_SPEF)
  puts [format "eco: setup worst %.1f after the repair" [worst_slack max]]
}

set db [ord::get_db]
set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / round($row_height * $dbu)}]
  dict lappend occupied $row [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master x y orient
  if {[$block findInst $name] ne "NULL"} continue
  set cell [$db findMaster $master]
  set row  [expr {$y / round($row_height * $dbu)}]
  set right [expr {$x + [$cell getWidth]}]
  set free 1
  foreach span [expr {[dict exists $occupied $row] ? [dict get $occupied $row] : {}}] {
    if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
      set free 0
      break
    }
  }
  if {!$free} continue
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco: [llength $fillers] fillers before, $restored restored"
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)

set added {}
set moved {}
set resized {}
set eco_state [cell_state]
dict for {name info} $eco_state {
  if {![dict exists $base_state $name]} {
    lappend added $name
    continue
  }
  set before [dict get $base_state $name]
  if {[lindex $before 0] ne [lindex $info 0]} { lappend resized $name }
  if {[lrange $before 1 3] ne [lrange $info 1 3]} { lappend moved $name }
}
set removed {}
foreach name [dict keys $base_state] {
  if {![dict exists $eco_state $name]} { lappend removed $name }
}

# Spares of the base, by name, before and after the change
set spares_before [llength [lsearch -all [dict keys $base_state] ${spare_prefix}_*]]
set spares_after  [llength [lsearch -all [dict keys $eco_state] ${spare_prefix}_*]]
set spares_lost   [llength [lsearch -all $removed ${spare_prefix}_*]]

set summary [open $reports/eco_summary.txt w]
puts $summary [format "cells added %d removed %d resized %d moved %d" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved]]
puts $summary [format "setup worst before %.1f after %.1f, hold worst before %.1f after %.1f" \
  $base_setup [worst_slack max] $base_hold [worst_slack min]]
puts $summary [format "spares before %d after %d, %d removed" $spares_before $spares_after $spares_lost]
foreach name $added {
  lassign [dict get $eco_state $name] master x y
  puts $summary [format "added   %-50s %-24s %8.3f %8.3f" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name $removed { puts $summary "removed $name [lindex [dict get $base_state $name] 0]" }
foreach name $resized { puts $summary "resized $name" }
foreach name $moved   { puts $summary "moved   $name" }
close $summary
puts [exec head -3 $reports/eco_summary.txt]
