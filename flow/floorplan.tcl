# ============================================================================
# floorplan.tcl
# Core outline and the south macro row
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_verilog $::env(NETLIST)
link_design $design_top

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------------

set context   {}
set rank_maps {}
set psum      [dict create]
set cell_area 0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [string map {\\ {}} [$inst getName]]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  switch [$master getName] \
    $context_master {
      lappend context $inst
    } \
    $rank_map_master {
      regexp $rank_map_pattern $name -> part
      lappend rank_maps [list $part $inst]
    } \
    $psum_master {
      regexp $psum_pattern $name -> bank half
      dict set psum "$half $bank" $inst
    }
}

if {[llength $context] != 1 || [llength $rank_maps] != 2 || [dict size $psum] != 8} {
  error "macro query found [llength $context] context, [llength $rank_maps] rank map and [dict size $psum] partial-sum macros"
}
set context   [lindex $context 0]
set rank_maps [lmap pair [lsort -integer -index 0 $rank_maps] { lindex $pair 1 }]

# West to east: the context macro and the rank-map column (ranks 0 to 255
# at the bottom) face east into their own channels, then the low halves of
# banks 0 to 3 as two mirrored pairs, then the high halves. The west macro
# of a pair faces east, the east one faces west, and every macro turns its
# read data to the top, next to the lanes.
set row {}
lappend row [list $context R180 channel]
lappend row [list $rank_maps R180 channel]
foreach half {lo hi} {
  foreach {west east} {0 1 2 3} {
    lappend row [list [dict get $psum "$half $west"] R180 channel]
    lappend row [list [dict get $psum "$half $east"] MX back]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

proc microns {inst side} {
  set master [$inst getMaster]
  set value  [expr {$side eq "width" ? [$master getWidth] : [$master getHeight]}]
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

set context_width  [microns $context width]
set context_height [microns $context height]
set row_height_um  [microns [dict get $psum "lo 0"] height]
set macro_width    [expr {$context_width + [microns [lindex $rank_maps 0] width]}]
foreach inst [dict values $psum] {
  set macro_width [expr {$macro_width + [microns $inst width]}]
}

# The outline was fixed at RTL freeze. The die is 1.5:1 and its height
# gives the core a whole number of rows; the core width is then a whole
# number of sites. The row spans the core, so the channels take what the
# macros leave.
set die_width   [expr {$die_height * $aspect_ratio}]
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_x0     $core_margin
set core_y0     $core_margin

if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 ||
    abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  error "core $core_width x $core_height um is off the row or site grid"
}

set channel [expr {floor(($core_width - $macro_width) / $pin_channels / $site_width) * $site_width}]

if {$channel < $macro_halo * 2} {
  error "the macro row does not fit: channels of $channel um"
}

# Starting utilization by the plan's definition, for the log
set pocket   [expr {$context_width + $channel - $macro_halo}]
set excluded [expr {$core_width * ($context_height + $macro_halo) + ($core_width - $pocket) * ($row_height_um - $context_height)}]
set starting [expr {$cell_area / ($core_width * $core_height - $excluded)}]

puts [format "floorplan: cell area %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, channel %.3f um, excluded %.1f um2, starting utilization %.1f%%" \
  $cell_area $die_width $die_height $core_width $core_height $channel $excluded [expr {100 * $starting}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]] \
  -site      $site_name

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# Macro pins sit on M4; in a row flipped upside down they fall on the
# track grid when the macro's bottom edge lies half a pitch off it
set m4_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set row_y    [expr {(ceil(($core_y0 - $m4_pitch / 2) / $m4_pitch) + 0.5) * $m4_pitch}]

# Stacked macros stand a whole number of tracks apart, which keeps the
# upper one's pins on the grid
set stack_gap [expr {$macro_stack_tracks * $m4_pitch}]

set x $core_x0
set channels {}
foreach column $row {
  lassign $column insts orientation after
  set y $row_y
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr {$y + [microns $inst height] + $stack_gap}]
  }
  set y [expr {$y - $stack_gap}]
  set x [expr {$x + [microns [lindex $insts 0] width]}]
  if {$after eq "channel"} {
    lappend channels [list $x [expr {$x + $channel}] [expr {$y - $row_y}]]
    set x [expr {$x + $channel}]
  }
}

# ----------------------------------------------------------------------------
# Halos and blockages
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channels are left to the pin wiring and the buffers that repair puts
# there; the placer keeps its cells out
foreach channel_box $channels {
  lassign $channel_box x0 x1 height
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($row_y * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round(($row_y + $height) * $dbu)}]]
  $blockage setSoft
}

write_db $::env(OUT_DB)
