# ============================================================================
# eco.mk
# Patched sources, synthesis and layout of the ECO revisions
# ============================================================================

ECO_REVISIONS := eco_a eco_b

# Unit whose spare square takes each revision's new cells
ECO_UNIT_eco_a := u_operand_arbiter
ECO_UNIT_eco_b := u_register_file
ECO_SOURCES   := rtl tb model tests design.json

.PHONY: eco-sources eco-synth eco $(addprefix eco-,$(ECO_REVISIONS)) $(addprefix eco-sources-,$(ECO_REVISIONS)) $(addprefix eco-synth-,$(ECO_REVISIONS))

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

# Final views as for the base
$(BUILD)/$(1)/flow/final.sha: $(BUILD)/$(1)/flow/eco.odb flow/finish.tcl $(BACKEND_COMMON) $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$$(call stamp,$(1) final)

$(BUILD)/$(1)/flow/final.odb: $(BUILD)/$(1)/flow/final.sha
	@mkdir -p $(BUILD)/$(1)/backend/final
	IN_DB=$(BUILD)/$(1)/flow/eco.odb OUT_DB=$$@ OUT_DEF=$(BUILD)/$(1)/flow/final.def OUT_NETLIST=$(BUILD)/$(1)/flow/final.v \
	OUT_SPEF=$(BUILD)/$(1)/flow/final.spef REPORT_DIR=$(BUILD)/$(1)/backend/final SDC_FILE=$(FUNC_SDC) \
	SHIFT_SDC=$(SHIFT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT="$(EXTRACT)" \
	$$(LAYOUT) flow/finish.tcl > $(BUILD)/$(1)/flow/final.log 2>&1 || { tail -20 $(BUILD)/$(1)/flow/final.log; exit 1; }

$(BUILD)/$(1)/flow/final.gds: $(BUILD)/$(1)/flow/final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd top=$(TOP) -rd def_file=$(BUILD)/$(1)/flow/final.def -rd out_file=$$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" \
	  -rd allow_empty="$(EMPTY_GDS)" > $(BUILD)/$(1)/flow/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/flow/gds.log; exit 1; }

# Picture of the spare square that took the change, from the final DEF,
# with the new cells outlined. A metal-only change is drawn around the
# spares and base gates that it took or left, with its touched nets' wires.
$(1)_AREA = $(if $(filter $(1),$(ECO_METAL_REVISIONS)),marked,$$(shell grep $(ECO_UNIT_$(1)) $(FLOW_BUILD)/global_place.spare | cut -d' ' -f2-))
$(1)_NETS = $(if $(filter $(1),$(ECO_METAL_REVISIONS)),--def $(BUILD)/$(1)/flow/final.def --nets $(BUILD)/$(1)/backend/new_nets.txt)

runs/$(1)_region.png: $(BUILD)/$(1)/flow/final.odb flow/picture.tcl flow/mark_cells.py
	grep -E "^(added|used|unused) " $(BUILD)/$(1)/backend/eco/eco_summary.txt | grep -v FILLER | awk '{print $$$$2}' > $(BUILD)/$(1)/backend/new_cells.txt
	grep "^touched " $(BUILD)/$(1)/backend/eco/eco_summary.txt | awk '{print $$$$2}' > $(BUILD)/$(1)/backend/new_nets.txt || true
	QT_QPA_PLATFORM=offscreen IN_DEF=$(BUILD)/$(1)/flow/final.def OUT_IMAGE=$(BUILD)/$(1)/backend/region.png \
	PICTURE_AREA="$$($(1)_AREA)" MARK_CELLS=$(BUILD)/$(1)/backend/new_cells.txt MARK_BOXES=$(BUILD)/$(1)/backend/new_cells.boxes \
	PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/$(1)/backend/picture.log 2>&1 \
	  || { tail -5 $(BUILD)/$(1)/backend/picture.log; exit 1; }
	$(PYTHON) flow/mark_cells.py --image $(BUILD)/$(1)/backend/region.png --boxes $(BUILD)/$(1)/backend/new_cells.boxes \
	  --area "$$$$(if [ "$$($(1)_AREA)" = marked ]; then cat $(BUILD)/$(1)/backend/new_cells.boxes.area; else echo "$$($(1)_AREA)"; fi)" \
	  $$($(1)_NETS) --output $$@

eco-$(1): $(BUILD)/$(1)/flow/final.gds runs/$(1)_region.png
endef

# ----------------------------------------------------------------------------
# Layout of a revision on the routed base
# ----------------------------------------------------------------------------

# A metal-only revision takes the base's spare cells and changes only
# wires. Every other revision adds and moves cells within its disturbance
# limit.
ECO_METAL_REVISIONS := eco_a

# Registers whose input cone a metal-only revision changes, and the setup
# slack in ps that the cone must keep
ECO_CONE_eco_a       := u_operand_arbiter.grant*
ECO_CONE_SLACK_eco_a := 150

SPARE_MASTERS  := INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R \
                  OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
CELL_FUNCTIONS  = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)

