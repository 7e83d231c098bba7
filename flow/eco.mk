# ============================================================================
# eco.mk
# Patched sources, synthesis and layout of the ECO revisions
# ============================================================================

ECO_REVISIONS := eco_a eco_b
ECO_SOURCES   := rtl tb model tests design.json

.PHONY: eco-sources eco-synth $(addprefix eco-sources-,$(ECO_REVISIONS)) $(addprefix eco-synth-,$(ECO_REVISIONS))

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# The frozen sources stay as they are. Each revision's patches apply in name
# order to a copy, whose design description then points into the copy.
define eco_revision
$(1)_PATCHES := $$(sort $$(wildcard eco/$(1)/*.patch))
$(1)_SOURCE  := $(BUILD)/$(1)/src

$(BUILD)/$(1)/src.sha: $$($(1)_PATCHES) $$(shell git ls-files $(ECO_SOURCES) 2>/dev/null) flow/eco_sources.py FORCE
	$$(call stamp,$(1))

$(BUILD)/$(1)/src/design.json: $(BUILD)/$(1)/src.sha
	rm -rf $(BUILD)/$(1)/src
	mkdir -p $(BUILD)/$(1)/src
	cp -r $(ECO_SOURCES) $(BUILD)/$(1)/src/
	for patch in $$($(1)_PATCHES); do patch -p1 -s -d $(BUILD)/$(1)/src < $$$$patch || exit 1; done
	$(PYTHON) flow/eco_sources.py --root $(BUILD)/$(1)/src

eco-sources-$(1): $(BUILD)/$(1)/src/design.json

# Synthesis of the patched RTL, as for the base
$(BUILD)/$(1)/synth/inputs.sha: $(BUILD)/$(1)/src/design.json $(BUILD)/$(1)/src.sha $(FUNC_SDC) tools/synthesis.tcl FORCE
	$$(call stamp,LANES=$(LANES) $$($(1)_PATCHES))

$(BUILD)/$(1)/synth/$(TOP).v: $(BUILD)/$(1)/synth/inputs.sha
	rm -rf $(BUILD)/$(1)/synth/stages
	TOP=$(TOP) LANES=$(LANES) RTL_FILES="$$$$($(PYTHON) flow/eco_sources.py --root $(BUILD)/$(1)/src --list)" SDC_FILE=$(FUNC_SDC) \
	SYNTH_DIR=$(BUILD)/$(1)/synth PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$$(SYNTHESIZE) > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	$(PYTHON) flow/cell_counts.py $$@ > $(BUILD)/$(1)/synth/cell_counts.txt

eco-synth-$(1): $(BUILD)/$(1)/synth/$(TOP).v
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))

eco-sources: $(addprefix eco-sources-,$(ECO_REVISIONS))

eco-synth: $(addprefix eco-synth-,$(ECO_REVISIONS))
