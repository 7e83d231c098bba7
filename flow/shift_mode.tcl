# ============================================================================
# shift_mode.tcl
# Scan shift constraints and stream input padding
# ============================================================================

# Sourced once the tree is built, the functional constraints stand in mode
# func and the functional repairs are done. A joint hold repair that could
# not close shift left functional hold unrepaired, so the stages pad the
# shift paths on their own, below, and time setup on the functional
# budgets as before.
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
foreach corner [dict keys $corner_libraries] {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
set_mode func

# ----------------------------------------------------------------------------
# Padding cells
# ----------------------------------------------------------------------------

# Shift drives every stream input at the clock pin, so each path from one
# must outlast the insertion delay at its register, and the functional
# budget at SS pays for the same delay. SLVT cells slow down from FF to SS
# least of the kit's buffers, close to the tree's own ratio, so they buy
# that hold for the least setup. The hold cell gives nearly four times the
# buffer's delay in 1.4 times its area; the buffer finishes each pad, so
# that a pad stops within a buffer's delay of its need. An explicit
# insertion is not bound by repair's don't-use list, which holds the hold
# cells.
# Each entry: cell, then its delay at FF and at SS (both early) and its
# cost to setup at SS (late), in ps, as measured on pads at the stream
# port registers. The costs are the highest seen on routed port nets,
# where a pad drives more wire than at a register.
set pad_cells {
  HB4xp67_ASAP7_75t_SL  32.0  57.5  72.0
  BUFx2_ASAP7_75t_SL     8.5  15.0  20.0
}

# Cells that cover a hold need at FF and SS within a setup room; every cell
# but the last goes in only while it fits inside the need
proc pad_choice {need_fast need_slow room} {
  set chosen {}
  set last [lindex $::pad_cells end-3]
  foreach {cell fast slow cost} $::pad_cells {
    while {($need_fast > 0 || $need_slow > 0) && $cost <= $room} {
      if {$cell ne $last && $fast > $need_fast && $slow > $need_slow} break
      lappend chosen $cell
      set need_fast [expr {$need_fast - $fast}]
      set need_slow [expr {$need_slow - $slow}]
      set room      [expr {$room - $cost}]
    }
  }
  return $chosen
}

# Worst shift hold at FF and SS of some paths, and worst functional setup
# at SS of others, each given as -from, -to or -through and an object
proc pad_slacks {hold setup} {
  set slacks {}
  foreach {scene delay paths} [list shift_fast min $hold shift_slow min $hold slow max $setup] {
    set path [lindex [find_timing_paths {*}$paths -path_delay $delay -scene $scene] 0]
    lappend slacks [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
  }
  return $slacks
}

# Shift hold of the least critical end that a port reaches, at FF and SS,
# which is the part of its padding that every end needs
proc pad_shared_hold {port} {
  set slacks {}
  foreach scene {shift_fast shift_slow} {
    set paths [find_timing_paths -from $port -path_delay min -scene $scene -sort_by_slack \
      -group_path_count 10000 -endpoint_path_count 1]
    lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths end] slack] : 1e6}]
  }
  return $slacks
}

# Input pin on an end's worst shift hold path at FF with the most setup
# room at SS, and that room. The pad then leaves the end's longer paths
# alone where they join the short one late, as at a mux. Ties go to the
# pin nearest the port, whose pad can serve more ends. Pads of earlier
# stages are dont_touch, so their pins are passed by.
proc pad_load_pin {end} {
  set block [ord::get_db_block]
  set path  [lindex [find_timing_paths -to $end -path_delay min -scene shift_fast] 0]
  set best  {}
  set room  -1e6
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input"} continue
    if {[[[$block findITerm [get_full_name $pin]] getInst] isDoNotTouch]} continue
    set setup [lindex [find_timing_paths -through $pin -path_delay max -scene slow] 0]
    set slack [expr {$setup eq "" ? 1e6 : [get_property $setup slack]}]
    if {$slack > $room} {
      set best $pin
      set room $slack
    }
  }
  list $best $room
}

