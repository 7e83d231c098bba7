# ============================================================================
# spare_mapping.tcl
# Mapping of a change's cone onto spare gates with gatesyn
# ============================================================================

# Called from tools.mk with CONE, CONE_SDC, MAPPED, SPARE_MASTERS and
# PLATFORM_DIR in the environment. The cone is a module of plain
# assignments, so every gate is built anew from the spare masters alone,
# for the port timing that the routed base gives.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

read_liberty $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz

read_verilog -top cone $::env(CONE)
read_sdc $::env(CONE_SDC)

# Every cell but the spare masters is barred
set_dont_use *
unset_dont_use $::env(SPARE_MASTERS)

synthesize
report_cell_usage
report_checks -path_count 4 -digits 1
write_netlist -flat $::env(MAPPED)
