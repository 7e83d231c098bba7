# ============================================================================
# spares.tcl
# Spare cell clusters for metal-only changes
# ============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------

# Areas that hold no standard cell: each macro with its halo
set halo [expr {round($macro_halo * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc is_blocked {x y} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# A regular grid over the core at no more than the spare pitch. A point
# that falls on a macro moves to the nearest free spot within half a pitch,
# unless another cluster already stands within half a pitch of that spot.
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($core_width / ($spare_pitch * $dbu)))}]
set rows    [expr {int(ceil($core_height / ($spare_pitch * $dbu)))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $rows}]
set reach   [expr {min($pitch_x, $pitch_y) / 2}]
set step    [expr {round($spare_search_step * $dbu)}]
set inset   [expr {round($spare_core_inset * $dbu)}]

set sites {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {round([$core xMin] + $pitch_x * ($column + 0.5))}]
    set y [expr {round([$core yMin] + $pitch_y * ($row + 0.5))}]
    if {[is_blocked $x $y]} {
      set best {}
      set span [expr {int($reach / $step)}]
      for {set dx -$span} {$dx <= $span} {incr dx} {
        for {set dy -$span} {$dy <= $span} {incr dy} {
          set px [expr {$x + $dx * $step}]
          set py [expr {$y + $dy * $step}]
          if {$px < [$core xMin] + $inset || $px > [$core xMax] - $inset} continue
          if {$py < [$core yMin] + $inset || $py > [$core yMax] - $inset} continue
          if {[is_blocked $px $py]} continue
          set distance [expr {hypot($px - $x, $py - $y)}]
          if {$distance <= $reach && ($best eq {} || $distance < [lindex $best 0])} {
            set best [list $distance $px $py]
          }
        }
      }
      if {$best eq {}} continue
      lassign $best -> x y
      set crowded 0
      foreach site $sites {
        if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) < $reach} { set crowded 1 }
      }
      if {$crowded} continue
    }
    lappend sites [list $x $y]
  }
}

# The low-density squares kept for the revisions each hold one cluster at
# their middle; a grid point inside a square moves there
set squares [open [file rootname $::env(IN_DB)].spare]
foreach line [split [string trim [read $squares]] "\n"] {
  lassign $line unit x0 y0 x1 y1
  set middle [list [expr {round(($x0 + $x1) / 2.0 * $dbu)}] [expr {round(($y0 + $y1) / 2.0 * $dbu)}]]
  set kept_sites {}
  set inside 0
  foreach site $sites {
    lassign $site x y
    if {$x >= $x0 * $dbu && $x <= $x1 * $dbu && $y >= $y0 * $dbu && $y <= $y1 * $dbu} {
      incr inside
    } else {
      lappend kept_sites $site
    }
  }
  set sites $kept_sites
  lappend sites $middle
  puts "spare square $unit: $inside grid points moved to its middle"
}
close $squares

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# Each input of a spare gate sits on the tie of its non-controlling value,
# so that a gate taken later keeps the function of the pins it leaves
# unused. The flops' data and every input of the clock gate are low.
set tie_high_master   TIEHIx1_ASAP7_75t_R
set tie_low_master    TIELOx1_ASAP7_75t_R
set flop_master       SDFHx1_ASAP7_75t_R
set clock_gate_master ICGx1_ASAP7_75t_R

# Function, count, master and the tie of each input
set spare_gates {
  inv   3 INVx1_ASAP7_75t_R   {A high}
  buf   2 BUFx2_ASAP7_75t_R   {A high}
  nand2 2 NAND2x1_ASAP7_75t_R {A high B high}
  nor2  2 NOR2x1_ASAP7_75t_R  {A low B low}
  aoi21 2 AOI21x1_ASAP7_75t_R {A1 high A2 high B low}
  oai21 2 OAI21x1_ASAP7_75t_R {A1 low A2 low B high}
  aoi22 1 AOI22x1_ASAP7_75t_R {A1 high A2 high B1 low B2 low}
  oai22 1 OAI22x1_ASAP7_75t_R {A1 low A2 low B1 high B2 high}
  xor2  1 XOR2x1_ASAP7_75t_R  {A high B high}
  xnor2 1 XNOR2x1_ASAP7_75t_R {A high B high}
}

# The core clock's root net and the scan enable that every scan flop reads
set core_clock [[$block findBTerm core_clk] getNet]
set scan_enable {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}

proc add_cell {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set sites [lsort -integer -index 0 [lsort -integer -index 1 $sites]]
set plan [open [file rootname $::env(OUT_DB)].txt w]
set index 0
set tie_loads {}
foreach site $sites {
  lassign $site x y
  set prefix [format "%s_%02d" $spare_prefix $index]
  puts $plan [format "cluster %s %.3f %.3f" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  set nets [dict create]
  foreach level {high low} master [list $tie_high_master $tie_low_master] pin {H L} {
    set net [odb::dbNet_create $block ${prefix}_$level]
    set tie [add_cell ${prefix}_tie_$level $master $x $y]
    [$tie findITerm $pin] connect $net
    dict set nets $level $net
    puts $plan "cell [$tie getName] $master"
  }

  foreach {function count master pins} $spare_gates {
    for {set copy 0} {$copy < $count} {incr copy} {
      set gate [add_cell ${prefix}_${function}_$copy $master $x $y]
      foreach {pin level} $pins {
        [$gate findITerm $pin] connect [dict get $nets $level]
      }
      puts $plan "cell [$gate getName] $master"
    }
  }

  set clock_gate [add_cell ${prefix}_clock_gate $clock_gate_master $x $y]
  foreach pin {CLK ENA SE} {
    [$clock_gate findITerm $pin] connect [dict get $nets low]
  }
  puts $plan "cell [$clock_gate getName] $clock_gate_master"

  # Sinks of the core tree, stitched with the other scan flops
  for {set copy 0} {$copy < 2} {incr copy} {
    set flop [add_cell ${prefix}_flop_$copy $flop_master $x $y]
    [$flop findITerm D] connect [dict get $nets low]
    [$flop findITerm CLK] connect $core_clock
    [$flop findITerm SE] connect $scan_enable
    puts $plan "cell [$flop getName] $flop_master"
  }

  dict for {level net} $nets {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $spare_tie_loads} {
      error "$prefix: $loads loads on the $level tie, over $spare_tie_loads"
    }
    lappend tie_loads $loads
  }
  incr index
}
close $plan

# Gates, ties and their nets are kept from sizing, buffering and removal;
# the flops stay free for the tree builder
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}_* $name] || [string match *_flop_* $name]} continue
  $inst setDoNotTouch 1
  incr kept
}
foreach net [$block getNets] {
  if {[string match ${spare_prefix}_* [$net getName]]} { $net setDoNotTouch 1 }
}

global_connect

set cells [expr {$index * (2 + [tcl::mathop::+ {*}[lmap {f count m p} $spare_gates { set count }]] + 3)}]
puts [format "spares: %d clusters, %d cells, %d kept from repair, grid %d x %d at %.2f x %.2f um, ties at most %d loads" \
  $index $cells $kept $columns $rows [expr {double($pitch_x) / $dbu}] [expr {double($pitch_y) / $dbu}] [lindex [lsort -integer $tie_loads] end]]

write_db $::env(OUT_DB)
