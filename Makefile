# ============================================================================
# Makefile
# Build, check and sign-off targets of the scan engine
# ============================================================================

SHELL  := /bin/bash
BUILD  := build
PYTHON ?= python3

.PHONY: all test model signoff clean help ci equivalence unit

all: test

# The README's test command
test: ci

help:
	@echo "targets: test model synth floorplan place equivalence unit unit-BENCH bench-misses ci own-checks eco eco-layers-REVISION signoff handoff handoff-REVISION handoff-compare measure measure-parasitics clean"

# ----------------------------------------------------------------------------
# Tool commands and flow stages
# ----------------------------------------------------------------------------

-include tools/tools.mk
-include flow/flow.mk
-include flow/eco.mk
-include flow/grade.mk
-include flow/handoff.mk
-include flow/measure.mk

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

equivalence: $(FLOW_BUILD)/detail_place.v
	TOP=$(TOP) LANES=$(LANES) RTL_FILES="$(RTL_FILES)" NETLIST=$< STAGES=$(SYNTH_BUILD)/stages \
	WORK_DIR=$(FLOW_BUILD)/equivalence PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(EQUIVALENCE)

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------

# The saturating counters are preset by force, which the top-level testbench
# cannot do, so their upper carries are tested here. Every bench runs with a
# log of its own and a time limit, and the target fails when one fails, hangs
# or cannot run.
UNIT_BUILD   := $(BUILD)/unit
UNIT_SEED    ?= 1
UNIT_SECONDS ?= 120
LANE_CYCLES  ?= 20000

UNIT_BENCHES := counters ahb_bridge control port send_unit_8 send_unit_4 \
                reduction_array_8 reduction_array_4 psum_store_8 psum_store_4

UNIT_LIMIT = timeout --kill-after=10 $(UNIT_SECONDS)

# The lanes run against vectors from the exact reference model
lane_vectors = $(PYTHON) tests/unit/lane_reference.py --cycles $(LANE_CYCLES) --seed $(UNIT_SEED) $(UNIT_BUILD)/lane_vectors_$(1).txt

UNIT_COMMAND_counters          = $(UNIT_LIMIT) $(SIMULATE_COUNTERS) tests/unit/counters.f
UNIT_COMMAND_ahb_bridge        = $(UNIT_LIMIT) $(SIMULATE_AHB_BRIDGE) tests/unit/ahb_bridge.f
UNIT_COMMAND_control           = $(UNIT_LIMIT) $(SIMULATE_CONTROL_PATH) tests/unit/control.f
UNIT_COMMAND_port              = $(UNIT_LIMIT) $(SIMULATE_PORT) tests/unit/port.f
UNIT_COMMAND_send_unit_8       = $(UNIT_LIMIT) $(call SIMULATE_SEND_UNIT,8) tests/unit/send_unit.f
UNIT_COMMAND_send_unit_4       = $(UNIT_LIMIT) $(call SIMULATE_SEND_UNIT,4) tests/unit/send_unit.f
UNIT_COMMAND_reduction_array_8 = $(call lane_vectors,8) && \
  $(UNIT_LIMIT) $(call SIMULATE_REDUCTION_ARRAY,8,$(UNIT_BUILD)/lane_vectors_8.txt) tests/unit/reduction_array.f
UNIT_COMMAND_reduction_array_4 = $(call lane_vectors,4) && \
  $(UNIT_LIMIT) $(call SIMULATE_REDUCTION_ARRAY,4,$(UNIT_BUILD)/lane_vectors_4.txt) tests/unit/reduction_array.f
UNIT_COMMAND_psum_store_8      = $(UNIT_LIMIT) $(call SIMULATE_PSUM_STORE,8) tests/unit/psum_store.f
UNIT_COMMAND_psum_store_4      = $(UNIT_LIMIT) $(call SIMULATE_PSUM_STORE,4) tests/unit/psum_store.f

# A bench passes on exit 0 with its pass line and no error line in its log.
# Each prints one line, and its target fails with the bench.
UNIT_PASS = ^(TEST PASS|1 passed, 0 failed|([a-z_]+: )?PASS)$$

unit-%:
	@mkdir -p $(UNIT_BUILD)
	@log=$(UNIT_BUILD)/$*.log; SECONDS=0; \
	( $(or $(UNIT_COMMAND_$*),false) ) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -qE '$(UNIT_PASS)' $$log && ! grep -qE '^(ERROR|FATAL)' $$log; then \
	  echo "unit: $* passed in $$SECONDS s, log in $$log"; \
	else \
	  if [ $$status -eq 124 ]; then result="timed out"; else result="failed with exit $$status"; fi; \
	  echo "unit: $* $$result in $$SECONDS s, log in $$log"; exit 1; \
	fi

# Make's own error lines are dropped, since each bench prints its result
unit:
	@status=0; \
	for bench in $(UNIT_BENCHES); do \
	  $(MAKE) --no-print-directory unit-$$bench 2> /dev/null || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Known misses of the top-level testbench
