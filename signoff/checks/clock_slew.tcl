# ============================================================================
# clock_slew.tcl
# Clock network slew against the SDC's clock-path limit
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl

read_db $::env(IN_DB)
set mode $::env(MODE)

# ----------------------------------------------------------------------------
# Clock-path limits of the mode
# ----------------------------------------------------------------------------

# The SDC's own command is wrapped while it is read, so a limit is found
# however the file writes or sources it. Rise and fall limits are not told
# apart: the smaller one holds for both edges.
set limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set slew [lindex $args end-1]
    foreach clock [get_clocks [lindex $args end]] {
      set name [get_name $clock]
      if {![dict exists $::limits $name] || $slew < [dict get $::limits $name]} {
        dict set ::limits $name $slew
      }
    }
  }
  sdc_set_max_transition {*}$args
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

if {![dict size $limits]} {
  puts "clock-pin slew ($mode): not applicable, the SDC sets no set_max_transition -clock_path"
  exit 0
}

set_propagated_clock [all_clocks]
read_spef $::env(IN_SPEF)

# ----------------------------------------------------------------------------
# Slew at every pin of each limited clock's network
# ----------------------------------------------------------------------------

# The network runs from the clock's source through buffers and clock gates
# to every register and macro clock pin
set failures 0
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
  dict for {clock limit} $limits {
    set pins [get_fanout -from [get_property [get_clocks $clock] sources]]
    set worst {0 {}}
    set over 0
    foreach pin $pins {
      with_output_to_variable text { report_slews -scenes $scene -digits 2 $pin }
      if {![regexp {\^ ([\d.]+):([\d.]+) v ([\d.]+):([\d.]+)} $text -> rise_min rise_max fall_min fall_max]} {
        puts "clock-pin slew ($mode $scene $clock): cannot run: unparsed slew report '[string trim $text]'"
        exit 1
      }
      set slew [expr {max($rise_max, $fall_max)}]
      if {$slew > $limit} { incr over }
      if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
    }
    lassign $worst slew pin
    puts [format "clock-pin slew %-5s %-4s %-10s worst %6.1f ps  limit %.1f ps  %s  (%d of %d pins over, worst at %s)" \
      $mode $scene $clock $slew $limit [expr {$over ? "FAIL" : "pass"}] $over [llength $pins] $pin]
    incr failures [expr {$over > 0}]
  }
}

exit [expr {$failures > 0}]
