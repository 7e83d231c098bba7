# ============================================================================
# placement_checks.tcl
# Constraint, macro and supply checks after global placement
# ============================================================================

# A stage sources this after it has read the functional SDC through
# with_output_to_variable into sdc_messages. Any fault stops the stage.
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDefUnits]
set faults {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# The SDC reads without a message, so every warning counts, above all
# the ones for names that match no port, pin, cell or clock
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend faults "constraints: [string trim $line]"
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints, registers and ports
# ----------------------------------------------------------------------------

# Scan inputs do not count as endpoints while case analysis holds scan_en
# low, as in the functional mode of sign-off
set unconstrained {}
foreach pin [sta::endpoints] {
  if {[get_property $pin slack_max] eq "INF"} {
    lappend unconstrained [get_full_name $pin]
  }
}
if {[llength $unconstrained]} {
  lappend faults "timing: endpoints without a constraint: [llength $unconstrained], such as [lrange $unconstrained 0 3]"
}

# A register without a clock has no endpoint at all
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  lappend faults "timing: registers without a clock: [llength $unclocked], such as [lrange $unclocked 0 3]"
}

# Every port that moves must start or end a timed path. Clock ports, tied
# off ports and inputs that drive nothing yet (scan inputs before
# stitching) are passed over. A port that case analysis holds here is timed
# in the shift mode at the end of the checks.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc port_timed {port} {
  if {[get_property $port direction] eq "input"} {
    return [llength [find_timing_paths -from $port -path_delay max]]
  }
  return [llength [find_timing_paths -to $port -path_delay max]]
}

set untimed {}
set held    {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ne "X"} {
    lappend held $name
  } elseif {![port_timed $port]} {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  lappend faults "timing: ports on no timed path: [llength $untimed], such as [lrange $untimed 0 3]"
}
set endpoint_count [llength [sta::endpoints]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core  [$block getCoreArea]
set grid  [$tech getManufacturingGrid]
set halo  [expr {round($macro_halo * $dbu)}]

# Read data faces the lanes above the row only when the macro is flipped
# upside down, and the floorplan places every macro so
set orientations {R180 MX}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Pin centres on the tracks of their layer, across the wire
proc off_tracks {inst} {
  set block [ord::get_db_block]
  set off   0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set name  [$layer getName]
    if {![info exists ::tracks($name)]} {
      set grid [$block findTrackGrid $layer]
      foreach track [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}] {
        set ::tracks($name,$track) 1
      }
      set ::tracks($name) 1
    }
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {![info exists ::tracks($name,$centre)]} { incr off }
  }
  return $off
}

# The pins of every macro lie along one vertical edge
set pin_side [dict create]
foreach inst $macros {
  set box    [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend xs [[$iterm getBBox] xMin]
  }
  dict set pin_side $inst [expr {[tcl::mathfunc::min {*}$xs] < $centre ? "west" : "east"}]
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [$inst getLocation] x y

  if {![$inst isPlaced]} {
    lappend faults "macro $name: not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name: outside the core"
  }
  # The kit's manufacturing grid is one database unit, so a macro moved
  # off its grid shows first as pins off the tracks
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name: at ($x, $y), off the manufacturing grid of $grid"
  }
  set off [off_tracks $inst]
  if {$off} {
    lappend faults "macro $name: pins off the routing tracks of their layer: $off"
  }
  if {[$inst getOrient] ni $orientations} {
    lappend faults "macro $name: orientation [$inst getOrient], the floorplan uses $orientations"
  }

  # Its pins face a channel at least two halos wide, up to the next
  # macro or the core edge
  set side  [dict get $pin_side $inst]
  set reach [expr {$side eq "east" ? [$core xMax] : [$core xMin]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
      set reach [expr {min($reach, [$other_box xMin])}]
    }
    if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
      set reach [expr {max($reach, [$other_box xMax])}]
    }
  }
  set channel [expr {abs($reach - ($side eq "east" ? [$box xMax] : [$box xMin]))}]
  if {$channel < 2 * $halo} {
    lappend faults "macro $name: its pins face a gap of [expr {double($channel) / $dbu}] um on the $side"
  }
}

# Macros keep their halo from one another. Mirrored pairs abut on edges
# without pins, and the rank map column stands a few tracks apart, which
# the plan allows.
set m4_pitch  [[$tech findLayer M4] getPitch]
set stack_gap [expr {$macro_stack_tracks * $m4_pitch}]
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {[$other getId] <= [$inst getId]} continue
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {$gap_x >= $halo || $gap_y >= $halo} continue
    set abutting 0
    if {$gap_x == 0 && $gap_y < 0} {
      set left  [expr {[$box xMax] == [$other_box xMin] ? $inst : $other}]
      set right [expr {$left eq $inst ? $other : $inst}]
      set abutting [expr {[dict get $pin_side $left] eq "west" && [dict get $pin_side $right] eq "east"}]
    }
    if {$gap_y == $stack_gap && $gap_x < 0} {
      set abutting 1
    }
    if {!$abutting} {
      lappend faults "macro [$inst getName]: overlaps [$other getName] or its halo"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies]} {
  lappend faults "supplies: supply pins open or on the wrong net: [llength $open_supplies], such as [lrange $open_supplies 0 3]"
}

# Cells are not yet on their rows, so the grid is checked as drawn
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning}]} {
    lappend faults "supplies: the $net grid is not connected"
  }
}

# ----------------------------------------------------------------------------
# Ports held in the functional mode
# ----------------------------------------------------------------------------

# Reading a second mode drops the functional constraints, so this comes
# last. Only case analysis holds an input, so a held input must be free and
# on a timed path in shift. An output that stays constant there is tied off.
set shift_timed 0
if {[llength $held]} {
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_mode shift
  set untimed_shift {}
  foreach name $held {
    set port  [get_ports $name]
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value ne "X" && [get_property $port direction] ne "input"} continue
    if {$value ne "X" || ![port_timed $port]} {
      lappend untimed_shift $name
    } else {
      incr shift_timed
    }
  }
  if {[llength $untimed_shift]} {
    lappend faults "timing: ports held by case analysis and not timed in shift: [llength $untimed_shift], such as [lrange $untimed_shift 0 3]"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach fault $faults {
  puts "placement check: $fault"
}
if {[llength $faults]} {
  error "placement checks failed, faults found: [llength $faults]"
}
puts "placement checks passed: [llength $macros] macros, $endpoint_count endpoints, $shift_timed ports timed in shift only"
