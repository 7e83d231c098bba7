# ============================================================================
# settings.tcl
# Layout settings of the scan engine, by stage
# ============================================================================

set design_top          scan_engine
set platform_dir        $::env(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline fixed at RTL freeze: 242.19 x 161.46 um, 1.5:1
set die_height          161.46
set aspect_ratio        1.5
set utilization         0.46
set site_name           asap7sc7p5t
set row_height          0.270
set site_width          0.054

# Room between die and core edges for the pins, clear of the strap ends
set core_margin         2.160

# Keep-out around every macro, and the channels its pins face
set macro_halo          2.0
set pin_channels        6

# M4 tracks left free between the stacked rank-map macros, so that the
# pin next to the shared edge can be reached with spacing to the other
set macro_stack_tracks  4

# Macro instances by master and role; bank and half come from the name
set context_master      fakeram7_64x256
set rank_map_master     fakeram_256x64
set psum_master         fakeram_256x128
set psum_pattern        {u_bank(\d)_(lo|hi)\.}
set rank_map_pattern    {u_map(\d)\.}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_order_file      flow/pin_order.cfg
set pin_edge_margin     4.0

# North edge spans as fractions of the core width
set north_spans         {scan {0.20 0.40} clock {0.45 0.55} ahb {0.60 0.95}}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width          0.018
set strap_m5_width      0.120
set strap_m5_pitch      5.400
set strap_m6_width      0.288
set strap_spacing       0.600
set strap_m5_offset     1.000
set macro_strap_width   0.120
set macro_strap_pitch   2.160

# Each rail's mesh straps are 2.0 um wide, the most that M8 and M9 allow,
# every 10 um, and the two rails interleave 5 um apart
set mesh_width          2.000
set mesh_pitch          10.000
set mesh_offset         2.000
set mesh_spacing        [expr {$mesh_pitch / 2 - $mesh_width}]

# One M6 strap of each rail sits in every gap between mesh straps. An M6
# strap of the other rail under a mesh strap would block its stacks to M5.
set strap_m6_pitch      [expr {$mesh_pitch / 2}]
set strap_m6_offset     [expr {$mesh_offset + $mesh_pitch / 4 - ($strap_m6_width + $strap_spacing) / 2}]

# Cut rows of a stack from M5 to the mesh. Seven rows at 78 nm keep its M6
# and M7 pads 522 nm tall, below the 640 nm limit on M6 height.
set stack_rows          7

# Narrower than the row halo, so the first rail beside a macro meets a strap
set macro_grid_halo     1.0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.62
set signal_layers       M2-M7
set clock_layers        M4-M7
set route_adjustment    0.25

# Cells that layout repair leaves alone, as in synthesis, and the SLVT
# cells, which serve only the scan shift padding
set dont_use_cells      {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* *_ASAP7_75t_SL}

# Stream port registers in a band along the edge of their pins
set edge_band_width     20.0
set edge_groups         {west {u_rx_port.* u_send_unit.u_tx_stage.main_*} east {u_host_port.* u_send_unit.u_host_stage.main_*}}

# Low-density space kept for the ECOs, beside these units
set spare_units         {u_operand_arbiter u_register_file u_schedule_unit.u_wait_tracker}
set spare_size          20.0
set spare_density       12

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters on a grid of at most 30 um, found by a search in 0.5 um steps
# that stays 1 um inside the core. Each tie cell drives at most the
# fanout bound of every other net.
set spare_prefix        spare
set spare_pitch         30.0
set spare_search_step   0.5
set spare_core_inset    1.0
set spare_tie_loads     24

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------

# Hold margins in ps over the constraints' own, at register data inputs and
# at macro inputs. The placement estimate of the clock tree stage reads
# short paths more kindly than the sign-off extraction, by 1.0 and 6.2 ps at
# the median, and global routes by 0.5 and 3.6 ps (run 20).
set cts_hold_margins      {1 6}
set route_hold_margins    {1 4}

# The wires that the router mends around new cells move their neighbours'
# coupling by a fraction of a picosecond, so 2 ps is kept at every input
# on extracted wires
set extracted_hold_margin 2

# Global routes read setup some 25 ps worse than the sign-off extraction
# (runs 16 and 21), so 15 ps kept there leaves about 40 at sign-off
set route_setup_margin    15

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains_core    7
set scan_chains_fabric  1
set scan_enable_fanout  24
set scan_enable_root    BUFx4_ASAP7_75t_R

# Synchronizer stages by name; a second stage follows its first in a chain
set synchronizer_first_tag    stage1
set synchronizer_second_tag   stage2
set synchronizer_second       *.stage2*

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# A speed grade's settings are read last and change only what they name
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
