# ============================================================================
# flow.mk
# Synthesis, floorplan, placement and placed timing targets
# ============================================================================

TOP          := scan_engine
LANES        ?= 8
SYNTH_BUILD  := $(BUILD)/synth
FLOW_BUILD   := $(BUILD)/flow
FUNC_SDC     := constraints/scan_engine_func.sdc
FLOW_COMMON  := flow/settings.tcl flow/libraries.tcl
PICTURE      := runs/placement.png

# Sources in the order of design.json, the package first without it
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES := rtl/scan_pkg.sv $(filter-out rtl/scan_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

.PHONY: synth floorplan place timing picture congestion check-floorplan pin-order FORCE
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a step's inputs and settings, and is touched
# only when they change, so a step runs again on new content, not on dates
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_BUILD)/$(TOP).v

$(SYNTH_BUILD)/inputs.sha: $(RTL_FILES) $(FUNC_SDC) tools/synthesis.tcl FORCE
	$(call stamp,LANES=$(LANES))

$(SYNTH_BUILD)/$(TOP).v: $(SYNTH_BUILD)/inputs.sha
	rm -rf $(SYNTH_BUILD)/stages
	TOP=$(TOP) LANES=$(LANES) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
	SYNTH_DIR=$(SYNTH_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(SYNTHESIZE) > $(SYNTH_BUILD)/synth.log 2>&1 || { tail -20 $(SYNTH_BUILD)/synth.log; exit 1; }
	$(PYTHON) flow/cell_counts.py $@ > $(SYNTH_BUILD)/cell_counts.txt
	@tail -3 $(SYNTH_BUILD)/cell_counts.txt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own
define layout_stage
$(FLOW_BUILD)/$(1).sha: $(2) $(3) flow/$(1).tcl $(FLOW_COMMON) FORCE
	$$(call stamp,$(1))

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).sha
	NETLIST=$(SYNTH_BUILD)/$(TOP).v IN_DB=$(2) OUT_DB=$$@ OUT_DEF=$(FLOW_BUILD)/$(1).def \
	OUT_CHAINS=$(FLOW_BUILD)/scan_chains.txt SDC_FILE=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT) flow/$(1).tcl > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_BUILD)/$(TOP).v,))
$(eval $(call layout_stage,pins,$(FLOW_BUILD)/floorplan.odb,flow/pin_order.cfg))
$(eval $(call layout_stage,taps,$(FLOW_BUILD)/pins.odb,))
$(eval $(call layout_stage,pdn,$(FLOW_BUILD)/taps.odb,))
$(eval $(call layout_stage,scan_swap,$(FLOW_BUILD)/pdn.odb,))
$(eval $(call layout_stage,global_place,$(FLOW_BUILD)/scan_swap.odb,$(FUNC_SDC)))
$(eval $(call layout_stage,scan_stitch,$(FLOW_BUILD)/global_place.odb,))
$(eval $(call layout_stage,detail_place,$(FLOW_BUILD)/scan_stitch.odb,$(FUNC_SDC)))

floorplan: $(FLOW_BUILD)/pdn.odb

place: $(FLOW_BUILD)/detail_place.odb

# ----------------------------------------------------------------------------
# Reports and picture
# ----------------------------------------------------------------------------

timing: $(FLOW_BUILD)/reports/summary.txt

$(FLOW_BUILD)/timing.sha: $(FLOW_BUILD)/detail_place.odb $(FUNC_SDC) flow/timing.tcl $(FLOW_COMMON) FORCE
	$(call stamp,timing)

$(FLOW_BUILD)/reports/summary.txt: $(FLOW_BUILD)/timing.sha
	@mkdir -p $(@D)
	IN_DB=$(FLOW_BUILD)/detail_place.odb REPORT_DIR=$(@D) SDC_FILE=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT) flow/timing.tcl > $(FLOW_BUILD)/timing.log 2>&1 || { tail -20 $(FLOW_BUILD)/timing.log; exit 1; }
	@cat $@

congestion: $(FLOW_BUILD)/detail_place.odb
	@mkdir -p $(FLOW_BUILD)/reports
	IN_DB=$< REPORT_DIR=$(FLOW_BUILD)/reports PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT) flow/congestion.tcl > $(FLOW_BUILD)/congestion.log 2>&1 || { tail -20 $(FLOW_BUILD)/congestion.log; exit 1; }
	@grep -i "overflow" $(FLOW_BUILD)/congestion.log | tail -2

check-floorplan: $(FLOW_BUILD)/detail_place.odb
	$(PYTHON) flow/check_floorplan.py --def $(FLOW_BUILD)/detail_place.def --netlist $(SYNTH_BUILD)/$(TOP).v \
	  --spare $(FLOW_BUILD)/global_place.spare --platform $(PLATFORM_DIR)

picture: $(PICTURE)

# Drawn large enough to show the cells, then reduced for the repository
$(PICTURE): $(FLOW_BUILD)/detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen IN_DEF=$(FLOW_BUILD)/detail_place.def OUT_IMAGE=$(FLOW_BUILD)/placement.png \
	PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init -no_splash flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1
	convert $(FLOW_BUILD)/placement.png -resize 800x -colors 64 $@

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

pin-order:
	$(PYTHON) flow/pin_order.py --rtl rtl/$(TOP).sv --output flow/pin_order.cfg

FORCE:
