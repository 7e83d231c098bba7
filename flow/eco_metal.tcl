# ============================================================================
# eco_metal.tcl
# Metal-only ECO on the spare cells of the routed base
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

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set reports $::env(REPORT_DIR)
file mkdir $reports

# ----------------------------------------------------------------------------
# Base state
# ----------------------------------------------------------------------------

# Master, place and orientation of every instance, taps and fillers too
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Length and segment count of each net's routing, to find every net whose
# wires the router changed
proc wire_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set state [$net getName] {}
    } else {
      dict set state [$net getName] [list [$wire getLength] [$wire count]]
    }
  }
  return $state
}

proc worst_slack {delay {pins {}}} {
  if {$pins eq {}} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  } else {
    set path [lindex [find_timing_paths -path_delay $delay -to $pins -sort_by_slack] 0]
  }
  return [get_property $path slack]
}

set base_cells [cell_state]
set base_wires [wire_state]

# The cone that the revision changes ends at these registers' data pins
set cone_pins {}
foreach pin [get_pins -of_objects [get_cells $::env(CONE_REGISTERS)]] {
  if {[get_property $pin lib_pin_name] eq "D"} { lappend cone_pins $pin }
}
if {$cone_pins eq {}} {
  puts "eco_metal: cannot run: no data pin matches $::env(CONE_REGISTERS)"
  exit 1
}

# The base is timed on its hand-off SPEF, the sign-off extraction
read_spef $::env(BASE_SPEF)
set base_setup [worst_slack max]
set base_hold  [worst_slack min]
set base_cone  [worst_slack max $cone_pins]
report_checks -path_delay max -to $cone_pins -digits 1 -fields {slew cap fanout} > $reports/cone_base.txt
puts [format "eco_metal: base setup %.1f hold %.1f, cone %.1f" $base_setup $base_hold $base_cone]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Every instance is held in place, so that the round of edits places
# nothing and no filler gives way
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# Spares and their tie nets are kept from repair. They are freed for the
# edits and kept again once the change is routed. A net left without pins
# goes, and every other touched net loses its wires, so that the router
# takes it up again.
proc apply_edits {file} {
  set block [ord::get_db_block]
  set touched [dict create]
  set created {}
  set edits [open $file]
  foreach line [split [string trim [read $edits]] "\n"] {
    lassign $line action name pin target
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_metal: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_metal: no pin $pin on $name" }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      dict set touched [$old getName] 1
      $iterm disconnect
    }
    if {$action eq "connect"} {
      set net [$block findNet $target]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $target]
        lappend created $target
      }
      $net setDoNotTouch 0
      $iterm connect $net
      dict set touched $target 1
    } elseif {$action ne "disconnect"} {
      error "eco_metal: unknown edit $line"
    }
  }
  close $edits

  set removed {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      lappend removed $name
      odb::dbNet_destroy $net
      dict unset touched $name
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [list [dict keys $touched] $created $removed]
}

set kept [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { dict set kept [$inst getName] inst }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { dict set kept [$net getName] net }
}

set route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

# ----------------------------------------------------------------------------
# Trials
# ----------------------------------------------------------------------------

# Each candidate assignment is routed in a trial that is taken back, and
# the one whose cone keeps the most slack is made. The trials time on the
# layout tool's own extraction, which reads the cone some 20 ps worse than
# the sign-off extraction, alike for every candidate.
set candidates {}
set list [open $::env(CANDIDATES)]
foreach line [split [string trim [read $list]] "\n"] {
  lappend candidates [lindex $line 0]
}
close $list

set trials [open $reports/trials.txt w]
set best {}
foreach folder $candidates {
  eco_begin_trial
  eco_open_edits
  apply_edits $folder/edits.txt
  set result [eco_place_and_route $route_args $extract_args]
  set slack [worst_slack max $cone_pins]
  puts $trials [format "%-40s cone %7.1f setup %7.1f hold %7.1f violations %s" $folder $slack \
    [dict get $result setup] [dict get $result hold] [dict get $result violations]]
  if {[dict get $result violations] == 0 && ($best eq {} || $slack > [lindex $best 1])} {
    set best [list $folder $slack]
  }
  eco_undo_trial
}
close $trials
if {$best eq {}} {
  puts "eco_metal: no candidate routed without violations"
  exit 1
}
set chosen [lindex $best 0]
puts [format "eco_metal: %d candidates tried, %s chosen with cone %.1f on the layout tool's extraction" \
  [llength $candidates] $chosen [lindex $best 1]]
