# ============================================================================
# picture.tcl
# Layout picture from a DEF, drawn off screen
# ============================================================================

source flow/settings.tcl
set read_timing 0
source flow/libraries.tcl

read_def $::env(IN_DEF)

# A region in um, such as an ECO's spare square, or else the die
set area {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set area [list -area $::env(PICTURE_AREA)]
}

# Boxes of the cells that a list names, in um, for marking on the picture.
# Wires are left out then, so the cells show.
set wires {}
if {[info exists ::env(MARK_CELLS)] && $::env(MARK_CELLS) ne ""} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set names [open $::env(MARK_CELLS)]
  set boxes [open $::env(MARK_BOXES) w]
  foreach name [split [string trim [read $names]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      puts "picture: cannot run: no cell $name"
      exit 1
    }
    set box [$inst getBBox]
    puts $boxes "[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }] [$inst getName]"
  }
  close $names
  close $boxes
  set wires {-display_option {Nets/Signal false} -display_option {Nets/Clock false}}
}

# An area of "marked" is the box around the marked cells, with a margin
if {$area eq {-area marked}} {
  set boxes [open $::env(MARK_BOXES)]
  set box {}
  foreach line [split [string trim [read $boxes]] "\n"] {
    lassign $line x0 y0 x1 y1
    if {$box eq {}} {
      set box [list $x0 $y0 $x1 $y1]
    } else {
      set box [list [expr {min([lindex $box 0], $x0)}] [expr {min([lindex $box 1], $y0)}] \
                    [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]
    }
  }
  close $boxes
  set margin 8.0
  set area [list -area [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
                             [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]]
  set out [open $::env(MARK_BOXES).area w]
  puts $out [lindex $area 1]
  close $out
}

# The supply mesh would hide the cells
save_image -width 1200 {*}$area {*}$wires \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(OUT_IMAGE)