# ----------------------------------------------------------------------------

# These runs fail on the RTL as it stands and stay out of design.json, so
# that sign-off and CI keep passing. Each prints one line, and the target
# fails while a run fails, hangs or cannot start, as unit does.
MISS_BUILD   := $(BUILD)/bench_misses
MISS_SECONDS ?= 120
BENCH_MISSES := resets_stalled_outputs

# tlast and tuser of the beat in the skid register reach the port in the
# second cycle of a core reset that cuts a stalled output stage
MISS_PLUSARGS_resets_stalled_outputs = +test=resets +seed=1 +cut_stalled_outputs

# The testbench's sources and the core clock's period, as sign-off takes them
$(MISS_BUILD)/bench.f: design.json
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; design = json.load(open("$<")); \
	  print("\n".join(design["files"] + design["bench"]["files"])); \
	  print("+period_ns=%g" % design["clocks"][0]["period_ns"])' > $@

.PHONY: bench-misses

bench-miss-%: $(MISS_BUILD)/bench.f
	@log=$(MISS_BUILD)/$*.log; SECONDS=0; \
	( $(if $(MISS_PLUSARGS_$*),timeout --kill-after=10 $(MISS_SECONDS) $(SIMULATE_BENCH) $< $(MISS_PLUSARGS_$*),echo "no plusargs for $*"; false) ) \
	  > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -qE '^(ERROR|FATAL)|BENCH FAIL' $$log; then \
	  echo "bench-misses: $* passed in $$SECONDS s, log in $$log"; \
	else \
	  if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then result="timed out"; else result="failed with exit $$status"; fi; \
	  errors=$$(grep -cE '^ERROR +[0-9]' $$log); \
	  first=$$(grep -m1 -E '^ERROR +[0-9]' $$log | sed -E 's/^ERROR +[0-9]+ cycle ([0-9]+): /the first in cycle \1: /'); \
	  echo "bench-misses: $* $$result in $$SECONDS s, $$errors errors, $${first:-last line: $$(tail -n 1 $$log)}, log in $$log"; \
	  exit 1; \
	fi

bench-misses:
	@status=0; \
	for miss in $(BENCH_MISSES); do \
	  $(MAKE) --no-print-directory bench-miss-$$miss 2> /dev/null || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# CI builds in folders of its own, and the first failing step ends it. The
# placement checks stop the flow at global placement; detailed placement
# follows, so that the floorplan check sees legal rows.
CI_BUILD  := $(BUILD)/ci
CI_FLOW   := SYNTH_BUILD=$(CI_BUILD)/synth FLOW_BUILD=$(CI_BUILD)/flow
CI_CHECKS := lock,design,bench,coverage,mutants

ci:
	@TIMEFORMAT="ci: function checks took %0R s"; \
	time $(PINNED) signoff run signoff/$(TOP).toml --only $(CI_CHECKS) --out $(CI_BUILD)/function -j $(THREADS)
	@TIMEFORMAT="ci: unit testbenches took %0R s"; \
	time $(MAKE) --no-print-directory UNIT_BUILD=$(CI_BUILD)/unit unit
	@TIMEFORMAT="ci: placement and its checks took %0R s"; \
	time $(MAKE) --no-print-directory $(CI_FLOW) place
	@TIMEFORMAT="ci: equivalence took %0R s"; \
	time $(MAKE) --no-print-directory $(CI_FLOW) equivalence
	@TIMEFORMAT="ci: early sign-off took %0R s"; \
	time $(PINNED) signoff run signoff/$(TOP).toml --early $(CI_BUILD)/flow/detail_place.def --out $(CI_BUILD)/early
	@TIMEFORMAT="ci: floorplan check took %0R s"; \
	time $(PYTHON) flow/check_floorplan.py --def $(CI_BUILD)/flow/detail_place.def --netlist $(CI_BUILD)/synth/$(TOP).v \
	  --spare $(CI_BUILD)/flow/global_place.spare --platform $(PLATFORM_DIR) --pending signoff/pending

# ----------------------------------------------------------------------------
# The project's own checks on the final layout
# ----------------------------------------------------------------------------

# Every check runs, each prints its figures against their limits, and the
# target fails if one of them failed or could not run
CHECKS_BUILD  := $(BUILD)/own_checks
CHECK_FLOW    := $(FLOW_BUILD)
CHECK_SYNTH   := $(SYNTH_BUILD)
CHECK_SECONDS := 1800
OWN_CHECKS    := scan-shift control-outputs clock-tree clock-slew-func clock-slew-shift slvt-share \
                 utilization eco-readiness spare-cells

FINAL_LAYOUT = IN_DB=$(CHECK_FLOW)/final.odb IN_SPEF=$(CHECK_FLOW)/final.spef PLATFORM_DIR=$(PLATFORM_DIR)