foreach name {edits.txt spares_used.txt register_map.txt} {
  file copy -force $chosen/$name $reports/$name
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

eco_open_edits
lassign [apply_edits $reports/edits.txt] touched_nets created removed_nets
set touched [dict create]
foreach name $touched_nets { dict set touched $name 1 }
puts "eco_metal: [dict size $touched] nets touched, [llength $created] new, [llength $removed_nets] removed"

# No tie may drive more than the spare stage allows
set tie_most 0
foreach net [$block getNets] {
  if {![regexp "^${spare_prefix}_\\d+_(high|low)\$" [$net getName]]} continue
  set loads [expr {[llength [$net getITerms]] - 1}]
  set tie_most [expr {max($tie_most, $loads)}]
  if {$loads > $spare_tie_loads} {
    puts "eco_metal: [$net getName] drives $loads loads, over $spare_tie_loads"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set result [eco_place_and_route $route_args $extract_args]
puts "eco_metal: routing $result"
if {[dict exists $result violations] && [dict get $result violations] > 0} {
  puts "eco_metal: [dict get $result violations] routing violations are left"
  exit 1
}
set antennas [check_antennas]

dict for {name kind} $kept {
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object ne "NULL"} { $object setDoNotTouch 1 }
}
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $::env(OUT_DB).new
write_def $::env(OUT_DEF)
extract_routed $::env(OUT_DEF) $::env(OUT_SPEF) $reports/extract.log
read_spef $::env(OUT_SPEF)

set setup [worst_slack max]
set hold  [worst_slack min]
set cone  [worst_slack max $cone_pins]
report_checks -path_delay max -to $cone_pins -digits 1 -fields {slew cap fanout} > $reports/cone.txt
report_checks -path_delay min -through [get_nets -quiet [dict keys $touched]] -digits 1 > $reports/touched_hold.txt

# Every instance against the base: master, place and orientation
set added {}
set removed {}
set resized {}
set moved {}
set cells [cell_state]
dict for {name info} $cells {
  if {![dict exists $base_cells $name]} {
    lappend added $name
    continue
  }
  set before [dict get $base_cells $name]
  if {[lindex $before 0] ne [lindex $info 0]} { lappend resized $name }
  if {[lrange $before 1 3] ne [lrange $info 1 3]} { lappend moved $name }
}
foreach name [dict keys $base_cells] {
  if {![dict exists $cells $name]} { lappend removed $name }
}

# Nets whose wires differ from the base, touched or not
set rerouted {}
dict for {name info} [wire_state] {
  if {![dict exists $base_wires $name] || [dict get $base_wires $name] ne $info} {
    lappend rerouted $name
  }
}
set untouched {}
foreach name $rerouted {
  if {![dict exists $touched $name]} { lappend untouched $name }
}

# Routed length of the touched nets, longest first
set lengths {}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  lappend lengths [list $name $length]
}
set lengths [lsort -real -decreasing -index 1 $lengths]

# Spares that the change takes, from the assignment, each seen to have
# left its ties
set used {}
set by_function [dict create]
set by_cluster  [dict create]
set assignment [open $reports/spares_used.txt]
set unused {}
foreach line [split [string trim [read $assignment]] "\n"] {
  if {[lindex $line 0] eq "unused"} { lappend unused [lrange $line 1 2] }
  if {[lindex $line 0] ne "spare"} continue
  lassign $line -> name function cluster x y role cell
  set signal 0
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && ![string match ${cluster}_high [$net getName]] &&
        ![string match ${cluster}_low [$net getName]] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      set signal 1
    }
  }
  if {!$signal} {
    puts "eco_metal: spare $name has no input off its ties"
    exit 1
  }
  lappend used [list $name $function $cluster $role $cell]
  dict incr by_function $function
  dict incr by_cluster $cluster
}
close $assignment

set summary [open $reports/eco_summary.txt w]
puts $summary [format "cells added %d removed %d resized %d moved %d" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved]]
puts $summary [format "setup worst before %.1f after %.1f, hold worst before %.1f after %.1f" \
  $base_setup $setup $base_hold $hold]
puts $summary [format "cone %s before %.1f after %.1f" $::env(CONE_REGISTERS) $base_cone $cone]
puts $summary [format "nets touched %d new %d removed %d, rerouted %d of which %d untouched" \
  [dict size $touched] [llength $created] [llength $removed_nets] [llength $rerouted] [llength $untouched]]
set longest_new {none 0.0}
foreach entry $lengths {
  if {[lsearch -exact $created [lindex $entry 0]] >= 0} {
    set longest_new $entry
    break
  }
}
puts $summary [format "longest new net %s %.1f um, longest touched net %s %.1f um" {*}$longest_new {*}[lindex $lengths 0]]
puts $summary "antenna violations $antennas"
puts $summary "tie loads at most $tie_most of $spare_tie_loads"
puts $summary "spares used [llength $used], by function [lsort -stride 2 $by_function], by cluster [lsort -stride 2 $by_cluster]"
puts $summary "base cells left unused [llength $unused]"
foreach entry $used { puts $summary [format "used    %-24s %-6s %-9s as %-6s %s" {*}$entry] }
foreach entry $unused { puts $summary [format "unused  %-24s %s" {*}$entry] }
foreach name $added   { puts $summary "added   $name" }
foreach name $removed { puts $summary "removed $name" }
foreach name $resized { puts $summary "resized $name" }
foreach name $moved   { puts $summary "moved   $name" }
foreach entry $lengths { puts $summary [format "touched %-40s %8.1f um" {*}$entry] }
foreach name $untouched { puts $summary "rerouted $name" }
close $summary
puts [exec head -7 $reports/eco_summary.txt]

if {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved] > 0} {
  puts "eco_metal: cells changed, so the change is not metal-only"
  exit 1
}
if {$antennas > 0} {
  puts "eco_metal: $antennas antenna violations on the rerouted nets"
  exit 1
}
file rename -force $::env(OUT_DB).new $::env(OUT_DB)
