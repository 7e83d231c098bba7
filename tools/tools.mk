# ============================================================================
# tools.mk
# Commands of the synthesis, layout and equivalence tools
# ============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8

# Tool runs may be held to a set of cores, as in PIN_CPUS=0-7
PIN_CPUS     ?=
PINNED        = $(if $(PIN_CPUS),taskset -c $(PIN_CPUS))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# gatesyn runs tools/synthesis.tcl with TOP, LANES, RTL_FILES, SDC_FILE,
# SYNTH_DIR, PLATFORM_DIR and THREADS in the environment
SYNTHESIZE = $(PINNED) gatesyn tools/synthesis.tcl

# gatesyn maps the cone of a metal-only change onto the spare masters
# (tools/spare_mapping.tcl), with CONE, CONE_SDC, MAPPED, SPARE_MASTERS and
# PLATFORM_DIR in the environment
SPARE_MAP  = $(PINNED) gatesyn tools/spare_mapping.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# laypnr runs the OpenROAD scripts of flow/, one stage a call
LAYOUT = $(PINNED) laypnr -exit -no_init -no_splash -threads $(THREADS)

# The ECO stage takes its netlist update and incremental routing from here
ECO_HOOKS = tools/eco_hooks.tcl

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

SIMULATE    = $(PINNED) poppy sim
EQUIVALENCE = $(PINNED) bash tools/equivalence.sh

# The project's own simulation checks, in four states; each command takes
# the check's file list last. The netlist runs without its cells' timing.
SIMULATE_SCAN_SHIFT = $(SIMULATE) --timescale 1ns/1ps -nospecify --top scan_shift_tb -f
SIMULATE_CONTROL    = $(SIMULATE) --timescale 1ns/1ps --top control_outputs_tb -f
SIMULATE_COUNTERS   = $(SIMULATE) --timescale 1ns/1ps --top counters_tb -f

# Unit testbenches, in four states like the checks above, each drawing
# from UNIT_SEED. Each command takes its file list last, and a bench that
# runs at both lane counts takes the count as make's first call argument.
# The bench of the arbiter, parser and schedule unit is the control path,
# since SIMULATE_CONTROL runs the check of the control outputs.
SIMULATE_UNIT            = $(SIMULATE) --timescale 1ns/1ps --seed $(UNIT_SEED)
SIMULATE_AHB_BRIDGE      = $(SIMULATE_UNIT) --top ahb_bridge_tb -f
SIMULATE_CONTROL_PATH    = $(SIMULATE_UNIT) --top control_tb -f
SIMULATE_PORT            = $(SIMULATE_UNIT) --top port_tb -f
SIMULATE_SEND_UNIT       = $(SIMULATE_UNIT) --top send_unit_tb -GLANES=$(1) -f
SIMULATE_REDUCTION_ARRAY = $(SIMULATE_UNIT) --top reduction_array_tb -GLANES=$(1) +vectors=$(2) -f
SIMULATE_PSUM_STORE      = $(SIMULATE_UNIT) --top psum_store_tb -GLANES=$(1) -f

# The top-level testbench for runs that sign-off does not make, in four
# states like the checks above. The command takes a file list that ends
# with the core clock's period, and then the run's plusargs.
SIMULATE_BENCH = $(SIMULATE) --timescale 1ns/1ps --top scan_engine_tb -f
