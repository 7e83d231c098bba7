# ============================================================================
# scan_swap.tcl
# Plain flops replaced by their scan twins
# ============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# The kit's scan replacement crashes on ASAP7, and the twins have more
# pins than odb's master swap allows, so each flop is built anew in place
# with its name and nets; the scan input stays open until stitching
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} continue

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setLocation $x $y
  $scan_flop setOrient $orient
  incr swapped
}
puts "scan swap: $swapped flops"

global_connect

write_db $::env(OUT_DB)
