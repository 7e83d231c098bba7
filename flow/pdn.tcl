# ============================================================================
# pdn.tcl
# Power grid from the rails to the M8 and M9 mesh
# ============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset $strap_m5_offset -spacing $strap_spacing
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset $strap_m6_offset -spacing $strap_spacing
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -spacing $mesh_spacing
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -spacing $mesh_spacing

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The mesh meets the M5 straps through stacks across M6 and M7. Their
# default via rows stand too close for the V6 spacing rule, and a full
# column under a mesh strap makes an M6 pad taller than M6 allows. M8 to
# M9 arrays need a wider pitch as well.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# M5 straps cross the macros' M4 supply rails and meet the M6 straps and
# the mesh above, so each macro's current rises where it is drawn
define_pdn_grid -name macro -macro -voltage_domains CORE \
  -cells {fakeram_256x128 fakeram_256x64 fakeram7_64x256} \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]

add_pdn_stripe -grid macro -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 0.5 -spacing $strap_spacing

add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows

pdngen

# An open supply stops the flow here
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DB)