define eco_all_layer
# The patched netlist with the base's scan flops and chains, and the new
# flops spliced into the chain of their unit
$(BUILD)/$(1)/flow/eco_netlist.v: $(BUILD)/$(1)/synth/$(TOP).v $(FLOW_BUILD)/final.v $(FLOW_BUILD)/scan_chains.txt flow/eco_netlist.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/eco_netlist.py --netlist $(BUILD)/$(1)/synth/$(TOP).v --base $(FLOW_BUILD)/final.v \
	  --chains $(FLOW_BUILD)/scan_chains.txt --output $$@ --chains-output $(BUILD)/$(1)/flow/scan_chains.txt

$(BUILD)/$(1)/flow/eco.sha: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(BUILD)/$(1)/flow/eco_netlist.v $(FLOW_BUILD)/global_place.spare \
  flow/eco.tcl $(ECO_HOOKS) $(BACKEND_COMMON) $(FUNC_SDC) FORCE
	$$(call stamp,$(1))

$(BUILD)/$(1)/flow/eco.odb: $(BUILD)/$(1)/flow/eco.sha
	@mkdir -p $(BUILD)/$(1)/backend/eco
	IN_DB=$(FLOW_BUILD)/final.odb ECO_NETLIST=$(BUILD)/$(1)/flow/eco_netlist.v SPARE_FILE=$(FLOW_BUILD)/global_place.spare ECO_HOOKS=$(ECO_HOOKS) \
	OUT_DB=$$@ OUT_DEF=$(BUILD)/$(1)/flow/eco.def REPORT_DIR=$(BUILD)/$(1)/backend/eco SDC_FILE=$(FUNC_SDC) \
	BASE_SPEF=$(FLOW_BUILD)/final.spef OUT_SPEF=$(BUILD)/$(1)/flow/eco.spef PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT="$(EXTRACT)" \
	$$(LAYOUT) flow/eco.tcl > $(BUILD)/$(1)/flow/eco.log 2>&1 || { tail -20 $(BUILD)/$(1)/flow/eco.log; exit 1; }
endef

define eco_metal
$(1)_METAL := $(BUILD)/$(1)/metal

# The patched netlist with the base's scan flops, chains and spares. The
# new flops stay out of the chains, since spare flops take their places.
$$($(1)_METAL)/eco_netlist.v: $(BUILD)/$(1)/synth/$(TOP).v $(FLOW_BUILD)/final.v $(FLOW_BUILD)/scan_chains.txt flow/eco_netlist.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/eco_netlist.py --keep-chains --netlist $(BUILD)/$(1)/synth/$(TOP).v --base $(FLOW_BUILD)/final.v \
	  --chains $(FLOW_BUILD)/scan_chains.txt --output $$@ --chains-output $$(@D)/scan_chains.txt

# The netlist update on the base, in a session that saves no database,
# gives the cells and connections that the change needs
$$($(1)_METAL)/changed.sha: $(FLOW_BUILD)/final.odb $$($(1)_METAL)/eco_netlist.v flow/eco_change.tcl $(ECO_HOOKS) $(FLOW_COMMON) FORCE
	$$(call stamp,$(1) change)

$$($(1)_METAL)/changed.v: $$($(1)_METAL)/changed.sha
	IN_DB=$(FLOW_BUILD)/final.odb ECO_NETLIST=$$($(1)_METAL)/eco_netlist.v ECO_HOOKS=$(ECO_HOOKS) OUT_NETLIST=$$@ \
	OUT_PLACES=$$(@D)/places.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	$$(LAYOUT) flow/eco_change.tcl > $$(@D)/change.log 2>&1 || { tail -20 $$(@D)/change.log; exit 1; }

$$($(1)_METAL)/change.json: $$($(1)_METAL)/changed.v $(FLOW_BUILD)/final.v $(FLOW_BUILD)/spares.txt flow/metal_eco.py
	$(PYTHON) flow/metal_eco.py change --base $(FLOW_BUILD)/final.v --changed $$< --places $$(@D)/places.txt \
	  --plan $(FLOW_BUILD)/spares.txt --liberty $$(CELL_FUNCTIONS) --cone $$(@D)/cone.v --timing-pins $$(@D)/timing_pins.txt --output $$@

