# ============================================================================
# scan_engine_1ghz_shift.sdc
# Scan shift mode constraints, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Functional core period in ps, which bounds the crossings and the core
# reset below; a speed grade's constraints change it alone
set core_period 1000

create_clock -name core_clk   -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM Liberty is typical only, so the macros carry a wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

# The tester forces inputs 0.5 to 3 ns after the clock edge at the pin and
# strobes outputs 3 ns before the next one
set core_inputs [get_ports {rx_t* tx_tready host_in_t* host_out_tready} -filter "direction == input"]
set core_inputs [concat $core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]]
set core_outputs [get_ports {tx_t* rx_tready host_out_t* host_in_tready} -filter "direction == output"]
set core_outputs [concat $core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]]

set_input_delay  -clock core_clk -max 3000 $core_inputs
set_input_delay  -clock core_clk -min 500  $core_inputs
set_output_delay -clock core_clk -max 3000 $core_outputs
set_output_delay -clock core_clk -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Fabric clock interfaces
# ----------------------------------------------------------------------------

set fabric_inputs  [get_ports {ahb_* fabric_rst_n scan_in[7]} -filter "direction == input"]
set fabric_outputs [get_ports {ahb_* irq scan_out[7]} -filter "direction == output"]

set_input_delay  -clock fabric_clk -max 3000 $fabric_inputs
set_input_delay  -clock fabric_clk -min 500  $fabric_inputs

set_output_delay -clock fabric_clk -max 3000 $fabric_outputs
set_output_delay -clock fabric_clk -min 0    $fabric_outputs

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The tester moves scan_en between shift and capture in the same window
# after an edge of either clock, and the enable reaches the scan flops and
# clock gates of both domains, so it is timed against both
set_input_delay  -clock fabric_clk -max 3000 -add_delay [get_ports scan_en]
set_input_delay  -clock fabric_clk -min 500  -add_delay [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# The AHB request flag crosses into the core through a two-flop
# synchronizer, with address, direction and data held stable behind it.
# The clocks stay unrelated in shift, so the functional bound of one core
# period is kept and hold is not checked across them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Acknowledge, core reset state and the interrupt level cross into the
# fabric the same way, with the response held behind the acknowledge,
# under the same bound
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# The tester keeps scan_en's window after an edge of either clock, so its
# paths into both domains, those across the two clocks included, keep a
# bound of half a shift period from the tester's edge in place of the core
# period above, which the input window alone exceeds. That leaves its tree
# 2 ns after the latest change. Hold is checked against each domain's own
# clock's window. The bound names the port alone, because the timer
# crashed on the port or its net named with -through.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks fabric_clk]
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks core_clk]

# core_rst_n is asynchronous at the pin and feeds only the reset
# synchronizer, so its wire is bounded instead of timed to a clock
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
