# ============================================================================
# Makefile
# Build, check and sign-off targets of the scan engine
# ============================================================================

SHELL  := /bin/bash
BUILD  := build
PYTHON ?= python3

.PHONY: all test model signoff clean help

all: test

help:
	@echo "targets: test model synth floorplan place signoff clean"

# ----------------------------------------------------------------------------
# Tool commands and flow stages
# ----------------------------------------------------------------------------

-include tools/tools.mk
-include flow/flow.mk

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------

model:
	bash model/protocol/run.sh

clean:
	rm -rf $(BUILD)/*