# The new gates are mapped onto the spare masters for the timing that the
# base gives at the cone's ports
$$($(1)_METAL)/cone.sdc: $$($(1)_METAL)/change.json $(FLOW_BUILD)/final.spef flow/eco_cone_timing.tcl $(FUNC_SDC)
	IN_DB=$(FLOW_BUILD)/final.odb SDC_FILE=$(FUNC_SDC) BASE_SPEF=$(FLOW_BUILD)/final.spef TIMING_PINS=$$(@D)/timing_pins.txt \
	CONE_SLACK=$(ECO_CONE_SLACK_$(1)) CONE_REGISTERS='$(ECO_CONE_$(1))' OUT_SDC=$$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	$$(LAYOUT) flow/eco_cone_timing.tcl > $$(@D)/cone_timing.log 2>&1 || { tail -20 $$(@D)/cone_timing.log; exit 1; }

$$($(1)_METAL)/cone_mapped.v: $$($(1)_METAL)/cone.sdc tools/spare_mapping.tcl
	CONE=$$(@D)/cone.v CONE_SDC=$$< MAPPED=$$@ SPARE_MASTERS="$(SPARE_MASTERS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$$(SPARE_MAP) > $$(@D)/mapping.log 2>&1 || { tail -20 $$(@D)/mapping.log; exit 1; }

# Each mapped gate and new flop takes a free spare, in a few candidate
# assignments, of which the stage makes the one that its trials route best
$$($(1)_METAL)/candidates/list.txt: $$($(1)_METAL)/cone_mapped.v $$($(1)_METAL)/change.json flow/metal_eco.py
	rm -rf $$(@D)
	$(PYTHON) flow/metal_eco.py assign --change $$($(1)_METAL)/change.json --base $(FLOW_BUILD)/final.v --mapped $$< \
	  --places $$($(1)_METAL)/places.txt --plan $(FLOW_BUILD)/spares.txt --cone-sdc $$($(1)_METAL)/cone.sdc --prefix $(1) \
	  --candidates $$(@D)

$(BUILD)/$(1)/flow/eco.sha: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $$($(1)_METAL)/candidates/list.txt \
  flow/eco_metal.tcl $(ECO_HOOKS) $(BACKEND_COMMON) $(FUNC_SDC) FORCE
	$$(call stamp,$(1) metal)

