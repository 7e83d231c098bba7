# ============================================================================
# eco_cone_timing.tcl
# Port timing of a change's cone on the routed base
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl

read_db $::env(IN_DB)

set_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(BASE_SPEF)

# The cone is timed against one virtual clock with the period of the
# fastest clock. Arrivals and required times are absolute, so an input
# delay is the arrival at the port's driver and an output delay is the
# period less the earliest required time at its loads. The slack that the
# cone must keep is added to every output delay.
set margin $::env(CONE_SLACK)
set period {}
foreach clock [all_clocks] {
  set value [get_property $clock period]
  if {$period eq {} || $value < $period} { set period $value }
}

# A new flop becomes a spare flop of the core tree. Its output is taken to
# switch as late as any spare flop's, and its input to be due one period
# after the edge, which the cone's few flop paths meet with room.
set flop_arrival 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ${spare_prefix}_*_flop_* [$inst getName]]} {
    set arrival [get_property [get_pins [$inst getName]/QN] arrival_max]
    if {$arrival ne "INF" && $arrival ne "-INF"} { set flop_arrival [expr {max($flop_arrival, $arrival)}] }
  }
}

set sdc [open $::env(OUT_SDC) w]
puts $sdc "create_clock -name virtual -period [format %.1f $period]"
set pins [open $::env(TIMING_PINS)]
foreach line [split [string trim [read $pins]] "\n"] {
  set direction [lindex $line 0]
  set port      [lindex $line 1]
  if {$direction eq "input"} {
    lassign [lrange $line 2 end] kind name
    switch $kind {
      flop { set arrival $flop_arrival }
      pin  { set arrival [get_property [get_pins $name] arrival_max] }
      port { set arrival [get_property [get_ports $name] arrival_max] }
    }
    if {[string is double -strict $arrival]} {
      puts $sdc [format "set_input_delay -clock virtual %.1f \[get_ports %s\]" $arrival $port]
    }
  } else {
    set required {}
    foreach name [lrange $line 2 end] {
      set value [expr {$name eq "flop" ? $period : [get_property [get_pins $name] required_max]}]
      if {[string is double -strict $value] && ($required eq {} || $value < $required)} { set required $value }
    }
    if {$required ne {}} {
      puts $sdc [format "set_output_delay -clock virtual %.1f \[get_ports %s\]" [expr {$period - $required + $margin}] $port]
    }
  }
}
close $pins

# Worst setup slack into the registers whose cone the change touches, as
# the base has it
if {[info exists ::env(CONE_REGISTERS)] && $::env(CONE_REGISTERS) ne ""} {
  set endpoints {}
  foreach pin [get_pins -of_objects [get_cells $::env(CONE_REGISTERS)]] {
    if {[get_property $pin lib_pin_name] eq "D"} { lappend endpoints $pin }
  }
  set path [lindex [find_timing_paths -path_delay max -to $endpoints -sort_by_slack] 0]
  puts $sdc [format "# cone slack %.1f" [get_property $path slack]]
}
close $sdc
