# ============================================================================
# measure_common.tcl
# Set-up and endpoint tables of the measurements
# ============================================================================

# Sourced at the top level of each measurement script. Any input that is
# missing, and any figure that cannot be read, stops the script with an
# error, so that the layout tool exits non-zero and make fails.

source flow/settings.tcl

# An environment variable that names a readable file
proc measure_input {var} {
  if {![info exists ::env($var)] || $::env($var) eq ""} { error "measure: $var is not set" }
  set path $::env($var)
  if {![file isfile $path] || ![file readable $path]} { error "measure: $var = $path is missing or unreadable" }
  return $path
}

# An environment variable that names an output file; its folder is made
proc measure_output {var} {
  if {![info exists ::env($var)] || $::env($var) eq ""} { error "measure: $var is not set" }
  file mkdir [file dirname $::env($var)]
  return $::env($var)
}

# Database names carry the DEF escapes; the timer's and sign-off's do not
proc measure_plain {name} { string map {\\ {}} $name }

# Area of a master in um2
proc measure_area {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Functional constraints as the clock tree and route stages set them after
# the tree is built, with the clock wires priced as M5
proc measure_constrain {} {
  uplevel #0 {
    set_mode func
    set ::clock_tree_built 1
    read_sdc [measure_input SDC_FILE]
    set_propagated_clock [all_clocks]
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    source flow/scan_timing.tcl
    source flow/repair_margins.tcl
  }
}

# Masters of the macros, from the database
proc measure_macro_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend masters [[$inst getMaster] getName] }
  }
  lsort -unique $masters
}

# Class of a timing endpoint: SI (scan input of a scan flop), D (data input
# of a flop), macro (an SRAM pin), gate_enable (a clock gate's input),
# port (an output port) or other
proc measure_endpoint_class {pin macros} {
  if {[get_property $pin is_port]} { return port }
  set cell [get_property [get_property $pin instance] ref_name]
  set port [get_property $pin name]
  if {$cell in $macros} { return macro }
  if {[string match ICG* $cell]} { return gate_enable }
  if {[string match SDF* $cell] && $port eq "SI"} { return SI }
  if {$port eq "D"} { return D }
  return other
}

# Hold (min) slack in ps of every timed endpoint at a scene, the worst over
# its path groups: a dict of endpoint name to {class slack}
proc measure_endpoint_slacks {scene macros} {
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} { error "measure: slack of $name at $scene is '$slack'" }
    if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 1]} {
      dict set slacks $name [list [measure_endpoint_class $pin $macros] $slack]
    }
  }
  if {[dict size $slacks] == 0} { error "measure: no timed endpoint at scene $scene" }
  return $slacks
}

# Writes such a dict as a table: endpoint, class, slack_ps
proc measure_write_slacks {path slacks} {
  set channel [open $path w]
  puts $channel "endpoint\tclass\tslack_ps"
  dict for {name value} $slacks {
    puts $channel [format "%s\t%s\t%.3f" $name {*}$value]
  }
  close $channel
  puts "measure: wrote [dict size $slacks] endpoints to $path"
}

# Drivers without parasitics. Those of nets that feed no cell (unused
# inputs, nets to output ports only, unused outputs) and tie cells are
# expected; any other stops the script, since slacks would then be read on
# missing wires
proc measure_check_annotation {what} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]} {
    error "measure: no parasitic annotation count after $what"
  }
  set serious {}
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "measure: unannotated driver $name not found" }
    if {![get_property $pin is_port] && [string match TIE* [get_property [get_property $pin instance] ref_name]]} continue
    set net [get_property $pin net]
    if {$net eq ""} continue
    if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    lappend serious $name
  }
  puts "measure: $what: $missing drivers without parasitics, [llength $serious] of them on nets that feed cells"
  if {[llength $serious]} { error "measure: drivers without parasitics after $what: [lrange $serious 0 9]" }
  return $missing
}