# The spare flops keep their places in the chains, so the revision's
# chains are the base's
$(BUILD)/$(1)/flow/eco.odb: $(BUILD)/$(1)/flow/eco.sha
	@mkdir -p $(BUILD)/$(1)/backend/eco
	cp $(FLOW_BUILD)/scan_chains.txt $(BUILD)/$(1)/flow/scan_chains.txt
	IN_DB=$(FLOW_BUILD)/final.odb CANDIDATES=$$($(1)_METAL)/candidates/list.txt \
	CONE_REGISTERS='$(ECO_CONE_$(1))' ECO_HOOKS=$(ECO_HOOKS) OUT_DB=$$@ OUT_DEF=$(BUILD)/$(1)/flow/eco.def \
	REPORT_DIR=$(BUILD)/$(1)/backend/eco SDC_FILE=$(FUNC_SDC) BASE_SPEF=$(FLOW_BUILD)/final.spef \
	OUT_SPEF=$(BUILD)/$(1)/flow/eco.spef PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT="$(EXTRACT)" \
	$$(LAYOUT) flow/eco_metal.tcl > $(BUILD)/$(1)/flow/eco.log 2>&1 || { tail -20 $(BUILD)/$(1)/flow/eco.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Spare fit of a revision on a routed layout
# ----------------------------------------------------------------------------

# Whether a revision's change would map onto the free spares of a routed
# layout, and the slack that its cone would keep, without edits or routing:
# make eco-analyse-eco_b-base, or eco-analyse-eco_a-1ghz on the speed
# grade's layout. The report goes to build/REVISION/analyse_LAYOUT.
ANALYSE_LAYOUTS   := base 1ghz
ANALYSE_FLOW_base := $(FLOW_BUILD)
ANALYSE_SDC_base  := $(FUNC_SDC)
ANALYSE_FLOW_1ghz := $(BUILD)/1ghz/flow
ANALYSE_SDC_1ghz  := constraints/$(TOP)_1ghz_func.sdc

define eco_analyse
.PHONY: eco-analyse-$(1)-$(2)

eco-analyse-$(1)-$(2): $(BUILD)/$(1)/synth/$(TOP).v
	@mkdir -p $(BUILD)/$(1)/analyse_$(2)
	$(PYTHON) flow/eco_netlist.py --keep-chains --netlist $(BUILD)/$(1)/synth/$(TOP).v --base $(ANALYSE_FLOW_$(2))/final.v \
	  --chains $(ANALYSE_FLOW_$(2))/scan_chains.txt --output $(BUILD)/$(1)/analyse_$(2)/eco_netlist.v \
	  --chains-output $(BUILD)/$(1)/analyse_$(2)/scan_chains.txt > $(BUILD)/$(1)/analyse_$(2)/netlist.log
	IN_DB=$(ANALYSE_FLOW_$(2))/final.odb ECO_NETLIST=$(BUILD)/$(1)/analyse_$(2)/eco_netlist.v ECO_HOOKS=$(ECO_HOOKS) \
	OUT_NETLIST=$(BUILD)/$(1)/analyse_$(2)/changed.v OUT_PLACES=$(BUILD)/$(1)/analyse_$(2)/places.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	$$(LAYOUT) flow/eco_change.tcl > $(BUILD)/$(1)/analyse_$(2)/change.log 2>&1 || { tail -20 $(BUILD)/$(1)/analyse_$(2)/change.log; exit 1; }
	$(PYTHON) flow/metal_eco.py change --base $(ANALYSE_FLOW_$(2))/final.v --changed $(BUILD)/$(1)/analyse_$(2)/changed.v \
	  --places $(BUILD)/$(1)/analyse_$(2)/places.txt --plan $(ANALYSE_FLOW_$(2))/spares.txt --liberty $$(CELL_FUNCTIONS) \
	  --cone $(BUILD)/$(1)/analyse_$(2)/cone.v --timing-pins $(BUILD)/$(1)/analyse_$(2)/timing_pins.txt \
	  --output $(BUILD)/$(1)/analyse_$(2)/change.json
	IN_DB=$(ANALYSE_FLOW_$(2))/final.odb SDC_FILE=$(ANALYSE_SDC_$(2)) BASE_SPEF=$(ANALYSE_FLOW_$(2))/final.spef \
	TIMING_PINS=$(BUILD)/$(1)/analyse_$(2)/timing_pins.txt CONE_SLACK=$(or $(ECO_CONE_SLACK_$(1)),0) CONE_REGISTERS='$(ECO_CONE_$(1))' \
	OUT_SDC=$(BUILD)/$(1)/analyse_$(2)/cone.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	$$(LAYOUT) flow/eco_cone_timing.tcl > $(BUILD)/$(1)/analyse_$(2)/cone_timing.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/analyse_$(2)/cone_timing.log; exit 1; }
	CONE=$(BUILD)/$(1)/analyse_$(2)/cone.v CONE_SDC=$(BUILD)/$(1)/analyse_$(2)/cone.sdc MAPPED=$(BUILD)/$(1)/analyse_$(2)/cone_mapped.v \
	SPARE_MASTERS="$(SPARE_MASTERS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$$(SPARE_MAP) > $(BUILD)/$(1)/analyse_$(2)/mapping.log 2>&1 || { tail -20 $(BUILD)/$(1)/analyse_$(2)/mapping.log; exit 1; }
	$(PYTHON) flow/metal_eco.py analyse --change $(BUILD)/$(1)/analyse_$(2)/change.json --base $(ANALYSE_FLOW_$(2))/final.v \
	  --mapped $(BUILD)/$(1)/analyse_$(2)/cone_mapped.v --places $(BUILD)/$(1)/analyse_$(2)/places.txt \
	  --plan $(ANALYSE_FLOW_$(2))/spares.txt --cone-sdc $(BUILD)/$(1)/analyse_$(2)/cone.sdc \
	  --cone-slack $(or $(ECO_CONE_SLACK_$(1)),0) --report $(BUILD)/$(1)/analyse_$(2)/analysis.txt
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))
$(foreach revision,$(filter-out $(ECO_METAL_REVISIONS),$(ECO_REVISIONS)),$(eval $(call eco_all_layer,$(revision))))
$(foreach revision,$(ECO_METAL_REVISIONS),$(eval $(call eco_metal,$(revision))))
$(foreach revision,$(ECO_REVISIONS),$(foreach layout,$(ANALYSE_LAYOUTS),$(eval $(call eco_analyse,$(revision),$(layout)))))

eco-sources: $(addprefix eco-sources-,$(ECO_REVISIONS))

eco-synth: $(addprefix eco-synth-,$(ECO_REVISIONS))

eco: $(addprefix eco-,$(ECO_REVISIONS))

# ----------------------------------------------------------------------------
# Equivalence and own checks of a revision
# ----------------------------------------------------------------------------

