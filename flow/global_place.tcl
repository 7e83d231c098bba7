# ============================================================================
# global_place.tcl
# Timing-driven global placement with space kept for the ECOs
# ============================================================================

source flow/settings.tcl
set read_physical 0
source flow/libraries.tcl

read_db $::env(IN_DB)

# The SDC's messages are kept for the placement checks
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $sdc_messages

source $platform_dir/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs

# Case analysis hides the scan enable from the port buffers, so its root
# buffer goes in by name
insert_buffer -net scan_en -buffer_cell $scan_enable_root \
  -buffer_name scan_enable_root -net_name scan_enable_tree

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The stream port registers stay in a band along the edge of their pins,
# above the macro row, so that the long haul to and from the header
# pipeline falls on register paths of a whole period and not on the port
# budget. Other cells may share the band.
set core    [$block getCoreArea]
set row_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
}
set band_width [expr {round($edge_band_width * $dbu)}]
set band_y0    [expr {$row_top + round($macro_halo * $dbu)}]
foreach {edge patterns} $edge_groups {
  set x0 [expr {$edge eq "west" ? [$core xMin] : [$core xMax] - $band_width}]
  set region [odb::dbRegion_create $block ${edge}_ports]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $band_y0 [expr {$x0 + $band_width}] [$core yMax]
  set group [odb::dbGroup_create $region ${edge}_ports]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        $group addInst $inst
        break
      }
    }
  }
  puts "port band $edge: [llength [$group getInsts]] cells"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Space for the ECOs
# ----------------------------------------------------------------------------

# A square of low density is centred on each unit that an ECO changes, and
# the placement is refined around it
set half [expr {round($spare_size * $dbu / 2)}]
set core [$block getCoreArea]
set squares {}
set spare_file [open [file rootname $::env(OUT_DB)].spare w]
foreach unit $spare_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match "$unit.*" [string map {\\ {}} [$inst getName]]]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    error "no cells of $unit"
  }
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]

  # A square that would cover an earlier one moves beside it, away from it
  foreach earlier $squares {
    lassign $earlier x0 y0
    set dx [expr {$x - $x0}]
    set dy [expr {$y - $y0}]
    if {abs($dx) >= 2 * $half || abs($dy) >= 2 * $half} continue
    if {abs($dx) >= abs($dy)} {
      set x [expr {$x0 + ($dx < 0 ? -2 : 2) * $half}]
    } else {
      set y [expr {$y0 + ($dy < 0 ? -2 : 2) * $half}]
    }
  }
  set x [expr {min(max($x, [$core xMin] + $half), [$core xMax] - $half)}]
  set y [expr {min(max($y, [$core yMin] + $half), [$core yMax] - $half)}]
  lappend squares [list $x $y]
  set region [lmap value [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] {
    expr {double($value) / $dbu}
  }]
  puts "spare space beside $unit: $region"
  puts $spare_file "$unit $region"
  create_blockage -region $region -max_density $spare_density
}
close $spare_file

global_placement -incremental -timing_driven -routability_driven -density $place_density

# The squares have done their work; legalization and repair may use them,
# and DEF has no form for a soft partial blockage
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

source flow/placement_checks.tcl

write_db $::env(OUT_DB)
