# ============================================================================
# pins.tcl
# Pins by interface and edge, from the pin order
# ============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Spans
# ----------------------------------------------------------------------------

# Stream pins stay above the macro row, where their logic is
set row_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
}
set side_start [expr {$row_top + round(($macro_halo + $pin_edge_margin) * $dbu)}]
set side_end   [expr {[$core yMax] - round($pin_edge_margin * $dbu)}]

set core_width [expr {[$core xMax] - [$core xMin]}]
set spans [dict create]
foreach {group fractions} $north_spans {
  lassign $fractions start end
  dict set spans $group [list [expr {[$core xMin] + round($start * $core_width)}] \
                              [expr {[$core xMin] + round($end * $core_width)}]]
}

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

set groups [dict create]
set file [open $pin_order_file]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line edge layer group pin
  dict lappend groups [list $edge $layer $group] $pin
}
close $file

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Pins go on the layer's tracks, spread evenly over their span
proc on_track {layer coordinate} {
  set grid    [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set along_y [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"}]
  set tracks  [expr {$along_y ? [$grid getGridY] : [$grid getGridX]}]
  set best    [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $coordinate) < abs($best - $coordinate)} { set best $track }
  }
  return $best
}

dict for {key pins} $groups {
  lassign $key edge layer group
  if {$edge eq "north"} {
    lassign [dict get $spans $group] start end
  } else {
    set start $side_start
    set end   $side_end
  }
  set width [[$tech findLayer $layer] getWidth]
  set depth [expr {8 * $width}]
  set step  [expr {double($end - $start) / [llength $pins]}]

  set index 0
  foreach pin $pins {
    set along [on_track $layer [expr {round($start + ($index + 0.5) * $step)}]]
    switch $edge {
      west  { set location [list [$die xMin] $along]; set size [list $depth $width] }
      east  { set location [list [$die xMax] $along]; set size [list $depth $width] }
      north { set location [list $along [$die yMax]]; set size [list $width $depth] }
    }
    place_pin -pin_name $pin -layer $layer \
      -location [lmap value $location { expr {double($value) / $dbu} }] \
      -pin_size [lmap value $size { expr {double($value) / $dbu} }] \
      -force_to_die_boundary
    incr index
  }
}

write_db $::env(OUT_DB)
