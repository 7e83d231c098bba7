# ============================================================================
# flow.mk
# Synthesis, floorplan, placement and placed timing targets
# ============================================================================

TOP          := scan_engine
LANES        ?= 4
SYNTH_BUILD  := $(BUILD)/synth
FLOW_BUILD   := $(BUILD)/flow
FUNC_SDC     := constraints/scan_engine_func.sdc
SHIFT_SDC    := constraints/scan_engine_shift.sdc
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
	OUT_CHAINS=$(FLOW_BUILD)/scan_chains_placed.txt SDC_FILE=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT) flow/$(1).tcl > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_BUILD)/$(TOP).v,))
$(eval $(call layout_stage,pins,$(FLOW_BUILD)/floorplan.odb,flow/pin_order.cfg))
$(eval $(call layout_stage,taps,$(FLOW_BUILD)/pins.odb,))
$(eval $(call layout_stage,pdn,$(FLOW_BUILD)/taps.odb,))
$(eval $(call layout_stage,scan_swap,$(FLOW_BUILD)/pdn.odb,))
$(eval $(call layout_stage,global_place,$(FLOW_BUILD)/scan_swap.odb,$(FUNC_SDC) $(SHIFT_SDC) flow/placement_checks.tcl))
$(eval $(call layout_stage,spares,$(FLOW_BUILD)/global_place.odb,))
$(eval $(call layout_stage,scan_stitch,$(FLOW_BUILD)/spares.odb,))
$(eval $(call layout_stage,detail_place,$(FLOW_BUILD)/scan_stitch.odb,$(FUNC_SDC)))

# Netlist of the placed stage, for equivalence. The final netlist comes
# from the final stage alone, so this rule names its stage.
$(FLOW_BUILD)/detail_place.v: $(FLOW_BUILD)/%.v: $(FLOW_BUILD)/%.odb flow/export.tcl
	IN_DB=$< OUT_NETLIST=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT) flow/export.tcl > $(FLOW_BUILD)/$*_export.log 2>&1 || { tail -20 $(FLOW_BUILD)/$*_export.log; exit 1; }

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
	  --spare $(FLOW_BUILD)/global_place.spare --platform $(PLATFORM_DIR) --pending signoff/pending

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

# ----------------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------------

BACKEND_BUILD  := $(BUILD)/backend
BACKEND_COMMON := $(FLOW_COMMON) flow/corners.tcl flow/clock_figures.tcl flow/scan_timing.tcl \
                  flow/macro_clocks.tcl flow/shift_mode.tcl \
                  flow/repair_margins.tcl flow/parasitics.tcl flow/extract.tcl
LAYOUT_PICTURE := runs/layout.png

# Routed stages time on the SPEF of the open extractor that sign-off runs,
# with its rules and via resistance (flow/extract.tcl), in place of the
# layout tool's own extraction, which reads 8% more capacitance
EXTRACT := openroad -exit -no_init -no_splash

# The detailed router runs on a fixed number of threads, so that a rebuild
# gives the same wires
ROUTE_THREADS  ?= 4

KIT_LEFS  := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
             asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef \
             fakeram_256x64.lef fakeram7_64x256.lef)
KIT_GDS   := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
             asap7sc7p5t_28_SL_220121a.gds)

# The kit ships no layout of the fakeram macros, so their cells stay empty
EMPTY_GDS := fakeram.*

.PHONY: cts route final layout-picture spare-picture feed-points

# As layout_stage, with a script of its own name and a folder for reports
define backend_stage
$(FLOW_BUILD)/$(1).sha: $(3) $(4) flow/$(2).tcl $(BACKEND_COMMON) FORCE
	$$(call stamp,$(1))

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).sha
	@mkdir -p $(BACKEND_BUILD)/$(1)
	IN_DB=$(3) OUT_DB=$$@ OUT_DEF=$(FLOW_BUILD)/$(1).def OUT_NETLIST=$(FLOW_BUILD)/$(1).v \
	OUT_SPEF=$(FLOW_BUILD)/$(1).spef REPORT_DIR=$(BACKEND_BUILD)/$(1) SDC_FILE=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	OUT_CHAINS=$(FLOW_BUILD)/scan_chains.txt PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT="$(EXTRACT)" \
	$$(LAYOUT) flow/$(2).tcl > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1).log; exit 1; }