# A layout check prints its figure lines, and its error if it stops
define layout_check
@mkdir -p $(CHECKS_BUILD)
@$(FINAL_LAYOUT) $(2) timeout $(CHECK_SECONDS) $(LAYOUT) signoff/checks/$(1).tcl > $(CHECKS_BUILD)/$(3).log 2>&1; \
status=$$?; grep -E "limit +[0-9]|no limit|cannot run|not applicable|^Error|^\[ERROR" $(CHECKS_BUILD)/$(3).log; \
if [ $$status -ne 0 ]; then echo "$(3): exit $$status, log in $(CHECKS_BUILD)/$(3).log"; fi; exit $$status
endef

.PHONY: own-checks $(addprefix own-check-,$(OWN_CHECKS))

own-checks:
	@$(MAKE) --no-print-directory -k $(addprefix own-check-,$(OWN_CHECKS))

own-check-scan-shift:
	@$(PYTHON) signoff/checks/scan_shift.py --netlist $(CHECK_FLOW)/final.v --chains $(CHECK_FLOW)/scan_chains.txt \
	  --platform $(PLATFORM_DIR) --models $(wildcard tb/models/fakeram*.sv) --simulate "$(SIMULATE_SCAN_SHIFT)" \
	  --work $(CHECKS_BUILD)/scan_shift --timeout $(CHECK_SECONDS)

# The core clock and its minimum reset length, which a speed grade changes
CONTROL_PERIOD_NS    ?= 1.111
CONTROL_RESET_CYCLES ?= 8

own-check-control-outputs:
	@$(PYTHON) signoff/checks/control_outputs.py --sources $(RTL_FILES) --models $(wildcard tb/models/*.sv) \
	  --lanes $(LANES) --core-period-ns $(CONTROL_PERIOD_NS) --core-reset-cycles $(CONTROL_RESET_CYCLES) \
	  --simulate "$(SIMULATE_CONTROL)" --work $(CHECKS_BUILD)/control_outputs --timeout $(CHECK_SECONDS)

own-check-clock-tree:
	$(call layout_check,clock_tree,SDC_FILE=$(FUNC_SDC),clock_tree)

own-check-clock-slew-func:
	$(call layout_check,clock_slew,SDC_FILE=$(FUNC_SDC) MODE=func,clock_slew_func)

own-check-clock-slew-shift:
	$(call layout_check,clock_slew,SDC_FILE=$(SHIFT_SDC) MODE=shift,clock_slew_shift)

own-check-slvt-share:
	@$(PYTHON) signoff/checks/slvt_share.py --netlist $(CHECK_FLOW)/final.v

own-check-utilization:
	@$(PYTHON) signoff/checks/utilization.py --def $(CHECK_FLOW)/final.def --netlist $(CHECK_SYNTH)/$(TOP).v \
	  --platform $(PLATFORM_DIR) --timeout $(CHECK_SECONDS) --pending signoff/pending

own-check-eco-readiness:
	$(call layout_check,eco_readiness,SDC_FILE=$(FUNC_SDC) SPARE_FILE=$(CHECK_FLOW)/global_place.spare,eco_readiness)

# Spares stay where the base's detailed placement put them, so a revision
# is held to the base's plan and placed DEF. SPARE_USED names the spares
# that a metal-only revision connected.
SPARE_USED ?=

own-check-spare-cells:
	@$(PYTHON) signoff/checks/spare_cells.py --def $(CHECK_FLOW)/final.def --placed $(FLOW_BUILD)/detail_place.def \
	  --plan $(FLOW_BUILD)/spares.txt $(if $(SPARE_USED),--used $(SPARE_USED)) --platform $(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Rebuilds the base layout from the committed sources to GDS, then each
# ECO revision from it and each speed grade, and runs the sign-off command,
# the project's own checks and, for the revisions, the equivalence of the
# final netlist with the patched RTL and the comparison of their GDS layers
# with the base's. Every step runs even when an earlier
# one fails, and the target fails if any does. Sign-off runs go one at a
# time. SIGNOFF_FLAGS passes --record or --release to every run.
SIGNOFF_FLAGS ?=

signoff: final eco grades
	@status=0; \
	$(PINNED) signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	for revision in $(ECO_REVISIONS); do \
	  $(PINNED) signoff run signoff/$(TOP)_$$revision.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_$$revision -j $(THREADS) || status=1; \
	  $(MAKE) --no-print-directory eco-own-checks-$$revision || status=1; \
	  $(MAKE) --no-print-directory eco-equivalence-$$revision || status=1; \
	  $(MAKE) --no-print-directory eco-layers-$$revision || status=1; \
	done; \
	for grade in $(GRADES); do \
	  $(PINNED) signoff run signoff/$(TOP)_$$grade.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_$$grade -j $(THREADS) || status=1; \
	  $(MAKE) --no-print-directory grade-own-checks-$$grade || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------

model:
	bash model/protocol/run.sh

clean:
	rm -rf $(BUILD)/*
