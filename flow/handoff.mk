# ============================================================================
# handoff.mk
# Hand-off views of each revision for chip integration
# ============================================================================

HANDOFF_BUILD := $(BUILD)/handoff
REVISIONS     := base eco_a eco_b $(GRADES)
HANDOFF_TCL   := flow/settings.tcl flow/view_corner.tcl

.PHONY: handoff $(addprefix handoff-,$(REVISIONS))

handoff: $(addprefix handoff-,$(REVISIONS)) handoff-compare

# Layout folder and sign-off run of a revision
revision_layout  = $(if $(filter base,$(1)),$(BUILD)/flow,$(BUILD)/$(1)/flow)
revision_signoff = $(BUILD)/signoff/$(TOP)$(if $(filter base,$(1)),,_$(1))

# A speed grade has constraints of its own, by mode
revision_sdc = constraints/$(TOP)$(if $(filter $(GRADES),$(1)),_$(1))_$(2).sdc

uppercase = $(shell echo $(1) | tr a-z A-Z)

# A layout session's outputs must all be there and not empty
define require_views
	@for view in $(1); do test -s $$view || { echo "$$view was not written"; exit 1; }; done
endef

# ----------------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------------

# The layout is taken as it stands and never rebuilt here, so the rules
# hang on a stamp of its content rather than on the flow's targets
define handoff_revision
$(1)_LAYOUT := $(call revision_layout,$(1))
$(1)_VIEWS  := $(HANDOFF_BUILD)/$(1)
$(1)_SESSION = IN_DB=$$($(1)_LAYOUT)/final.odb IN_SPEF=$$($(1)_LAYOUT)/final.spef PLATFORM_DIR=$(PLATFORM_DIR)

$$($(1)_VIEWS)/layout.sha: FORCE
	@mkdir -p $$(@D)/logs
	@for file in $$(addprefix $$($(1)_LAYOUT)/final.,odb def v spef gds); do \
	  test -s $$$$file || { echo "$$$$file not found: build the $(1) layout first"; exit 1; }; done
	@sha256sum $$(addprefix $$($(1)_LAYOUT)/final.,odb def v spef gds) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Layout, netlist and parasitics as routed
$$($(1)_VIEWS)/$(TOP).%: $$($(1)_VIEWS)/layout.sha
	cp $$($(1)_LAYOUT)/final.$$* $$@

$$($(1)_VIEWS)/$(TOP).lef: $$($(1)_VIEWS)/layout.sha flow/handoff_abstract.tcl flow/settings.tcl
	$$($(1)_SESSION) OUT_LEF=$$@ $$(LAYOUT) flow/handoff_abstract.tcl > $$(@D)/logs/abstract.log 2>&1 \
	  || { tail -20 $$(@D)/logs/abstract.log; exit 1; }
	$$(call require_views,$$@)

# Timing models by mode and corner. The rules below are static patterns on
# these lists, since a shift model's name also fits the functional pattern.
$(1)_LIBS       := $$(addprefix $$($(1)_VIEWS)/$(TOP)_,ss.lib tt.lib ff.lib)
$(1)_SHIFT_LIBS := $$(addprefix $$($(1)_VIEWS)/$(TOP)_shift_,ss.lib tt.lib ff.lib)

# Each mode's SDC without its input drivers, since a model would count the
# clock port's driver into every arc. Only the shift model gives scan_en
# arcs, as the functional mode holds it low.
$$($(1)_VIEWS)/model_%.sdc: $(call revision_sdc,$(1),%)
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

$$($(1)_LIBS): $$($(1)_VIEWS)/$(TOP)_%.lib: $$($(1)_VIEWS)/layout.sha $$($(1)_VIEWS)/model_func.sdc flow/handoff_model.tcl $(HANDOFF_TCL)
	$$($(1)_SESSION) CORNER=$$(call uppercase,$$*) SDC_FILE=$$($(1)_VIEWS)/model_func.sdc OUT_LIB=$$@ \
	  $$(LAYOUT) flow/handoff_model.tcl > $$(@D)/logs/model_$$*.log 2>&1 || { tail -20 $$(@D)/logs/model_$$*.log; exit 1; }
	$$(call require_views,$$@)

