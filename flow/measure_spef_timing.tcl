# ============================================================================
# measure_spef_timing.tcl
# Final netlist timed on the sign-off and flow SPEF
# ============================================================================

source flow/measure_common.tcl

set process $::env(CORNER)
if {$process ni {SS FF TT}} { error "measure: CORNER must be SS, FF or TT, not $process" }
set mode    $::env(MODE)
set sdc     [measure_input SDC_FILE]
set netlist [measure_input IN_NETLIST]
set spefs   [dict create signoff [measure_input SIGNOFF_SPEF] flow [measure_input FLOW_SPEF]]
set paths   $::env(PATHS)
set stem    [measure_output OUT_STEM]

# ----------------------------------------------------------------------------
# Views and netlist
# ----------------------------------------------------------------------------

sta::suppress_msg 1212
set lib_dir $platform_dir/lib/NLDM
foreach flavor {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $netlist
link_design $design_top

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

proc read_parasitics {scene} {
  set spef [dict get $::spefs $scene]
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$divider ne "/"} { error "measure: $spef has the divider '$divider', not /" }
  read_spef $spef
  puts "measure: read $scene $spef"
}
read_parasitics signoff

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The port delays ask for clock arrivals while the SDC is read, and the
# timer keeps the reduced nets of that moment, so the file is read again
read_parasitics signoff

# ----------------------------------------------------------------------------
# Figures of one file
# ----------------------------------------------------------------------------

proc annotation {scene channel} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $text] != 2} { error "measure: no annotation counts after $scene" }
  puts $channel "scene $scene"
  puts $channel $text
}

proc worst {scene channel} {
  set figures {}
  foreach delay {max min} {
    set seen [dict create]
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} { error "measure: slack '$slack' at $scene $delay" }
      set name [get_full_name [get_property $end endpoint]]
      if {![dict exists $seen $name] || $slack < [dict get $seen $name]} { dict set seen $name $slack }
    }
    if {![dict size $seen]} { error "measure: no timed endpoint at $scene $delay" }
    set slacks [dict values $seen]
    set failing [lmap slack $slacks { if {$slack >= 0} continue; set slack }]
    set worst [tcl::mathfunc::min {*}$slacks]
    puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%d\t%d" $::mode $::process $scene $delay $worst \
      [tcl::mathop::+ 0.0 {*}$failing] [llength $failing] [llength $slacks]]
    lappend figures $worst
  }
  return $figures
}

# The worst paths, by delay, as pin objects, which stay valid when the
# parasitics are read again
proc worst_paths {} {
  set found {}
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count $::paths -endpoint_path_count 1]
    set ends [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
    foreach item [lrange $ends 0 [expr {$::paths - 1}]] {
      set end [lindex $item 1]
      lappend found [list $delay [lmap point [get_property $end points] { get_property $point pin }]]
    }
  }
  return $found
}

# A path timed again through exactly its pins; one row for each pin
proc time_path {channel id scene delay pins} {
  set through {}
  foreach pin [lrange $pins 1 end-1] { lappend through -through $pin }
  set found [find_timing_paths -path_delay $delay -from [lindex $pins 0] {*}$through -to [lindex $pins end] \
               -group_path_count 1 -endpoint_path_count 1]
  if {[llength $found] != 1 || $found eq "NULL"} {
    error "measure: path $id from [get_full_name [lindex $pins 0]] to [get_full_name [lindex $pins end]] not found at $scene"
  }
  set path [lindex $found 0]
  set slack [get_property $path slack]
  set points [get_property $path points]
  if {[llength $points] != [llength $pins]} { error "measure: path $id has [llength $points] pins at $scene, not [llength $pins]" }
  set arrival [get_property [lindex $points end] arrival]
  set required [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
  foreach point $points {
    set pin [get_property $point pin]
    # A port's net carries its name
    if {[get_property $pin is_port]} {
      set net [get_full_name $pin]
      set cell port
    } else {
      set net [get_full_name [get_nets -of_objects $pin]]
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    }
    puts $channel [format "%d\t%s\t%s\t%.4f\t%.4f\t%s\t%s\t%s\t%s\t%.4f" $id $scene $delay $slack $required \
      [get_full_name $pin] [get_property $pin direction] $cell $net [get_property $point arrival]]
  }
}

# ----------------------------------------------------------------------------
# Both files
# ----------------------------------------------------------------------------

# One corner a session, as sign-off times it. A SPEF read over another
# replaces the nets that it holds, so sign-off's file comes first and last
# and the flow's, which holds every net of sign-off's, in between.

set annotation_file [open $stem.annotation.txt w]
set slack_file [open $stem.slack.tsv w]
puts $slack_file "mode\tcorner\tscene\tdelay\tworst_ps\ttns_ps\tfailing\tendpoints"
set path_file [open $stem.paths.tsv w]
puts $path_file "path\tscene\tdelay\tslack_ps\trequired_ps\tpin\tdirection\tcell\tnet\tarrival_ps"

annotation signoff $annotation_file
set signoff_worst [worst signoff $slack_file]
set signoff_paths [worst_paths]

read_parasitics flow
annotation flow $annotation_file
worst flow $slack_file
set flow_paths [worst_paths]

# Each path once, numbered as found: sign-off's first
set listed [dict create]
foreach path [concat $signoff_paths $flow_paths] {
  lassign $path delay pins
  set key [list $delay [lmap pin $pins { get_full_name $pin }]]
  if {![dict exists $listed $key]} { dict set listed $key [list [expr {[dict size $listed] + 1}] $delay $pins] }
}
dict for {key path} $listed { time_path $path_file {*}[linsert $path 1 flow] }

read_parasitics signoff
dict for {key path} $listed { time_path $path_file {*}[linsert $path 1 signoff] }

# The last read must give sign-off's figures again, or the flow's file left
# nets behind that sign-off's does not hold
set again [open /dev/null w]
foreach before $signoff_worst after [worst signoff $again] {
  if {abs($before - $after) > 0.01} { error "measure: sign-off slack $before read again as $after" }
}
close $again

close $annotation_file
close $slack_file
close $path_file
puts "measure: $mode $process: [dict size $listed] paths on both files"