# Mean hold gained per cell at FF and SS, and setup spent, over the pads of
# one round; each entry holds the slacks before, the cell count and the
# paths of pad_slacks
proc pad_gain {pads} {
  set cells 0
  set gains {0.0 0.0 0.0}
  foreach {before count hold setup} $pads {
    incr cells $count
    set gains [lmap gain $gains old $before new [pad_slacks $hold $setup] {expr {$gain + $new - $old}}]
  }
  lassign [lmap gain $gains {expr {$gain / $cells}}] fast slow setup
  format "%d cells, each %.1f ps of hold at FF and %.1f at SS for %.1f of setup at SS" \
    $cells $fast $slow [expr {-$setup}]
}

# ----------------------------------------------------------------------------
# Stream input padding
# ----------------------------------------------------------------------------

# The padding starts on each port net with the part that all of the port's
# ends need, within the port's worst setup. Each end still short then gets
# the rest on one pin of its hold path, within the setup through that pin.
# Every round times the pads again, so later rounds top up what the cell
# figures missed.
proc pad_stream_inputs {hold_margin setup_margin estimate} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set ports [get_ports {rx_t* tx_tready host_in_t* host_out_tready} -filter "direction == input"]

  # Port nets
  for {set round 1} {$round <= 3} {incr round} {
    set pads {}
    foreach port $ports {
      lassign [pad_shared_hold $port] hold_fast hold_slow
      set slacks [pad_slacks [list -from $port] [list -from $port]]
      set cells  [pad_choice [expr {$hold_margin - $hold_fast}] [expr {$hold_margin - $hold_slow}] \
        [expr {[lindex $slacks 2] - $setup_margin}]]
      if {![llength $cells]} continue

      set name [get_full_name $port]
      set net  [[$block findBTerm $name] getNet]
      lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set label shift_hold_[string map {[ _ ] {}} $name]
      foreach cell $cells {
        insert_buffer -net [[$block findBTerm $name] getNet] -buffer_cell $cell -location $location \
          -buffer_name $label -net_name $label
      }
      lappend pads $slacks [llength $cells] [list -from $port] [list -from $port]
    }
    if {![llength $pads]} break
    detailed_placement
    {*}$estimate
    puts "shift hold port round $round: [expr {[llength $pads] / 4}] ports, [pad_gain $pads]"
  }

  # Ends still short, on a pin of their own paths
  for {set round 1} {$round <= 4} {incr round} {
    set ends [dict create]
    foreach scene {shift_fast shift_slow} {
      foreach path [find_timing_paths -from $ports -path_delay min -scene $scene \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
        dict set ends [get_full_name [get_property $path endpoint]] 1
      }
    }

    set pads {}
    set held 0
    foreach end [dict keys $ends] {
      set end_pin [get_pins $end]
      lassign [pad_load_pin $end_pin] pin room
      set slacks [pad_slacks [list -to $end_pin] [list -through $pin]]
      lassign $slacks hold_fast hold_slow
      set cells  [pad_choice [expr {$hold_margin - $hold_fast}] [expr {$hold_margin - $hold_slow}] \
        [expr {$room - $setup_margin}]]
      if {![llength $cells]} {
        incr held
        continue
      }

      set name [get_full_name $pin]
      lassign [[[$block findITerm $name] getInst] getLocation] x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      foreach cell $cells {
        insert_buffer -load_pins $pin -buffer_cell $cell -location $location \
          -buffer_name shift_hold_end -net_name shift_hold_end
      }
      lappend pads $slacks [llength $cells] [list -to $end_pin] [list -through $pin]
    }
    puts "shift hold end round $round: [dict size $ends] ends short, $held held at their setup margin"
    if {![llength $pads]} break
    detailed_placement
    {*}$estimate
    puts "shift hold end round $round: [expr {[llength $pads] / 4}] ends, [pad_gain $pads]"
  }

  # Later repairs keep them
  set_dont_touch [get_cells shift_hold_*]
  report_pad_cells stdout
}