$$($(1)_SHIFT_LIBS): $$($(1)_VIEWS)/$(TOP)_shift_%.lib: $$($(1)_VIEWS)/layout.sha $$($(1)_VIEWS)/model_shift.sdc flow/handoff_model.tcl $(HANDOFF_TCL)
	$$($(1)_SESSION) CORNER=$$(call uppercase,$$*) SDC_FILE=$$($(1)_VIEWS)/model_shift.sdc OUT_LIB=$$@ \
	  $$(LAYOUT) flow/handoff_model.tcl > $$(@D)/logs/model_shift_$$*.log 2>&1 || { tail -20 $$(@D)/logs/model_shift_$$*.log; exit 1; }
	$$(call require_views,$$@)

# Extracted timing, one mode and corner a session
$$($(1)_VIEWS)/timing/%_summary.txt: $$($(1)_VIEWS)/layout.sha $(call revision_sdc,$(1),func) $(call revision_sdc,$(1),shift) \
                                      flow/handoff_timing.tcl $(HANDOFF_TCL)
	@mkdir -p $$(@D)
	$$($(1)_SESSION) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(call uppercase,$$(word 2,$$(subst _, ,$$*))) \
	  SDC_FILE=constraints/$(TOP)$(if $(filter $(GRADES),$(1)),_$(1))_$$(word 1,$$(subst _, ,$$*)).sdc REPORT_STEM=$$(@D)/$$* \
	  $$(LAYOUT) flow/handoff_timing.tcl > $$(@D)/../logs/timing_$$*.log 2>&1 || { tail -20 $$(@D)/../logs/timing_$$*.log; exit 1; }
	$$(call require_views,$$(addprefix $$(@D)/$$*,_summary.txt _setup.txt _hold.txt .sdc))
	@grep -E "^worst slack|^failing" $$@ | sed 's/^/$(1) $$*: /'

# Each mode's SDC as timed at SS, with the reference pin written out
$$($(1)_VIEWS)/$(TOP)_%.sdc: $$($(1)_VIEWS)/timing/%_ss_summary.txt
	cp $$($(1)_VIEWS)/timing/$$*_ss.sdc $$@

$$($(1)_VIEWS)/$(TOP)_pins.txt: $$($(1)_VIEWS)/layout.sha flow/pin_table.py
	$$(PINNED) $$(PYTHON) flow/pin_table.py --def $$($(1)_LAYOUT)/final.def --output $$@

# The sign-off run of this revision must have read this very layout
$$($(1)_VIEWS)/$(TOP)_ir_drop.txt: $$($(1)_VIEWS)/layout.sha flow/ir_report.py FORCE
	$$(PINNED) $$(PYTHON) flow/ir_report.py --signoff $(call revision_signoff,$(1)) \
	  --def $$($(1)_LAYOUT)/final.def --output $$@

$(1)_TIMING := $$(addprefix $$($(1)_VIEWS)/timing/,func_ss_summary.txt func_tt_summary.txt func_ff_summary.txt \
               shift_ss_summary.txt shift_tt_summary.txt shift_ff_summary.txt)

# The reports, which read the handed-off SPEF, against the sign-off run of
# the same layout: no negative slack, and within 5 ps in every mode and corner
$$($(1)_VIEWS)/signoff_slack.txt: $$($(1)_TIMING) flow/handoff_slack.py FORCE
	$$(PINNED) $$(PYTHON) flow/handoff_slack.py --revision $(1) --signoff $(call revision_signoff,$(1))/report.json \
	  --summaries $$($(1)_TIMING) --output $$@

