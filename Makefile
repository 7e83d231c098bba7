# ============================================================================
# Makefile
# Build, check and sign-off targets of the scan engine
# ============================================================================

SHELL  := /bin/bash
BUILD  := build
PYTHON ?= python3

.PHONY: all test model signoff clean help ci equivalence

all: test

help:
	@echo "targets: test model synth floorplan place equivalence ci signoff clean"

# ----------------------------------------------------------------------------
# Tool commands and flow stages
# ----------------------------------------------------------------------------

-include tools/tools.mk
-include flow/flow.mk

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

equivalence: $(FLOW_BUILD)/detail_place.v
	TOP=$(TOP) LANES=$(LANES) RTL_FILES="$(RTL_FILES)" NETLIST=$< STAGES=$(SYNTH_BUILD)/stages \
	WORK_DIR=$(FLOW_BUILD)/equivalence PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(EQUIVALENCE)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# CI builds in folders of its own, and the first failing step ends it. The
# placement checks stop the flow at global placement; detailed placement
# follows, so that the floorplan check sees legal rows.
CI_BUILD  := $(BUILD)/ci
CI_FLOW   := SYNTH_BUILD=$(CI_BUILD)/synth FLOW_BUILD=$(CI_BUILD)/flow
CI_CHECKS := lock,design,bench,mutants

ci:
	@TIMEFORMAT="ci: function checks took %0R s"; \
	time $(PINNED) signoff run signoff/$(TOP).toml --only $(CI_CHECKS) --out $(CI_BUILD)/function -j $(THREADS)
	@TIMEFORMAT="ci: placement and its checks took %0R s"; \
	time $(MAKE) --no-print-directory $(CI_FLOW) place
	@TIMEFORMAT="ci: equivalence took %0R s"; \
	time $(MAKE) --no-print-directory $(CI_FLOW) equivalence
	@TIMEFORMAT="ci: early sign-off took %0R s"; \
	time $(PINNED) signoff run signoff/$(TOP).toml --early $(CI_BUILD)/flow/detail_place.def --out $(CI_BUILD)/early
	@TIMEFORMAT="ci: floorplan check took %0R s"; \
	time $(PYTHON) flow/check_floorplan.py --def $(CI_BUILD)/flow/detail_place.def --netlist $(CI_BUILD)/synth/$(TOP).v \
	  --spare $(CI_BUILD)/flow/global_place.spare --platform $(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------

model:
	bash model/protocol/run.sh

clean:
	rm -rf $(BUILD)/*
