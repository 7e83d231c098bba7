# ============================================================================
# macro_clocks.tcl
# Macro clock buffers matched to the register tree
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return {}
}

# A net is ungated when buffers alone lead back from it to a clock port
proc ungated {net} {
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# Nets of the ungated tree, each with the places of its pins
proc clock_feed_nets {} {
  set feed_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![ungated $net]} continue
    dict set feed_nets $net [lmap iterm [$net getITerms] { [$iterm getInst] getLocation }]
  }
  return $feed_nets
}

# The top of the macro's pin channel, where the tree meets its clock wire
proc channel_top {inst} {
  set block [ord::get_db_block]
  set pin_box [[$inst findITerm clk] getBBox]
  list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {[[$inst getBBox] yMax] + round($::macro_halo * [$block getDefUnits])}]
}

proc feed_distance {points place} {
  lassign $place x y
  tcl::mathfunc::min {*}[lmap point $points {
    expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
  }]
}

# Tree nets to try as a macro's feed, as {net distance}: the nearest to
# the top of its channel, and the nets above them, since the channel wire
# needs a feed a level or two nearer the root than the leaves. A feed more
# than 40 um away is left out: its match on global routes came out 40 ps
# early once the wire was routed and extracted. The nearest net always
# stays a trial.
proc macro_feed_trials {inst feed_nets {count 8} {reach 40.0}} {
  set place [channel_top $inst]
  set limit [expr {round($reach * [[ord::get_db_block] getDefUnits])}]
  set ranked [lsort -integer -index 0 [lmap {net points} $feed_nets {
    list [feed_distance $points $place] $net
  }]]
  set trials [dict create]
  foreach pair [lrange $ranked 0 [expr {$count - 1}]] {
    lassign $pair distance net
    while {![dict exists $trials $net] && $distance <= $limit} {
      dict set trials $net $distance
      set driver [driver_of $net]
      if {$driver eq {}} break
      set net [[$driver findITerm A] getNet]
      if {![dict exists $feed_nets $net]} break
      set distance [feed_distance [dict get $feed_nets $net] $place]
    }
  }
  if {![dict size $trials]} {
    dict set trials {*}[lreverse [lindex $ranked 0]]
  }
  return $trials
}

# The macro's clock buffer is fed in turn from each trial net on global
# routes, in each of a few sizes, and keeps the net and size that bring
# the macro closest to the given latency at the slow corner; the sizes
# fill in the steps of about 25 ps between levels of the tree. It is left
# dont_touch, since timing repair would resize it and undo the match.
proc match_macro_feed {inst trials target {sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}}} {
  set buffer [driver_of [[$inst findITerm clk] getNet]]
  set cell [get_cells [$buffer getName]]
  unset_dont_touch $cell

  # A delay stage that an earlier match put ahead of the buffer is the
  # chain's head, which the trial nets feed
  set head $buffer
  set upstream [driver_of [[$buffer findITerm A] getNet]]
  if {$upstream ne {} && [string match *_delay* [$upstream getName]]} {
    set head $upstream
  }
  set head_cell [get_cells [$head getName]]
  unset_dont_touch $head_cell
  set input [$head findITerm A]
  set pin [get_full_name [get_pins [$inst getName]/clk]]
  set best {}
  dict for {net distance} $trials {
    global_route -start_incremental
    $input disconnect
    $input connect $net
    global_route -end_incremental
    estimate_parasitics -global_routing
    foreach size $sizes {
      replace_cell $cell $size
      set gap [expr {[clock_pin_latency $pin core_clk slow] - $target}]
      if {$best eq {} || abs($gap) < abs([lindex $best 0])} {
        set best [list $gap $net $distance $size]
      }
    }
  }
  lassign $best gap net distance size
  replace_cell $cell $size
  global_route -start_incremental
  $input disconnect
  $input connect $net
  global_route -end_incremental
  set_dont_touch $cell
  set_dont_touch $head_cell
  puts [format "%s fed from %s by %s, %.1f um from its channel: %+.1f ps from %.1f" \
    [$inst getName] [$net getName] $size [expr {double($distance) / [[ord::get_db_block] getDefUnits]}] $gap $target]

  # A macro whose near feeds all arrive too early gets one buffer stage
  # more ahead of its own, and is matched again
  if {$gap < -15.0 && $head eq $buffer} {
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [$buffer getLocation] x y
    set name [$buffer getName]_delay
    unset_dont_touch $cell
    unset_dont_touch $head_cell
    insert_buffer -load_pins [list [get_pins [$buffer getName]/A]] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
    set_dont_touch [get_cells [[driver_of [[$buffer findITerm A] getNet]] getName]]
    match_macro_feed $inst $trials $target $sizes
  }
}
