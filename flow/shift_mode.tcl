# ============================================================================
# shift_mode.tcl
# Scan shift constraints beside the functional ones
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

# Each stream input needs about 120 ps more at FF and 200 ps at SS to
# outlast the insertion delay in shift, and the same cells cost setup on
# the functional budget at SS. A small LVT buffer slows down from FF to SS
# little more than the LVT tree does, and alike on both edges, so it buys
# that hold for the least setup (the delay cells are up to 2.4 times
# slower at SS on a falling edge). The buffers go on the port net, ahead
# of the fanout to the port registers, a few a round, while the port
# keeps its setup margin at SS. Ports that run out of margin are left.
# The wire estimate and the setup margin are the caller's. On extracted
# wires the new nets count their pins alone until they are routed, so
# the margin there is wider.
set shift_delay_cell  BUFx2_ASAP7_75t_L
set shift_cell_fast   11.0
set shift_cell_slow   20.0
set shift_cell_cost   28.0

proc pad_stream_inputs {hold_margin setup_margin estimate} {
  global shift_delay_cell shift_cell_fast shift_cell_slow shift_cell_cost
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set ports [get_ports {rx_t* tx_tready host_in_t* host_out_tready} -filter "direction == input"]

  for {set round 1} {$round <= 10} {incr round} {
    set added 0
    set held  0
    foreach port $ports {
      set hold {}
      foreach scene {shift_slow shift_fast} {
        set path [lindex [find_timing_paths -from $port -path_delay min -scene $scene] 0]
        lappend hold [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
      }
      lassign $hold hold_slow hold_fast
      if {min($hold_slow, $hold_fast) >= $hold_margin} continue
      set path  [lindex [find_timing_paths -from $port -path_delay max -scene slow] 0]
      set setup [get_property $path slack]

      set wanted [expr {max(ceil(($hold_margin - $hold_fast) / $shift_cell_fast), ceil(($hold_margin - $hold_slow) / $shift_cell_slow))}]
      set room   [expr {floor(($setup - $setup_margin) / $shift_cell_cost)}]
      set count  [expr {int(min($wanted, $room, 4))}]
      if {$count < 1} {
        incr held
        continue
      }

      set name  [get_full_name $port]
      set net   [[$block findBTerm $name] getNet]
      if {![llength [$net getITerms]]} continue
      lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
      set label shift_hold_[string map {[ _ ] {}} $name]
      for {set cell 0} {$cell < $count} {incr cell} {
        insert_buffer -net [[$block findBTerm $name] getNet] -buffer_cell $shift_delay_cell \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $label -net_name $label
        incr added
      }
    }
    detailed_placement
    {*}$estimate
    puts "shift hold round $round: buffers added $added, inputs held at their setup margin $held"
    if {!$added} break
  }

  # Later repairs keep them
  set_dont_touch [get_cells shift_hold_*]
  puts "shift hold buffers at the stream inputs: [llength [get_cells shift_hold_*]]"
}

# Worst slack and failing ends of each scene, with the stream input
# budgets at SS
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
  }
}
