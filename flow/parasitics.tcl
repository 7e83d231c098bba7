# ============================================================================
# parasitics.tcl
# Routed parasitics by the sign-off extraction
# ============================================================================

# The layout tool's own extraction reads 8% more capacitance than the
# sign-off extraction on the same wires (run 24): setup reads worse, and
# short paths either way by up to 16 ps. Routed stages therefore time on the SPEF that
# flow/extract.tcl writes from their DEF, in the open extractor that
# sign-off runs, with the same rules and via resistance. EXTRACT holds its
# command line.
proc extract_routed {def spef log} {
  if {![info exists ::env(EXTRACT)] || $::env(EXTRACT) eq ""} {
    error "extract_routed: EXTRACT is not set"
  }
  set saved [array get ::env]
  set ::env(IN_DEF)   $def
  set ::env(OUT_SPEF) $spef
  file delete $spef
  set failed [catch {exec {*}$::env(EXTRACT) flow/extract.tcl >& $log} message]
  array unset ::env
  array set ::env $saved
  if {$failed} {
    error "extract_routed: extraction of $def failed, see $log: $message"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extract_routed: no SPEF from $def, see $log"
  }
}

# Every net with a load must carry parasitics. The extraction writes no
# net for a driver without loads (unused inputs, unused carry outputs),
# which the timer lists as unannotated and which are counted apart here.
proc check_annotation {report} {
  report_parasitic_annotation -report_unannotated > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set channel [open $report a]
  set section {}
  set unloaded 0
  set loaded {}
  set partial -1
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set section partial
    } elseif {$section eq "unannotated" && [string trim $line] ne ""} {
      set name [string trim $line]
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } else {
        set net [get_nets -quiet -of_objects [get_ports $name]]
      }
      set loads 0
      if {$net ne ""} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if {$loads > 0} { lappend loaded $name } else { incr unloaded }
    }
  }
  if {$partial < 0} { error "check_annotation: the timer's report has no count of partly annotated drivers" }
  puts $channel "annotation: $unloaded unannotated drivers without loads, [llength $loaded] with loads, $partial partly annotated"
  close $channel
  puts "annotation: $unloaded unannotated drivers without loads, [llength $loaded] with loads, $partial partly annotated"
  if {[llength $loaded] > 0 || $partial > 0} {
    error "check_annotation: loaded nets without full parasitics: [lrange $loaded 0 9]"
  }
}