# Views read back in a fresh session
$$($(1)_VIEWS)/logs/load.log: $$($(1)_VIEWS)/$(TOP).lef $$($(1)_LIBS) $$($(1)_SHIFT_LIBS) flow/handoff_load.tcl flow/settings.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) IN_LEF=$$< IN_LIBS="$$($(1)_LIBS) $$($(1)_SHIFT_LIBS)" \
	  $$(LAYOUT) flow/handoff_load.tcl > $$@.new 2>&1 || { tail -20 $$@.new; exit 1; }
	@mv $$@.new $$@
	@grep -E "^(lef|lib) " $$@

handoff-$(1): $$(addprefix $$($(1)_VIEWS)/$(TOP),.gds .lef .v .spef _func.sdc _shift.sdc _pins.txt _ir_drop.txt) \
              $$($(1)_LIBS) $$($(1)_SHIFT_LIBS) $$($(1)_TIMING) $$($(1)_VIEWS)/signoff_slack.txt $$($(1)_VIEWS)/logs/load.log
endef

$(foreach revision,$(REVISIONS),$(eval $(call handoff_revision,$(revision))))

# ----------------------------------------------------------------------------
# Models against the extracted layout
# ----------------------------------------------------------------------------

COMPARE_CORNERS := ss ff

.PHONY: handoff-compare $(addprefix handoff-compare-,$(REVISIONS))

handoff-compare: $(addprefix handoff-compare-,$(REVISIONS))

# Each corner of the model and of the layout is timed in a session of its own
define handoff_compare
$$($(1)_VIEWS)/compare/model_%.txt: $$($(1)_VIEWS)/$(TOP)_%.lib $$($(1)_VIEWS)/model_func.sdc flow/handoff_compare.tcl flow/settings.tcl
	@mkdir -p $$(@D) $$($(1)_VIEWS)/logs
	VIEW=model CORNER=$$(call uppercase,$$*) IN_LIB=$$< SDC_FILE=$$($(1)_VIEWS)/model_func.sdc OUT_FIGURES=$$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $$(LAYOUT) flow/handoff_compare.tcl > $$($(1)_VIEWS)/logs/compare_model_$$*.log 2>&1 \
	  || { rm -f $$@; tail -20 $$($(1)_VIEWS)/logs/compare_model_$$*.log; exit 1; }
	$$(call require_views,$$@)

$$($(1)_VIEWS)/compare/layout_%.txt: $$($(1)_VIEWS)/layout.sha $$($(1)_VIEWS)/model_func.sdc flow/handoff_compare.tcl $(HANDOFF_TCL)
	@mkdir -p $$(@D) $$($(1)_VIEWS)/logs
	$$($(1)_SESSION) VIEW=layout CORNER=$$(call uppercase,$$*) SDC_FILE=$$($(1)_VIEWS)/model_func.sdc OUT_FIGURES=$$@ \
	  $$(LAYOUT) flow/handoff_compare.tcl > $$($(1)_VIEWS)/logs/compare_layout_$$*.log 2>&1 \
	  || { rm -f $$@; tail -20 $$($(1)_VIEWS)/logs/compare_layout_$$*.log; exit 1; }
	$$(call require_views,$$@)

$$($(1)_VIEWS)/model_compare.txt: $$(addprefix $$($(1)_VIEWS)/compare/,$(foreach corner,$(COMPARE_CORNERS),model_$(corner).txt layout_$(corner).txt)) \
                                  flow/model_compare.py
	$$(PINNED) $$(PYTHON) flow/model_compare.py --revision $(1) --corners $(call uppercase,$(COMPARE_CORNERS)) \
	  --model $$(addprefix $$($(1)_VIEWS)/compare/model_,$(addsuffix .txt,$(COMPARE_CORNERS))) \
	  --layout $$(addprefix $$($(1)_VIEWS)/compare/layout_,$(addsuffix .txt,$(COMPARE_CORNERS))) --output $$@
	@cat $$@

handoff-compare-$(1): $$($(1)_VIEWS)/model_compare.txt
endef

$(foreach revision,$(REVISIONS),$(eval $(call handoff_compare,$(revision))))