endef

$(eval $(call backend_stage,cts,cts,$(FLOW_BUILD)/detail_place.odb,$(FUNC_SDC) $(SHIFT_SDC) flow/scan_restitch.tcl))

# The clock tree stage stitches the chains again by leaf and writes them
$(FLOW_BUILD)/scan_chains.txt: $(FLOW_BUILD)/cts.odb ;
$(eval $(call backend_stage,route,route,$(FLOW_BUILD)/cts.odb,$(FUNC_SDC) $(SHIFT_SDC)))
$(eval $(call backend_stage,final,finish,$(FLOW_BUILD)/route.odb,$(FUNC_SDC) $(SHIFT_SDC)))

$(FLOW_BUILD)/route.odb: override THREADS := $(ROUTE_THREADS)

# The final stage writes the hand-off SPEF beside its database
$(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/final.odb ;

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd top=$(TOP) -rd def_file=$(FLOW_BUILD)/final.def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" \
	  -rd allow_empty="$(EMPTY_GDS)" > $(FLOW_BUILD)/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/gds.log; exit 1; }

cts: $(FLOW_BUILD)/cts.odb

route: $(FLOW_BUILD)/route.odb

final: $(FLOW_BUILD)/final.gds $(LAYOUT_PICTURE)

layout-picture: $(LAYOUT_PICTURE)

# The sign-off configuration's feed points follow the routed grid; the
# table in signoff/ is rewritten from it and committed
feed-points: $(FLOW_BUILD)/final.odb flow/feed_points.py
	$(PYTHON) flow/feed_points.py --def $(FLOW_BUILD)/final.def --write signoff/$(TOP).common.toml

# The die with each spare cluster outlined, wires left out
SPARE_PICTURE := runs/spares.png

spare-picture: $(SPARE_PICTURE)

$(SPARE_PICTURE): $(FLOW_BUILD)/final.odb flow/picture.tcl flow/mark_cells.py
	@mkdir -p $(BACKEND_BUILD)
	grep "^cell" $(FLOW_BUILD)/spares.txt | cut -d' ' -f2 > $(BACKEND_BUILD)/spare_cells.txt
	QT_QPA_PLATFORM=offscreen IN_DEF=$(FLOW_BUILD)/final.def OUT_IMAGE=$(BACKEND_BUILD)/spares.png \
	MARK_CELLS=$(BACKEND_BUILD)/spare_cells.txt MARK_BOXES=$(BACKEND_BUILD)/spare_cells.boxes \
	PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init -no_splash flow/picture.tcl > $(BACKEND_BUILD)/spare_picture.log 2>&1 \
	  || { tail -5 $(BACKEND_BUILD)/spare_picture.log; exit 1; }
	$(PYTHON) flow/mark_cells.py --image $(BACKEND_BUILD)/spares.png --boxes $(BACKEND_BUILD)/spare_cells.boxes \
	  --area "0 0 $$(grep DIEAREA $(FLOW_BUILD)/final.def | awk '{printf "%g %g", $$7 / 1000, $$8 / 1000}')" \
	  --group 'spare_[0-9]+' --pad 1.0 --width 800 --output $@

# Drawn from the final DEF, fill included, then reduced for the repository
$(LAYOUT_PICTURE): $(FLOW_BUILD)/final.odb flow/picture.tcl
	@mkdir -p $(BACKEND_BUILD)
	QT_QPA_PLATFORM=offscreen IN_DEF=$(FLOW_BUILD)/final.def OUT_IMAGE=$(BACKEND_BUILD)/layout.png \
	PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init -no_splash flow/picture.tcl > $(BACKEND_BUILD)/picture.log 2>&1
	convert $(BACKEND_BUILD)/layout.png -resize 800x -colors 64 $@
