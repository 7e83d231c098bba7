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

# The supply mesh would hide the cells
save_image -width 1200 {*}$area {*}$wires \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(OUT_IMAGE)
