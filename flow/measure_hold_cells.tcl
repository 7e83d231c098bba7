# ============================================================================
# measure_hold_cells.tcl
# Hold buffers by the class of pins they serve
# ============================================================================

# IN_DB          layout database (the final one)
# OUT_HOLD       table of hold buffers: one row a buffer
# OUT_INSTANCES  table of all instances: name, master, kind, area

source flow/measure_common.tcl

read_db [measure_input IN_DB]
set block [ord::get_db_block]

set sequential_patterns {SDF* DFF* ASYNC_DFF* DHL* DLL*}
proc is_flop {master_name} {
  foreach pattern $::sequential_patterns {
    if {[string match $pattern $master_name]} { return 1 }
  }
  return 0
}
proc is_hold {inst} { string match hold* [$inst getName] }

# Output terminal of a buffer
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "measure: [$inst getName] has no output pin"
}

# Class of a sink pin, and its description
proc sink_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set master_name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return macro }
  if {[string match SDF* $master_name] && $pin eq "SI"} { return SI }
  if {$pin eq "D" && [is_flop $master_name]} { return D }
  if {[string match ICG* $master_name] && $pin in {ENA SE}} { return gate_enable }
  return other
}

# Sinks reached from a hold buffer through chains of hold buffers: a list of
# {class detail} pairs, where detail is master/pin or the port name. Other
# buffers and inverters on the way (port buffers, the setup repair's
# inverter pairs) are passed through too, and their masters are put in
# front of the detail, as in BUFx2_ASAP7_75t_R>port:scan_out[3].
proc hold_sinks {inst {via {}}} {
  set found {}
  set net [[output_iterm $inst] getNet]
  if {$net eq "NULL"} { return [list [list other "${via}unconnected"]] }
  foreach bterm [$net getBTerms] {
    lappend found [list port "${via}port:[$bterm getName]"]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    set master [[$sink getMaster] getName]
    if {[is_hold $sink]} {
      lappend found {*}[hold_sinks $sink $via]
    } elseif {[string match {BUF*} $master] || [string match {INV*} $master]} {
      if {[string length $via] > 400} { error "measure: runaway buffer chain after [$inst getName]" }
      lappend found {*}[hold_sinks $sink "${via}${master}>"]
    } else {
      lappend found [list [sink_class $iterm] "${via}${master}/[[$iterm getMTerm] getName]"]
    }
  }
  return $found
}

# Driver of the net at a hold buffer's input: {kind name}, where kind is
# hold (another hold buffer), port, or the driving master/pin
proc hold_driver {inst} {
  set input {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input $iterm }
  }
  set net [$input getNet]
  if {$net eq "NULL"} { return {none -} }
  foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[is_hold $driver]} { return [list hold [$driver getName]] }
    return [list "[[$driver getMaster] getName]/[[$iterm getMTerm] getName]" [$driver getName]]
  }
  return {none -}
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

set channel [open [measure_output OUT_HOLD] w]
puts $channel "name\tmaster\tarea_um2\tdriver_kind\tclasses\tsink_count\tsinks"
set count 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set master [$inst getMaster]
  set sinks [hold_sinks $inst]
  if {![llength $sinks]} { set sinks {{other no-sink}} }
  set classes [lsort -unique [lmap sink $sinks { lindex $sink 0 }]]
  set details [lsort -unique [lmap sink $sinks { join $sink : }]]
  puts $channel [format "%s\t%s\t%.6f\t%s\t%s\t%d\t%s" [measure_plain [$inst getName]] [$master getName] \
    [measure_area $master] [lindex [hold_driver $inst] 0] [join $classes ,] [llength $sinks] [join $details " "]]
  incr count
}
close $channel
if {$count == 0} { error "measure: no hold* buffers in [measure_input IN_DB]" }
puts "measure: $count hold buffers"

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------

# Clock buffers drive clock nets: the tree's buffers, the macros' clock
# buffers and the root buffers, beside the clock gates
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

set channel [open [measure_output OUT_INSTANCES] w]
puts $channel "instance\tmaster\tkind\tarea_um2\tplaced"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    set kind filler
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[is_hold $inst]} {
    set kind hold
  } elseif {[string match ICG* $name]} {
    set kind clock_gate
  } elseif {[is_flop $name]} {
    set kind sequential
  } elseif {[drives_clock $inst]} {
    set kind clock_buffer
  } elseif {[string match TIE* $name]} {
    set kind tie
  } else {
    set kind combinational
  }
  puts $channel [format "%s\t%s\t%s\t%.6f\t%d" [measure_plain [$inst getName]] $name $kind [measure_area $master] [$inst isPlaced]]
}
close $channel
puts "measure: [llength [$block getInsts]] instances"