# The revision's final netlist against its patched RTL. Like the base's
# checks, these take the layout as it stands and rebuild nothing. A
# metal-only revision names the spare flop of each new register.
.PHONY: $(addprefix eco-equivalence-,$(ECO_REVISIONS)) $(addprefix eco-own-checks-,$(ECO_REVISIONS)) \
        $(addprefix eco-layers-,$(ECO_REVISIONS))

$(addprefix eco-equivalence-,$(ECO_REVISIONS)): eco-equivalence-%:
	TOP=$(TOP) LANES=$(LANES) RTL_FILES="$$($(PYTHON) flow/eco_sources.py --root $(BUILD)/$*/src --list)" \
	NETLIST=$(BUILD)/$*/flow/final.v STAGES=$(BUILD)/$*/synth/stages WORK_DIR=$(BUILD)/$*/equivalence \
	REGISTER_MAP=$(if $(filter $*,$(ECO_METAL_REVISIONS)),$(BUILD)/$*/backend/eco/register_map.txt) \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(EQUIVALENCE)

# The base's own checks on the revision's layout, its patched RTL and its
# chains. The spare squares were kept for the ECOs, so their check stays
# with the base.
ECO_OWN_CHECKS = $(filter-out eco-readiness,$(OWN_CHECKS))

# A metal-only revision's spare check exempts the spares that it took,
# and the ties that now hold base pins, such as a gate that it left unused
SPARE_TIES_TAKEN = awk '$$1 == "connect" && $$2 !~ /^[{]spare_/ && $$4 ~ /^[{]spare_[0-9]+_(high|low)[}]$$/ \
  { net = $$4; gsub(/[{}]/, "", net); sub(/_high$$/, "_tie_high", net); sub(/_low$$/, "_tie_low", net); print net }'

$(addprefix eco-own-checks-,$(ECO_REVISIONS)): eco-own-checks-%:
	@$(if $(filter $*,$(ECO_METAL_REVISIONS)),{ grep "^used " $(BUILD)/$*/backend/eco/eco_summary.txt | awk '{print $$2}'; \
	  $(SPARE_TIES_TAKEN) $(BUILD)/$*/backend/eco/edits.txt | sort -u; } > $(BUILD)/$*/backend/eco/spare_names.txt;)
	@$(MAKE) --no-print-directory -k CHECK_FLOW=$(BUILD)/$*/flow CHECK_SYNTH=$(BUILD)/$*/synth \
	  CHECKS_BUILD=$(BUILD)/$*/own_checks RTL_FILES="$$($(PYTHON) flow/eco_sources.py --root $(BUILD)/$*/src --list)" \
	  $(if $(filter $*,$(ECO_METAL_REVISIONS)),SPARE_USED=$(BUILD)/$*/backend/eco/spare_names.txt) \
	  $(addprefix own-check-,$(ECO_OWN_CHECKS))

# ----------------------------------------------------------------------------
# Layers that a revision changed
# ----------------------------------------------------------------------------

# Metal and via layers with their pin and label purposes. LIG, LISD and V0
# are made with the transistors, so a metal-only change keeps them too.
METAL_LAYERS := 19/0,19/2,19/251,20/0,20/2,20/251,30/0,30/2,30/251,40/0,40/2,40/251,50/0,50/2,50/251,60/0,60/2,60/251,\
                70/0,70/2,70/251,80/0,80/2,80/251,90/0,90/2,90/251,21/0,25/0,35/0,45/0,55/0,65/0,75/0,85/0,95/0

# Revision A is the metal-only change; revision B may change any layer
ECO_LAYERS_eco_a := $(METAL_LAYERS)
ECO_LAYERS_eco_b := all

$(addprefix eco-layers-,$(ECO_REVISIONS)): eco-layers-%:
	@mkdir -p $(BUILD)/$*/own_checks
	@$(PINNED) klayout -zz -r flow/gds_layers.py -rd base=$(FLOW_BUILD)/final.gds -rd revised=$(BUILD)/$*/flow/final.gds \
	  -rd top=$(TOP) -rd allowed="$(ECO_LAYERS_$*)" -rd report=$(BUILD)/$*/own_checks/gds_layers.txt \
	  -rd platform=$(PLATFORM_DIR) -rd threads=$(THREADS) > $(BUILD)/$*/own_checks/gds_layers.log 2>&1; \
	status=$$?; grep -E "limit +[0-9]|no limit|cannot run" $(BUILD)/$*/own_checks/gds_layers.log; \
	if [ $$status -ne 0 ]; then echo "eco-layers-$*: exit $$status, report in $(BUILD)/$*/own_checks/gds_layers.txt"; fi; exit $$status
