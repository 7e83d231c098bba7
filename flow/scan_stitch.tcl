# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, one clock domain each
# ============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

# The clock pin's net is followed back through clock gates and buffers
# to the clock port
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq {}} break
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} break
    }
    set net [$input getNet]
  }
  error "no clock port behind [[$iterm getInst] getName]"
}

set domains [dict create]
set follows [dict create]
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  set name [$inst getName]

  # A synchronizer's second stage rides right behind its first, so that
  # the first stage feeds nothing but the second
  if {[string match $synchronizer_second $name]} {
    dict set follows [string map [list $synchronizer_second_tag $synchronizer_first_tag] $name] $inst
    continue
  }
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each chain runs down the west half of its strip and back up the east
# half in rows of 2 um, so both of its ends lie near the scan pins on the
# north edge
proc serpentine {insts row_step} {
  set by_x [lsort -integer -index 0 [lmap inst $insts { list [lindex [$inst getLocation] 0] $inst }]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {down up} {
    set rows [dict create]
    foreach pair $part {
      set inst [lindex $pair 1]
      dict lappend rows [expr {[lindex [$inst getLocation] 1] / $row_step}] [list [lindex [$inst getLocation] 0] $inst]
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $rows $key]]
      if {$flip} { set row [lreverse $row] }
      lappend order {*}[lmap pair $row { lindex $pair 1 }]
      set flip [expr {!$flip}]
    }
  }
  return $order
}

set row_step [expr {2 * [$block getDefUnits]}]
set chains {}
foreach {domain count} [list core_clk $scan_chains_core fabric_clk $scan_chains_fabric] {
  set insts [lsort -integer -index 0 [lmap inst [dict get $domains $domain] { list [lindex [$inst getLocation] 0] $inst }]]
  set size  [expr {double([llength $insts]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set strip [lrange $insts [expr {round($index * $size)}] [expr {round(($index + 1) * $size) - 1}]]
    set order {}
    foreach inst [serpentine [lmap pair $strip { lindex $pair 1 }] $row_step] {
      lappend order $inst
      if {[dict exists $follows [$inst getName]]} {
        lappend order [dict get $follows [$inst getName]]
      }
    }
    lappend chains [list $domain $order]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Chain n runs from scan_in[n] to scan_out[n]; the tie that held each scan
# output low is replaced by the last flop of its chain
set report [open $::env(OUT_CHAINS) w]
set index 0
foreach chain $chains {
  lassign $chain domain order

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set port_net [$scan_out getNet]
  set buffer {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  set tie_net [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }

  puts $report "chain $index $domain [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan chain $index: $domain, [llength $order] flops"
  incr index
}
close $report

set stitched [tcl::mathop::+ {*}[lmap chain $chains { llength [lindex $chain 1] }]]
set flops 0
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} { incr flops }
}
if {$stitched != $flops} {
  error "$stitched of $flops scan flops are in chains"
}

write_db $::env(OUT_DB)
