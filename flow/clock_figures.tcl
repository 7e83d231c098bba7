# ============================================================================
# clock_figures.tcl
# Insertion delay and skew over register and macro clock pins
# ============================================================================

# Latency of the rising edge at one clock pin, midway between early and
# late; empty where the clock does not reach it
proc clock_pin_latency {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { return {} }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return {} }
  return [expr {($early + $late) / 2.0}]
}

# Latency of the rising edge at every register and macro clock pin of a
# clock, midway between early and late, so the derates do not count as
# skew. The macros' clock pins are among the registers' here, and clock
# gates are not sinks. Returns {pin latency} pairs.
proc clock_sink_latencies {clock scene} {
  set pins [all_registers -edge_triggered -clock_pins]
  set found {}
  foreach pin $pins {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
    set latency [clock_pin_latency $pin $clock $scene]
    if {$latency ne {}} {
      lappend found [get_full_name $pin] $latency
    }
  }
  return $found
}

# Sinks, least, mean and largest latency and skew of a clock at a scene,
# registers alone or with the macros
proc clock_latency_summary {clock scene {with_macros 0}} {
  set values {}
  dict for {pin value} [clock_sink_latencies $clock $scene] {
    if {$with_macros || ![string match */clk $pin]} { lappend values $value }
  }
  set values [lsort -real $values]
  if {![llength $values]} { return {} }
  dict create sinks [llength $values] min [lindex $values 0] max [lindex $values end] \
    mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] skew [expr {[lindex $values end] - [lindex $values 0]}]
}

# One line a clock and scene: sinks, least, mean and largest latency, skew
proc report_clock_figures {clocks scenes channel} {
  foreach clock $clocks {
    foreach scene $scenes {
      set latencies [clock_sink_latencies $clock $scene]
      if {![llength $latencies]} {
        puts $channel [format "%-10s %-5s no propagated sinks" $clock $scene]
        continue
      }
      set values [lsort -real [dict values $latencies]]
      set least  [lindex $values 0]
      set most   [lindex $values end]
      set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set macro_values [lmap {pin value} $latencies { if {![string match */clk $pin]} continue; set value }]
      set macro_text [expr {[llength $macro_values] ? [format "macros %.1f..%.1f" [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]] : ""}]
      puts $channel [format "%-10s %-5s sinks %6d  latency min %6.1f mean %6.1f max %6.1f  skew %5.1f  %s" \
        $clock $scene [llength $values] $least $mean $most [expr {$most - $least}] $macro_text]
    }
  }
}

# One line a macro: its clock pin's latency at both corners
proc report_macro_clocks {channel} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_full_name [get_pins [$inst getName]/clk]]
    puts $channel [format "  %-40s slow %6.1f  fast %6.1f" $pin \
      [clock_pin_latency $pin core_clk slow] [clock_pin_latency $pin core_clk fast]]
  }
}
