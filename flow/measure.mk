# ============================================================================
# measure.mk
# Measurements of a layout's hold repair
# ============================================================================

# The layout's stage outputs (cts.odb, final.odb, final.spef,
# scan_chains.txt) and the sign-off command's output on the same layout
# (parasitics/, power/, report.json). Point these at any saved run, as in
#   make measure MEASURE_FLOW=/var/cache/run16_flow \
#     MEASURE_SIGNOFF=/var/cache/clean_build/signoff/scan_engine
MEASURE_FLOW    ?= $(FLOW_BUILD)
MEASURE_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
MEASURE_LIMITS  ?= signoff/$(TOP).limits.toml
MEASURE_BUILD   ?= $(BUILD)/measure

# Endpoints whose sign-off extracted hold slack lies below these (ps) count
# as short paths in the estimate comparison, at FF and in a second SS table
MEASURE_SHORT    ?= 30
MEASURE_SHORT_SS ?= 60

# Hold margins (ps) that the flow repairs to: clock tree stage on the
# placement estimate, route stage on global routes, and after extraction,
# at register inputs and at macro inputs (run 20 measured 10 5 2 for both)
MEASURE_MARGINS       ?= 1 1 2
MEASURE_MACRO_MARGINS ?= 6 4 2

MEASURE_RAW    := $(MEASURE_BUILD)/raw
MEASURE_LOGS   := $(MEASURE_BUILD)/logs
MEASURE_TABLES := $(PYTHON) flow/measure_tables.py

# The inputs are checked here and again by each script, and never built:
# the measurements run on what a flow and a sign-off left, and a missing
# input fails the target
MEASURE_NEED = @for file in $(1); do test -s $$file || { echo "measure: missing input $$file"; exit 1; }; done

# A measurement script in the layout tool, with its log; the tables it
# writes (the fourth argument) are removed first, so none is left from an
# earlier run when it fails
define measure_run
@mkdir -p $(MEASURE_RAW) $(MEASURE_LOGS)
@rm -f $(4)
$(1) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(FUNC_SDC) \
$(LAYOUT) flow/$(2).tcl > $(MEASURE_LOGS)/$(3).log 2>&1 || { tail -20 $(MEASURE_LOGS)/$(3).log; exit 1; }
@grep '^measure:' $(MEASURE_LOGS)/$(3).log
endef

.PHONY: measure measure-hold-cells measure-links measure-chain-length measure-power measure-estimates \
        measure-raw-cells measure-raw-links measure-raw-estimates measure-raw-signoff measure-raw-flow

measure: measure-hold-cells measure-links measure-chain-length measure-power measure-estimates

# ----------------------------------------------------------------------------
# Raw tables from the layout tool
# ----------------------------------------------------------------------------

# Hold buffers of the final layout and the kind of every instance
measure-raw-cells:
	$(call MEASURE_NEED,$(MEASURE_FLOW)/final.odb)
	$(call measure_run,IN_DB=$(MEASURE_FLOW)/final.odb OUT_HOLD=$(MEASURE_RAW)/hold_buffers.tsv \
	  OUT_INSTANCES=$(MEASURE_RAW)/instances.tsv,measure_hold_cells,hold_cells,\
	  $(MEASURE_RAW)/hold_buffers.tsv $(MEASURE_RAW)/instances.tsv)

# Chain links and FF hold slack of the clock tree stage without its hold
# buffers
measure-raw-links:
	$(call MEASURE_NEED,$(MEASURE_FLOW)/cts.odb $(FUNC_SDC))
	$(call measure_run,IN_DB=$(MEASURE_FLOW)/cts.odb OUT_LINKS=$(MEASURE_RAW)/links.tsv \
	  OUT_ENDPOINTS=$(MEASURE_RAW)/prerepair_endpoints_FF.tsv OUT_HOLD_NAMES=$(MEASURE_RAW)/cts_hold_names.txt,measure_links,links,\
	  $(MEASURE_RAW)/links.tsv $(MEASURE_RAW)/prerepair_endpoints_FF.tsv $(MEASURE_RAW)/cts_hold_names.txt)