# ----------------------------------------------------------------------------
# Flavor trim
# ----------------------------------------------------------------------------

# Ends left a few ps short of the hold margin, with too little setup room
# for one more buffer, take slower flavors of the pads already on their
# paths. SLVT, LVT and RVT cells share their footprint and pins, so no wire
# moves. Each swap is kept only if the setup through the pad stays above
# the margin. A BUFx2 pad gains about 1 ps of hold at FF from SLVT to LVT
# for 3 ps of setup at SS, and 2 ps more to RVT for 6 ps.
set slower_flavor {_SL _L _L _R}

proc trim_shift_hold {hold_margin setup_margin {rounds 6}} {
  set ports [get_ports {rx_t* tx_tready host_in_t* host_out_tready} -filter "direction == input"]
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [dict create]
    foreach scene {shift_fast shift_slow} {
      foreach path [find_timing_paths -from $ports -path_delay min -scene $scene \
          -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_margin] {
        dict set ends [get_full_name [get_property $path endpoint]] $scene
      }
    }
    if {![dict size $ends]} break

    set round_swaps 0
    dict for {end scene} $ends {
      set path [lindex [find_timing_paths -to [get_pins $end] -path_delay min -scene $scene] 0]
      set pads {}
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne "" && [string match shift_hold_* [get_full_name $cell]] && [lsearch $pads $cell] < 0} {
          set pads [linsert $pads 0 $cell]
        }
      }
      foreach pad $pads {
        set master [get_property [get_property $pad liberty_cell] name]
        set flavor [regexp -inline {_[A-Z]+$} $master]
        if {![dict exists $::slower_flavor $flavor]} continue
        set slower [regsub {_[A-Z]+$} $master [dict get $::slower_flavor $flavor]]
        unset_dont_touch $pad
        replace_cell $pad $slower
        set setup [lindex [find_timing_paths -through [get_pins [get_full_name $pad]/Y] -path_delay max -scene slow] 0]
        if {$setup ne "" && [get_property $setup slack] < $setup_margin} {
          replace_cell $pad $master
          set_dont_touch $pad
          continue
        }
        set_dont_touch $pad
        incr round_swaps
        break
      }
    }
    incr swaps $round_swaps
    puts "shift hold trim round $round: [dict size $ends] ends short, $round_swaps pads slowed"
    if {!$round_swaps} break
  }
  puts "shift hold trim: $swaps pads slowed"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Padding cells by master
proc report_pad_cells {channel} {
  set counts [dict create]
  foreach cell [get_cells shift_hold_*] {
    dict incr counts [get_property [get_property $cell liberty_cell] name]
  }
  dict for {master count} $counts {
    puts $channel [format "shift hold cells %-22s %5d" $master $count]
  }
}

# Worst slack and failing ends of each scene, with the stream input
# budgets at SS and the shift hold misses by input
proc report_scene_slacks {channel} {
  foreach scene {slow fast shift_slow shift_fast} {
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scene $scene -sort_by_slack -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
      set worst [lindex [find_timing_paths -path_delay $delay -scene $scene -sort_by_slack] 0]
      puts $channel [format "scene %-10s %s worst %7.1f failing %5d  %s" $scene $delay \
        [get_property $worst slack] [llength $paths] [get_full_name [get_property $worst endpoint]]]
    }
  }
  foreach pattern {rx_t* host_in_t* tx_tready host_out_tready} {
    set ports [get_ports $pattern -filter "direction == input"]
    set path [lindex [find_timing_paths -from $ports -path_delay max -scene slow] 0]
    puts $channel [format "input setup SS %-16s %7.1f  %s" $pattern [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    foreach scene {shift_slow shift_fast} {
      set paths [find_timing_paths -from $ports -path_delay min -scene $scene -sort_by_slack -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
      set worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "met"}]
      puts $channel [format "input hold %-10s %-16s %7s failing %5d" $scene $pattern $worst [llength $paths]]
    }
  }
}
