# ============================================================================
# measure_links.tcl
# Scan chain links and their hold slack at FF before hold repair
# ============================================================================

# IN_DB           the clock tree stage's database (cts.odb)
# SDC_FILE        functional constraints
# OUT_LINKS       one row a chain link: flops, leaf clock nets, clock gates,
#                 FF hold slack at SI, clock arrivals at both CLK pins
# OUT_ENDPOINTS   FF hold slack of every endpoint, hold buffers taken out
# OUT_HOLD_NAMES  names of the hold buffers that the database held
#
# "Before repair" is the database with its hold* buffers removed, timed on
# the placement estimate as the clock tree stage repaired it. Cells that
# hold repair resized stay as they are.

source flow/measure_common.tcl
source flow/corners.tcl
source flow/clock_figures.tcl

read_db [measure_input IN_DB]
set block [ord::get_db_block]
measure_constrain

# ----------------------------------------------------------------------------
# Hold buffers out
# ----------------------------------------------------------------------------

set names {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { lappend names [$inst getName] }
}
# remove_buffers strips every buffer, the clock tree too, when it gets no
# names: never call it so
if {![llength $names]} { error "measure: no hold* buffers in [measure_input IN_DB]" }

set channel [open [measure_output OUT_HOLD_NAMES] w]
foreach name $names { puts $channel [measure_plain $name] }
close $channel

proc buffer_census {} {
  set all 0; set hold 0; set clock 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr all
    if {[string match hold* [$inst getName]]} { incr hold }
    if {[string match clkbuf* [$inst getName]]} { incr clock }
  }
  list $all $hold $clock
}

lassign [buffer_census] all_before hold_before clock_before
remove_buffers {*}$names
lassign [buffer_census] all_after hold_after clock_after
puts "measure: instances $all_before -> $all_after, hold* $hold_before -> $hold_after, clkbuf* $clock_before -> $clock_after"
if {$hold_after != 0 || $all_before - $all_after != [llength $names] || $clock_after != $clock_before} {
  error "measure: remove_buffers removed [expr {$all_before - $all_after}] instances for [llength $names] hold buffers ($hold_after left, clock buffers $clock_before -> $clock_after)"
}

estimate_parasitics -placement
measure_check_annotation "placement estimate"

# ----------------------------------------------------------------------------
# Endpoint slacks at FF
# ----------------------------------------------------------------------------

set macros [measure_macro_masters]
set slacks [measure_endpoint_slacks fast $macros]
measure_write_slacks [measure_output OUT_ENDPOINTS] $slacks

# ----------------------------------------------------------------------------
# Links from connectivity
# ----------------------------------------------------------------------------

# Driver of a pin's net, through any buffers and inverters between (the
# setup repair puts inverter pairs on some links): {inst pin cells inverted}
proc trace_driver {iterm} {
  set cells 0
  set inverted 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list {} {} $cells $inverted] }
    if {[llength [$net getBTerms]]} { return [list {} port $cells $inverted] }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq {}} { return [list {} {} $cells $inverted] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
      set iterm [$inst findITerm A]
      incr cells
      continue
    }
    return [list $inst [[$driver getMTerm] getName] $cells $inverted]
  }
}

# Clock gate behind a clock pin: the first ICG instance on the way back
# through clock buffers and inverters, or the clock port
proc clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return "port:[$bterm getName]" }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq {}} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return [measure_plain [$driver getName]] }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return "cell:[measure_plain [$driver getName]]" }
    set net [$input getNet]
  }
  error "measure: no clock gate or port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Rising-edge arrival at a clock pin at FF: {early late}
proc clock_arrival {pin clock} {
  with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { error "measure: no $clock arrival at $pin" }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "measure: unreadable arrival at $pin"
  }
  list $early $late
}

set channel [open [measure_output OUT_LINKS] w]
puts $channel [join {launch capture clock launch_leaf capture_leaf launch_gate capture_gate cells_between slack_ps
  launch_early_ps launch_late_ps capture_early_ps capture_late_ps} \t]
set links 0
set gates [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [trace_driver [$inst findITerm SI]] driver pin buffers inverted
  if {$driver eq {} || $pin ne "QN" || ![string match SDF* [[$driver getMaster] getName]]} continue
  if {$inverted} { error "measure: odd number of inverters from [$driver getName]/QN to [$inst getName]/SI" }

  set capture_name [measure_plain [$inst getName]]
  set launch_name [measure_plain [$driver getName]]
  set endpoint "$capture_name/SI"
  if {![dict exists $slacks $endpoint]} { error "measure: no FF hold slack at $endpoint" }

  set row [list $launch_name $capture_name]
  set launch_clk [$driver findITerm CLK]
  set capture_clk [$inst findITerm CLK]
  set clocks [get_property [get_pins $capture_name/CLK] clocks]
  if {[llength $clocks] != 1} { error "measure: $capture_name/CLK has [llength $clocks] clocks" }
  set clock [get_name $clocks]
  lappend row $clock [measure_plain [[$launch_clk getNet] getName]] [measure_plain [[$capture_clk getNet] getName]]
  lappend row [clock_gate $launch_clk] [clock_gate $capture_clk] $buffers [lindex [dict get $slacks $endpoint] 1]
  lappend row {*}[clock_arrival [get_pins $launch_name/CLK] $clock] {*}[clock_arrival [get_pins $capture_name/CLK] $clock]
  puts $channel [join $row \t]
  incr links
}
close $channel
if {$links == 0} { error "measure: no scan chain links found" }
puts "measure: $links chain links"