# Hold slack of the final layout on the stages' estimates
measure-raw-estimates:
	$(call MEASURE_NEED,$(MEASURE_FLOW)/final.odb $(FUNC_SDC))
	$(call measure_run,IN_DB=$(MEASURE_FLOW)/final.odb SOURCE=estimates OUT_PREFIX=$(MEASURE_RAW)/final_,measure_parasitics,estimates,\
	  $(MEASURE_RAW)/final_placement_*.tsv $(MEASURE_RAW)/final_global_route_*.tsv)

# ... on the sign-off's extraction, each corner its own SPEF
measure-raw-signoff:
	$(call MEASURE_NEED,$(MEASURE_FLOW)/final.odb $(MEASURE_SIGNOFF)/parasitics/FF.spef $(MEASURE_SIGNOFF)/parasitics/SS.spef)
	$(call measure_run,IN_DB=$(MEASURE_FLOW)/final.odb SOURCE=spef SPEF_NAME=signoff OUT_PREFIX=$(MEASURE_RAW)/final_ \
	  SPEF_FAST=$(MEASURE_SIGNOFF)/parasitics/FF.spef SPEF_SLOW=$(MEASURE_SIGNOFF)/parasitics/SS.spef,measure_parasitics,spef_signoff,\
	  $(MEASURE_RAW)/final_signoff_*.tsv)

# ... and on the flow's own, one SPEF for both corners
measure-raw-flow:
	$(call MEASURE_NEED,$(MEASURE_FLOW)/final.odb $(MEASURE_FLOW)/final.spef)
	$(call measure_run,IN_DB=$(MEASURE_FLOW)/final.odb SOURCE=spef SPEF_NAME=flow OUT_PREFIX=$(MEASURE_RAW)/final_ \
	  SPEF_FAST=$(MEASURE_FLOW)/final.spef SPEF_SLOW=$(MEASURE_FLOW)/final.spef,measure_parasitics,spef_flow,\
	  $(MEASURE_RAW)/final_flow_*.tsv)

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

measure-hold-cells: measure-raw-cells measure-raw-links
	$(MEASURE_TABLES) hold-cells --hold $(MEASURE_RAW)/hold_buffers.tsv --instances $(MEASURE_RAW)/instances.tsv \
	  --cts-hold-names $(MEASURE_RAW)/cts_hold_names.txt --out $(MEASURE_BUILD)/hold_cells.txt

# Distance between the flops of each scan link, on the final placement
measure-chain-length:
	$(call MEASURE_NEED,$(MEASURE_FLOW)/final.def $(MEASURE_FLOW)/scan_chains.txt)
	@mkdir -p $(MEASURE_BUILD)
	$(PYTHON) flow/measure_chain_length.py --def $(MEASURE_FLOW)/final.def --chains $(MEASURE_FLOW)/scan_chains.txt \
	  --out $(MEASURE_BUILD)/chain_length.txt

measure-links: measure-raw-links
	$(call MEASURE_NEED,$(MEASURE_FLOW)/scan_chains.txt)
	$(MEASURE_TABLES) links --links $(MEASURE_RAW)/links.tsv --endpoints $(MEASURE_RAW)/prerepair_endpoints_FF.tsv \
	  --chains $(MEASURE_FLOW)/scan_chains.txt --out $(MEASURE_BUILD)/links.txt

measure-power: measure-raw-cells
	$(call MEASURE_NEED,$(MEASURE_SIGNOFF)/power/instances.tsv $(MEASURE_SIGNOFF)/power/clocks.log \
	  $(MEASURE_SIGNOFF)/report.json $(MEASURE_LIMITS))
	$(MEASURE_TABLES) power --power $(MEASURE_SIGNOFF)/power/instances.tsv --clocks $(MEASURE_SIGNOFF)/power/clocks.log \
	  --instances $(MEASURE_RAW)/instances.tsv --report $(MEASURE_SIGNOFF)/report.json --limits $(MEASURE_LIMITS) \
	  --out $(MEASURE_BUILD)/power.txt

measure-estimates: measure-raw-estimates measure-raw-signoff measure-raw-flow
	$(MEASURE_TABLES) estimates --dir $(MEASURE_RAW) --threshold $(MEASURE_SHORT) --threshold-ss $(MEASURE_SHORT_SS) \
	  --stage-margins $(MEASURE_MARGINS) --macro-margins $(MEASURE_MACRO_MARGINS) --out $(MEASURE_BUILD)/estimates.txt
