# SPEED GRADE
# The 1.06 GHz grade builds in build/; another grade (GRADE=1g3) builds in a folder of its own,
# with flow/settings_GRADE.mk read over the common settings.
GRADE             ?=
GRADE_NAME        ?= 1.06 GHz grade
BUILD             ?= build$(if $(REVISION),/$(REVISION),$(if $(GRADE),/$(GRADE)))
FLOW_HOME         ?= /opt/orfs/flow
THREADS           ?= 8
NUM_ENGINES       ?=
FLOW_SDC          ?= constraints/implementation.sdc
# Files that the flow SDC sources.
FLOW_SDC_FILES     = $(FLOW_SDC) constraints/grackle_bist.sdc constraints/scan_ports.sdc
SIGNOFF_SDC_DIR   ?= /opt/signoff

all: place check-floorplan

include tools/tools.mk
include flow/settings.mk
ifneq ($(GRADE),)
include flow/settings_$(GRADE).mk
endif
ifneq ($(REVISION),)
include flow/settings_$(REVISION).mk
endif

export FLOW_HOME THREADS
export FLOW_DIR    = flow

# REVISION
# Revision 2 (REVISION=rev2) is an ECO of the 1.06 GHz grade's routed database. Revision 3
# (REVISION=rev3) is a new layout of revision 2's function with IDCODE version 3, spare cells and
# the power measures of flow/settings_rev3.mk. Revision 4 (REVISION=rev4) is a new layout of
# revision 4's function with revision 3's measures. Each builds in build/REVISION from copies of the RTL, bench,
# model, cases and TAP description with its patches applied (make revision-src), and its design
# description reads those copies. Each revision's patches apply on top of the previous ones.
REVISION          ?=
REVISIONS_KNOWN    = rev2 rev3 rev4 e6
REV_DIR            = build/$(REVISION)
REV_SRC            = $(REV_DIR)/src
REV_PATCHES_rev2   = $(wildcard eco/*.patch)
REV_PATCHES_rev3   = $(REV_PATCHES_rev2) $(wildcard eco/rev3/*.patch)
REV_PATCHES_rev4   = $(REV_PATCHES_rev3) $(wildcard eco/rev4/*.patch)
# The six-engine derivative (REVISION=e6) is revision 4's function at six engines, with a part
# number of its own, laid out afresh in a shorter strip (flow/settings_e6.mk).
REV_PATCHES_e6     = $(REV_PATCHES_rev4) $(wildcard derivatives/e6/*.patch)
REV_PATCHES        = $(REV_PATCHES_$(REVISION))
# RTL files that a revision's patches add.
REV_FILES_rev3     = rtl/gb_version_ties.sv
REV_FILES_rev4     = $(REV_FILES_rev3)
REV_FILES_e6       = $(REV_FILES_rev3)
# Sign-off takes twelve bench runs, and the logic run of the patched bench reads the signatures
# too, so revision 2 adds none (+test=signature runs them alone).
REV_RUNS           =
ifneq ($(REVISION),)
ifeq ($(filter $(REVISION),$(REVISIONS_KNOWN)),)
$(error REVISION=$(REVISION) is none of $(REVISIONS_KNOWN))
endif
DESIGN_JSON        = $(REV_DIR)/design.json
TB_DIR             = $(REV_SRC)/tb
TAP_DIR            = $(REV_SRC)/tap
endif
TB_DIR            ?= tb
TAP_DIR           ?= tap
SCAN_PROTOCOL      = $(BUILD)/test_protocol.rst
# An ECO keeps the release's floorplan, and its routed layout and chain table are checked.
ECO_REVISION       = $(filter rev2,$(REVISION))
ECO_BASE_BUILD    ?= build
CHECK_PLAN_DIR     = $(if $(ECO_REVISION),$(ECO_BASE_BUILD)/floorplan,$(BUILD)/floorplan)
CHECK_LAYOUT       = $(if $(ECO_REVISION),$(BUILD)/final/grackle_bist,$(BUILD)/place/3_place)

# RTL
DESIGN_JSON       ?= design.json
RTL_FILES         ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
RTL_INCLUDES      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))' 2>/dev/null)
RTL_PARAMETERS     = $(if $(NUM_ENGINES),NUM_ENGINES=$(NUM_ENGINES))

SYNTH_DIR          = $(BUILD)/synth
FLOORPLAN_DIR      = $(BUILD)/floorplan
PLACE_DIR          = $(BUILD)/place
SYNTH_NETLIST      = $(SYNTH_DIR)/$(DESIGN_NAME).v

# CONTENT STAMPS
# A stage runs again when the hash of its inputs' content changes, whatever their dates.
# The stamp is rewritten only when the hash differs, so make sees a new date only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) || echo missing; echo '$(strip $(2))'; } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

# RELEASED VIEWS
# The released levels' views (routed database, DEF, netlist, parasitics, GDS without its time
# stamps, and the hand-off package) stay as their release built them, release 1.5 for both grades
# and revisions 2 and 3 and release 1.7 for revision 4 and the derivative: every build of such a
# level compares what it wrote with the committed list, and fails on any difference.
LEVEL_NAME         = $(DESIGN_NAME)$(if $(GRADE),_$(GRADE))$(if $(REVISION),_$(REVISION))
RELEASED_LEVELS    = grackle_bist grackle_bist_1g3 grackle_bist_rev2 grackle_bist_rev3 grackle_bist_rev4 \
                     grackle_bist_e6
RELEASED_LEVEL     = $(filter $(LEVEL_NAME),$(RELEASED_LEVELS))
RELEASED_VIEWS     = signoff/released_views.txt
define released_views
$(if $(RELEASED_LEVEL),@python3 -B scripts/released_views.py check --list $(RELEASED_VIEWS) --level $(LEVEL_NAME) \
	  --build $(BUILD) $(1))
endef

FLOW_SCRIPTS       = flow/settings.mk flow/load.tcl flow/timing_setup.tcl flow/read_constraints.tcl

# SYNTHESIS
SYNTH_INPUTS       = $(RTL_FILES) $(FLOW_SDC_FILES) tools/synth.tcl tools/tools.mk
SYNTH_SETTINGS     = $(TOOL_VERSIONS) $(CORE_PERIOD_PS) $(RTL_FILES) $(RTL_INCLUDES) $(RTL_PARAMETERS) $(SLOW_LIBS) \
                     $(MACRO_LIBS) $(DONT_USE_CELLS) $(RESET_PORTS)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files ($(DESIGN_JSON))"; exit 1; }
	@test -f $(FLOW_SDC) || { echo "synth: no constraints $(FLOW_SDC)"; exit 1; }
	DESIGN_TOP=$(DESIGN_NAME) SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	  RTL_PARAMETERS="$(RTL_PARAMETERS)" SYNTH_SDC=$(FLOW_SDC) SYNTH_LIBS="$(SLOW_LIBS)" \
	  SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 -B flow/unit_counts.py --netlist $@ --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --out $(SYNTH_DIR)/units.rst
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# FLOORPLAN
FLOORPLAN_INPUTS   = $(SYNTH_NETLIST) $(FLOW_SDC_FILES) $(FLOW_SCRIPTS) flow/floorplan.py flow/floorplan.tcl \
                     flow/scan_swap.tcl flow/pdn.tcl tools/tools.mk
FLOORPLAN_SETTINGS = $(TOOL_VERSIONS) $(NUM_ENGINES) $(MACRO_LEFS) $(CELL_LEFS) $(SCAN_FLOP_FLAVOR) \
                     $(CORE_SIZE) $(CORE_UTILIZATION) $(CORE_ASPECT)

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DIR)/2_floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) $(if $(NUM_ENGINES),--engines $(NUM_ENGINES)) \
	  --tcl $(FLOORPLAN_DIR)/plan.tcl --json $(FLOORPLAN_DIR)/plan.json --regions $(FLOORPLAN_DIR)/unit_regions.tcl
	NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) PLAN_TCL=$(FLOORPLAN_DIR)/plan.tcl RESULTS_DIR=$(FLOORPLAN_DIR) \
	  $(PNR_RUN) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep -E "^scan:|utilization" $(FLOORPLAN_DIR)/floorplan.log || true

floorplan: $(FLOORPLAN_DIR)/2_floorplan.odb

# PLACEMENT
PLACE_INPUTS       = $(FLOORPLAN_DIR)/2_floorplan.def $(FLOORPLAN_DIR)/unit_regions.tcl $(FLOW_SDC_FILES) \
                     $(FLOW_SCRIPTS) flow/place.tcl flow/seed_units.tcl \
                     flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/write_scan_chains.tcl \
                     flow/checks.tcl tools/tools.mk
PLACE_SETTINGS     = $(TOOL_VERSIONS) $(if $(filter 1,$(SPARE_CELLS)),$(SPARE_PREFIX) $(SPARE_REACH) $(VERSION_TIES) \
                     $(VERSION_COUNT) $(VERSION_CAPTURE) $(VERSION_CAPTURE_LSB)) $(SCAN_TAIL_HELD)
PLACE_INPUTS      += $(if $(filter 1,$(SPARE_CELLS)),flow/spare_cells.tcl flow/version_ties.tcl)

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(PLACE_DIR)/3_place.odb: $(PLACE_DIR)/inputs.sha
	@mkdir -p $(PLACE_DIR)
	FLOW_SDC=$(FLOW_SDC) FLOORPLAN_ODB=$(FLOORPLAN_DIR)/2_floorplan.odb PLAN_TCL_REGIONS=$(FLOORPLAN_DIR)/unit_regions.tcl \
	  RESULTS_DIR=$(PLACE_DIR) REPORTS_DIR=$(PLACE_DIR) \
	  $(PNR_RUN) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || { rm -f $@; tail -30 $(PLACE_DIR)/place.log; exit 1; }
	@grep -E "^scan:|^worst slack|^tns|^Design area|gates passed" $(PLACE_DIR)/place.log || true

place: $(PLACE_DIR)/3_place.odb

# LAYOUT STAGES
# From the clock tree on, a stage reruns when its own settings change, not on any edit of the
# settings file.
settings_of        = $(foreach name,$(1),$(name)=$($(name)))
TIMING_SCRIPTS     = flow/load_corners.tcl flow/timing_setup.tcl flow/read_constraints.tcl flow/clock_arrivals.tcl \
                     flow/stage_report.tcl flow/clock_report.tcl flow/slvt_slack.tcl tools/tools.mk
TIMING_VARIABLES   = TOOL_VERSIONS CORE_PERIOD_PS CORNERS SLOW_LIBS FAST_LIBS MACRO_LIBS CELL_LEFS MACRO_LEFS DONT_USE_CELLS \
                     MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER CLOCK_NAMES CORE_CLOCK \
                     CLOCK_GATE_CELLS MACRO_CLOCK_PIN PORT_SKEW_LIMIT UNBUDGETED_PORTS TAP_CELL THREADS \
                     SLVT_SLACK_THRESHOLD

# Every mode of VT_MODE_SDCS is timed after a stage that recovers Vt. Arguments: database,
# parasitics, folder.
define vt_modes
	@rm -f $(3)/vt_modes.log
	@for sdc in $(VT_MODE_SDCS); do \
	  STAGE_ODB=$(1) STAGE_PARASITICS=$(2) MODE_SDC=$$sdc $(PNR_RUN) flow/vt_modes.tcl >> $(3)/vt_modes.log 2>&1 \
	    || { rm -f $(1); tail -30 $(3)/vt_modes.log; exit 1; }; \
	done
	@grep "^vt modes:" $(3)/vt_modes.log || true
endef

# The mode check must fail on the clock-tree database timed at a core period of 700 ps in func.
vt-modes-fails:
	@test -f $(CTS_DIR)/4_cts.odb || { echo "vt-modes-fails: FAIL, no $(CTS_DIR)/4_cts.odb"; exit 1; }
	@! CORE_PERIOD_PS=700 STAGE_ODB=$(CTS_DIR)/4_cts.odb STAGE_PARASITICS=placement MODE_SDC=constraints/func.sdc \
	    $(PNR_RUN) flow/vt_modes.tcl > $(BUILD)/vt_modes_bad.log 2>&1 \
	  || { tail -5 $(BUILD)/vt_modes_bad.log; echo "vt-modes-fails: FAIL, func at 700 ps passed"; exit 1; }
	@grep -q "vt modes: func falls below zero after the Vt recovery" $(BUILD)/vt_modes_bad.log \
	  || { tail -5 $(BUILD)/vt_modes_bad.log; echo "vt-modes-fails: FAIL, the check failed for another reason"; exit 1; }
	@echo "vt-modes-fails: PASS, $$(grep '^vt modes: func setup' $(BUILD)/vt_modes_bad.log)"

.PHONY: vt-modes-fails

# CLOCK TREE
CTS_DIR            = $(BUILD)/cts
CTS_INPUTS         = $(PLACE_DIR)/3_place.def $(FLOW_SDC_FILES) $(TIMING_SCRIPTS) flow/cts.tcl flow/clock_trunk.tcl \
                     flow/clock_balance.tcl flow/mode_hold.tcl flow/vt_recover.tcl $(HOLD_MODE_SDCS) \
                     $(if $(VT_MODE_SDCS),flow/vt_modes.tcl $(VT_MODE_SDCS))
CTS_VARIABLES      = CORE_CLOCK_PORT CLOCK_PORTS PORT_BUFFER SMALL_CLOCK_PORTS CLOCK_WIRE_LAYER CLOCK_TRUNK_BUFFER CLOCK_TRUNK_LEVELS \
                     VT_MODE_SDCS CLOCK_FEED_STEP CLOCK_GATE_MIN_SINKS CLOCK_BUFFER_CELLS CLOCK_LEAF_BUFFERS CLOCK_CLUSTER_SIZE \
                     CLOCK_CLUSTER_DIAMETER CLOCK_PAD_BUFFER CLOCK_BALANCE_TOLERANCE CLOCK_BALANCE_ROUNDS CLOCK_BALANCE_AFTER_GATES \
                     HOLD_MODE_SDCS MACRO_CLOCK_LEAD MACRO_CLOCK_CORNER MACRO_CLOCK_TOLERANCE MACRO_HALO_X MACRO_HALO_Y \
                     CTS_SETUP_MARGIN HOLD_SLACK_MARGIN HOLD_DELAY_CELLS VT_RECOVER_MARGIN FILL_CELLS \
                     VT_RECOVER_STEPS VT_RECOVER_TOLERANCE VT_RECOVER_UNTIMED_MARGIN CONSTRAINTS_AFTER_PARASITICS \
                     POWER_RECOVER_PERCENT MACRO_CLOCK_GATES
CTS_SETTINGS       = $(call settings_of,$(TIMING_VARIABLES) $(CTS_VARIABLES))

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/3_place.odb FORCE
	$(call stamp,$(CTS_INPUTS),$(CTS_SETTINGS))

$(CTS_DIR)/4_cts.odb: $(CTS_DIR)/inputs.sha
	FLOW_SDC=$(FLOW_SDC) PLACE_ODB=$(PLACE_DIR)/3_place.odb RESULTS_DIR=$(CTS_DIR) REPORTS_DIR=$(CTS_DIR) \
	  $(PNR_RUN) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 || { rm -f $@; tail -30 $(CTS_DIR)/cts.log; exit 1; }
	@rm -f $(CTS_DIR)/mode_hold.log
	for sdc in $(HOLD_MODE_SDCS); do \
	  MODE_SDC=$$sdc RESULTS_DIR=$(CTS_DIR) $(PNR_RUN) flow/mode_hold.tcl >> $(CTS_DIR)/mode_hold.log 2>&1 \
	    || { rm -f $@; tail -30 $(CTS_DIR)/mode_hold.log; exit 1; }; \
	done
	@grep -E "^hold in|^worst slack" $(CTS_DIR)/mode_hold.log || true
	$(call vt_modes,$(CTS_DIR)/4_cts.odb,placement,$(CTS_DIR))
	@grep -E "^clock:|^worst slack|^tns|^hold|^Design area|^slvt|^vt recovery" $(CTS_DIR)/cts.log || true

cts: $(CTS_DIR)/4_cts.odb

# GLOBAL ROUTE
GRT_DIR            = $(BUILD)/grt
GRT_INPUTS         = $(CTS_DIR)/4_cts.def $(FLOW_SDC_FILES) $(TIMING_SCRIPTS) flow/global_route.tcl flow/vt_recover.tcl \
                     $(if $(VT_MODE_SDCS),flow/vt_modes.tcl $(VT_MODE_SDCS))
GRT_VARIABLES      = VT_MODE_SDCS GRT_LAYER_ADJUSTMENTS GRT_SETUP_MARGIN HOLD_SLACK_MARGIN HOLD_DELAY_CELLS VT_RECOVER_MARGIN FILL_CELLS \
                     VT_RECOVER_STEPS VT_RECOVER_TOLERANCE VT_RECOVER_UNTIMED_MARGIN CONSTRAINTS_AFTER_PARASITICS
GRT_SETTINGS       = $(call settings_of,$(TIMING_VARIABLES) $(GRT_VARIABLES))

$(GRT_DIR)/inputs.sha: $(CTS_DIR)/4_cts.odb FORCE
	$(call stamp,$(GRT_INPUTS),$(GRT_SETTINGS))

$(GRT_DIR)/5_1_grt.odb: $(GRT_DIR)/inputs.sha
	FLOW_SDC=$(FLOW_SDC) CTS_ODB=$(CTS_DIR)/4_cts.odb RESULTS_DIR=$(GRT_DIR) REPORTS_DIR=$(GRT_DIR) \
	  $(PNR_RUN) flow/global_route.tcl > $(GRT_DIR)/grt.log 2>&1 || { rm -f $@; tail -30 $(GRT_DIR)/grt.log; exit 1; }
	@grep -E "^clock:|^worst slack|^tns|^Design area|^slvt|^vt recovery|GRT-0(096|211)|overflow" $(GRT_DIR)/grt.log || true
	@grep -q "^global route overflow: [0-9]* tracks at first, [0-9]* after repair" $(GRT_DIR)/grt.log \
	  || { echo "grt: no overflow figure in $(GRT_DIR)/grt.log"; rm -f $@; exit 1; }
	$(call vt_modes,$(GRT_DIR)/5_1_grt.odb,global_routing,$(GRT_DIR))

grt: $(GRT_DIR)/5_1_grt.odb

# DETAILED ROUTE
ROUTE_DIR          = $(BUILD)/route
ROUTE_INPUTS       = $(GRT_DIR)/5_1_grt.def $(GRT_DIR)/route.guide $(FLOW_SDC_FILES) $(TIMING_SCRIPTS) flow/detail_route.tcl
ROUTE_SETTINGS     = $(call settings_of,$(TIMING_VARIABLES))

$(ROUTE_DIR)/inputs.sha: $(GRT_DIR)/5_1_grt.odb FORCE
	$(call stamp,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

$(ROUTE_DIR)/5_route.odb: $(ROUTE_DIR)/inputs.sha
	FLOW_SDC=$(FLOW_SDC) GRT_ODB=$(GRT_DIR)/5_1_grt.odb GRT_GUIDES=$(GRT_DIR)/route.guide \
	  RESULTS_DIR=$(ROUTE_DIR) REPORTS_DIR=$(ROUTE_DIR) \
	  $(PNR_RUN) flow/detail_route.tcl > $(ROUTE_DIR)/route.log 2>&1 || { rm -f $@; tail -30 $(ROUTE_DIR)/route.log; exit 1; }
	@grep -E "DRT-0267|violations" $(ROUTE_DIR)/route.log | tail -5 || true

route: $(ROUTE_DIR)/5_route.odb

# FILL AND FINAL VIEWS
FINAL_DIR          = $(BUILD)/final
FINAL_SETTINGS     = $(call settings_of,$(TIMING_VARIABLES) FILL_CELLS RCX_RULES)
CHAIN_TABLE        = $(PLACE_DIR)/scan_chains.json

ifeq ($(REVISION),rev2)
# ECO OF REVISION 2
# A scripted stage on the 1.06 GHz grade's routed database: the edits, legalization with every
# release cell locked, scan stitching of the new flags, repair of new nets, incremental global
# and detailed routing, fill and the final views. The chain table follows the stitching.
RELEASE_BUILD      = build
RELEASE_DIR        = $(RELEASE_BUILD)/final
CHAIN_TABLE        = $(FINAL_DIR)/scan_chains.json
FINAL_INPUTS       = $(RELEASE_DIR)/$(DESIGN_NAME).def $(RELEASE_DIR)/$(DESIGN_NAME).spef build/place/scan_chains.json \
                     $(FLOW_SDC_FILES) $(TIMING_SCRIPTS) flow/eco_rev2.tcl scripts/eco_chains.py
FINAL_SETTINGS     = $(call settings_of,$(TIMING_VARIABLES) FILL_CELLS RCX_RULES ECO_HOLD_MARGIN GRT_LAYER_ADJUSTMENTS)

$(RELEASE_DIR)/$(DESIGN_NAME).odb: FORCE
	@$(MAKE) --no-print-directory final REVISION= GRADE= BUILD=$(RELEASE_BUILD) DESIGN_JSON=design.json

$(FINAL_DIR)/inputs.sha: $(RELEASE_DIR)/$(DESIGN_NAME).odb FORCE
	$(call stamp,$(FINAL_INPUTS),$(FINAL_SETTINGS))

$(FINAL_DIR)/$(DESIGN_NAME).odb: $(FINAL_DIR)/inputs.sha
	FLOW_SDC=$(FLOW_SDC) RELEASE_ODB=$(RELEASE_DIR)/$(DESIGN_NAME).odb RELEASE_SPEF=$(RELEASE_DIR)/$(DESIGN_NAME).spef \
	  RESULTS_DIR=$(FINAL_DIR) REPORTS_DIR=$(FINAL_DIR) \
	  $(PNR_RUN) flow/eco_rev2.tcl > $(FINAL_DIR)/eco.log 2>&1 || { rm -f $@; tail -30 $(FINAL_DIR)/eco.log; exit 1; }
	python3 -B scripts/eco_chains.py --chains build/place/scan_chains.json --insertions $(FINAL_DIR)/scan_insertions.txt \
	  --out $(CHAIN_TABLE) || { rm -f $@; exit 1; }
	@grep -E "^eco:|^global route overflow|^clock:|^worst slack|^tns|^Design area|DRT-0199" $(FINAL_DIR)/eco.log || true

$(CHAIN_TABLE): $(FINAL_DIR)/$(DESIGN_NAME).odb
	@test -f $@ || { echo "the ECO wrote no $@"; exit 1; }
else
FINAL_INPUTS       = $(ROUTE_DIR)/5_route.def $(FLOW_SDC_FILES) $(TIMING_SCRIPTS) flow/final.tcl

$(FINAL_DIR)/inputs.sha: $(ROUTE_DIR)/5_route.odb FORCE
	$(call stamp,$(FINAL_INPUTS),$(FINAL_SETTINGS))

$(FINAL_DIR)/$(DESIGN_NAME).odb: $(FINAL_DIR)/inputs.sha
	FLOW_SDC=$(FLOW_SDC) ROUTE_ODB=$(ROUTE_DIR)/5_route.odb RESULTS_DIR=$(FINAL_DIR) REPORTS_DIR=$(FINAL_DIR) \
	  $(PNR_RUN) flow/final.tcl > $(FINAL_DIR)/final.log 2>&1 || { rm -f $@; tail -30 $(FINAL_DIR)/final.log; exit 1; }
	@grep -E "^clock:|^worst slack|^tns|^Design area|^slvt" $(FINAL_DIR)/final.log || true
endif

final: $(FINAL_DIR)/$(DESIGN_NAME).odb
	$(call released_views,$(foreach kind,odb def v spef,--view final/$(DESIGN_NAME).$(kind)))

# GDS AND PICTURE
# KLayout streams the final DEF with each cell's own layout; the SRAMs have none in the kit.
# Arguments: DEF, GDS, log.
define gds_stream
	klayout -zz -r flow/gds.py -rd def_file=$(1) -rd gds_file=$(2) \
	  -rd tech_file=$(KLAYOUT_TECH_FILE) -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd gds_files="$(CELL_GDS_FILES)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(3) 2>&1 \
	  || { rm -f $(2); tail -20 $(3); exit 1; }
endef

$(FINAL_DIR)/$(DESIGN_NAME).gds: $(FINAL_DIR)/$(DESIGN_NAME).odb flow/gds.py
	$(call gds_stream,$(FINAL_DIR)/$(DESIGN_NAME).def,$@,$(FINAL_DIR)/gds.log)
	@grep "^gds:" $(FINAL_DIR)/gds.log

$(FINAL_DIR)/layout.png: $(FINAL_DIR)/$(DESIGN_NAME).odb flow/layout_image.tcl
	DEF=$(FINAL_DIR)/$(DESIGN_NAME).def IMAGE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/layout_image.tcl > $(FINAL_DIR)/image.log 2>&1 || { tail -20 $(FINAL_DIR)/image.log; exit 1; }

$(FINAL_DIR)/power_sources.toml: $(FINAL_DIR)/$(DESIGN_NAME).odb scripts/power_sources.py
	python3 scripts/power_sources.py --def $(FINAL_DIR)/$(DESIGN_NAME).def --layer M9 --pitch $(BUMP_PITCH) \
	  --footprint $(BUMP_FOOTPRINT) --rows $(BUMP_ROWS) --out $@

# Revision 2's second picture shows the macros and the ECO's cells alone.
ECO_PICTURE_ARGS   = --keep "eco_rev2_*" "*signature_read_q*"
ECO_PICTURE_IMAGE  = IMAGE_RESOLUTION=$(IMAGE_RESOLUTION)

$(FINAL_DIR)/layout_eco.png: $(FINAL_DIR)/$(DESIGN_NAME).odb flow/layout_image.tcl scripts/eco_cells_def.py
	python3 -B scripts/eco_cells_def.py --def $(FINAL_DIR)/$(DESIGN_NAME).def $(ECO_PICTURE_ARGS) \
	  --macros $(MACRO_NAMES) --out $(FINAL_DIR)/eco_cells.def
	DEF=$(FINAL_DIR)/eco_cells.def IMAGE=$@ QT_QPA_PLATFORM=offscreen $(ECO_PICTURE_IMAGE) \
	  openroad -exit -no_init flow/layout_image.tcl > $(FINAL_DIR)/image_eco.log 2>&1 || { tail -20 $(FINAL_DIR)/image_eco.log; exit 1; }

# A layout with spare cells gets a picture of the macros, the spares and the version ties alone.
$(FINAL_DIR)/layout_spares.png: $(FINAL_DIR)/$(DESIGN_NAME).odb flow/layout_image.tcl scripts/eco_cells_def.py
	python3 -B scripts/eco_cells_def.py --def $(FINAL_DIR)/$(DESIGN_NAME).def --keep "$(SPARE_PREFIX)*" "$(VERSION_TIES)" \
	  --macros $(MACRO_NAMES) --out $(FINAL_DIR)/spare_cells.def
	DEF=$(FINAL_DIR)/spare_cells.def IMAGE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/layout_image.tcl > $(FINAL_DIR)/image_spares.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/image_spares.log; exit 1; }

gds: $(FINAL_DIR)/$(DESIGN_NAME).gds $(FINAL_DIR)/layout.png $(FINAL_DIR)/power_sources.toml $(if $(ECO_REVISION),$(FINAL_DIR)/layout_eco.png) \
     $(if $(filter 1,$(SPARE_CELLS)),$(FINAL_DIR)/layout_spares.png)
	$(call released_views,--view final/$(DESIGN_NAME).gds)

# ECO
# A round of repairs on the routed block, with any edit scripts named in ECO_SCRIPTS, routed
# again in place. It writes its own folder and leaves the final views as they are.
ECO_DIR            = $(BUILD)/eco
ECO_SCRIPTS       ?=

eco: $(FINAL_DIR)/$(DESIGN_NAME).odb
	@mkdir -p $(ECO_DIR)
	FLOW_SDC=$(FLOW_SDC) FINAL_ODB=$(FINAL_DIR)/$(DESIGN_NAME).odb FINAL_SPEF=$(FINAL_DIR)/$(DESIGN_NAME).spef \
	  ECO_SCRIPTS="$(ECO_SCRIPTS)" RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR) \
	  $(PNR_RUN) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	@grep -E "^clock:|^worst slack|^tns|^Design area|DRT-0199" $(ECO_DIR)/eco.log | tail -12

# HAND-OFF VIEWS
# Each Liberty view and each mode's constraints come from a session of their own.
VIEWS_DIR          = $(BUILD)/views
VIEW_RUN           = FINAL_ODB=$(FINAL_DIR)/$(DESIGN_NAME).odb FINAL_SPEF=$(FINAL_DIR)/$(DESIGN_NAME).spef \
                     VIEWS_DIR=$(VIEWS_DIR)

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(FINAL_DIR)/$(DESIGN_NAME).odb flow/view_abstract.tcl flow/view_timing.tcl \
                     flow/view_sdc.tcl $(VIEW_MODE_SDCS) $(FLOW_SDC)
	@mkdir -p $(VIEWS_DIR)
	$(VIEW_RUN) $(PNR_RUN) flow/view_abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_RUN) CORNERS=$$corner VIEW_SDC=$(VIEW_TIMING_SDC) $(PNR_RUN) flow/view_timing.tcl \
	    > $(VIEWS_DIR)/timing_$$corner.log 2>&1 || { tail -20 $(VIEWS_DIR)/timing_$$corner.log; exit 1; }; \
	  cp $(FINAL_DIR)/$(DESIGN_NAME).spef $(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.spef; \
	done
	for sdc in $(VIEW_MODE_SDCS); do \
	  $(VIEW_RUN) MODE_SDC=$$sdc $(PNR_RUN) flow/view_sdc.tcl > $(VIEWS_DIR)/sdc_$$(basename $$sdc .sdc).log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/sdc_$$(basename $$sdc .sdc).log; exit 1; }; \
	done
	cp $(FINAL_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME).v
	cp $(CHAIN_TABLE) $(VIEWS_DIR)/$(DESIGN_NAME)_scan_chains.json
	@ls $(VIEWS_DIR) | grep -v "\.log$$"

views: $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME)_scan.def

# SCAN CHAIN DEFINITION
# Traced from the netlist of a database and held against the chain table of placement. The
# routed database gives the hand-off view, the placed one the definition that CI simulates.
SCAN_DEF_ODB      ?= $(FINAL_DIR)/$(DESIGN_NAME).odb
SCAN_DEF_CHAINS   ?= $(CHAIN_TABLE)
SCAN_DEF          ?= $(VIEWS_DIR)/$(DESIGN_NAME)_scan.def
PLACE_SCAN_DEF     = $(PLACE_DIR)/$(DESIGN_NAME)_scan.def

# Arguments: database, chain table.
define write_scan_def
	@mkdir -p $(@D)
	SCAN_DEF_ODB=$(1) SCAN_DEF_CHAINS=$(2) SCAN_DEF=$@ $(PNR_RUN) flow/write_scan_def.tcl > $(basename $@).log 2>&1 \
	  || { rm -f $@; tail -20 $(basename $@).log; exit 1; }
	@grep "^scan def: [0-9]* chains" $(basename $@).log
endef

$(SCAN_DEF): $(SCAN_DEF_ODB) $(SCAN_DEF_CHAINS) flow/write_scan_def.tcl
	$(call write_scan_def,$(SCAN_DEF_ODB),$(SCAN_DEF_CHAINS))

$(PLACE_SCAN_DEF): $(PLACE_DIR)/3_place.odb $(PLACE_DIR)/scan_chains.json flow/write_scan_def.tcl
	$(call write_scan_def,$(PLACE_DIR)/3_place.odb,$(PLACE_DIR)/scan_chains.json)

scan-def: $(SCAN_DEF)

# The trace must fail on a chain table in which the first two flops of chain_3 have changed
# places, on that chain alone.
SCAN_DEF_BAD_DIR   = $(BUILD)/scan_def_bad

scan-def-fails: $(SCAN_DEF_ODB) $(SCAN_DEF_CHAINS)
	@mkdir -p $(SCAN_DEF_BAD_DIR)
	@python3 -B scripts/netsim_faults.py swap --chains $(SCAN_DEF_CHAINS) --chain chain_3 \
	  --out $(SCAN_DEF_BAD_DIR)/scan_chains.json
	@! SCAN_DEF_ODB=$(SCAN_DEF_ODB) SCAN_DEF_CHAINS=$(SCAN_DEF_BAD_DIR)/scan_chains.json \
	    SCAN_DEF=$(SCAN_DEF_BAD_DIR)/$(DESIGN_NAME)_scan.def $(PNR_RUN) flow/write_scan_def.tcl > $(SCAN_DEF_BAD_DIR)/swap.log 2>&1 \
	  || { tail -5 $(SCAN_DEF_BAD_DIR)/swap.log; echo "scan-def-fails: FAIL, a table in another order passed"; exit 1; }
	@test "$$(grep -c '^scan def: chain ' $(SCAN_DEF_BAD_DIR)/swap.log)" = 1 \
	  && grep -q "^scan def: chain 3, position 0: the table has" $(SCAN_DEF_BAD_DIR)/swap.log \
	  && grep -q "scan def: the trace disagrees with" $(SCAN_DEF_BAD_DIR)/swap.log \
	  || { tail -5 $(SCAN_DEF_BAD_DIR)/swap.log; echo "scan-def-fails: FAIL, the trace failed for another reason"; exit 1; }
	@echo "scan-def-fails: PASS, the trace failed on the reordered chain_3 alone"

.PHONY: scan-def scan-def-fails

# VIEW CHECK
# Each Liberty view's port timing against the routed block at its corner: the worst setup and
# hold slack at every port, with each port at its clock's edge, must agree within the tolerance.
VIEW_CHECK_DIR     = $(BUILD)/view_check
VIEW_CHECK_TOLERANCE = 2
VIEW_CHECK_RUN     = $(VIEW_RUN) VIEW_WRAPPER=$(VIEW_CHECK_DIR)/wrapper.v

# Arguments: side (block or view), corner of the session, corner of the view, output stem.
define view_check_side
$(VIEW_CHECK_RUN) VIEW_CHECK_SIDE=$(1) CORNERS=$(2) VIEW_LIB=$(VIEWS_DIR)/$(DESIGN_NAME)_$(3).lib \
  VIEW_CHECK_OUT=$(4).txt $(PNR_RUN) flow/view_check.tcl > $(4).log 2>&1
endef

view-check: $(VIEWS_DIR)/$(DESIGN_NAME).lef flow/view_check.tcl flow/view_check.sdc scripts/view_check.py
	@mkdir -p $(VIEW_CHECK_DIR)
	@python3 -B scripts/view_check.py wrapper --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v --design $(DESIGN_NAME) \
	  --out $(VIEW_CHECK_DIR)/wrapper.v
	@failed=0; for corner in $(VIEW_CORNERS); do \
	  $(call view_check_side,block,$$corner,$$corner,$(VIEW_CHECK_DIR)/block_$$corner) \
	    || { tail -5 $(VIEW_CHECK_DIR)/block_$$corner.log; echo "view check: FAIL at $$corner, the block was not timed"; failed=1; continue; }; \
	  $(call view_check_side,view,$$corner,$$corner,$(VIEW_CHECK_DIR)/view_$$corner) \
	    || { tail -5 $(VIEW_CHECK_DIR)/view_$$corner.log; echo "view check: FAIL at $$corner, the view was not timed"; failed=1; continue; }; \
	  python3 -B scripts/view_check.py compare --block $(VIEW_CHECK_DIR)/block_$$corner.txt \
	    --view $(VIEW_CHECK_DIR)/view_$$corner.txt --corner $$corner --tolerance $(VIEW_CHECK_TOLERANCE) || failed=1; \
	done; exit $$failed

# The check must fail on the fast view read at the slow corner, which is what a view written
# with both corners loaded would give.
view-check-fails: view-check
	@$(call view_check_side,view,slow,fast,$(VIEW_CHECK_DIR)/bad_view_slow) \
	  || { tail -5 $(VIEW_CHECK_DIR)/bad_view_slow.log; echo "view-check-fails: FAIL, the fast view was not timed"; exit 1; }
	@! python3 -B scripts/view_check.py compare --block $(VIEW_CHECK_DIR)/block_slow.txt \
	    --view $(VIEW_CHECK_DIR)/bad_view_slow.txt --corner slow --tolerance $(VIEW_CHECK_TOLERANCE) \
	    > $(VIEW_CHECK_DIR)/bad_view_slow.rpt \
	  || { cat $(VIEW_CHECK_DIR)/bad_view_slow.rpt; echo "view-check-fails: FAIL, the fast view passed at the slow corner"; exit 1; }
	@grep -q "^view check: FAIL, [0-9]* ports differ at slow" $(VIEW_CHECK_DIR)/bad_view_slow.rpt \
	  || { cat $(VIEW_CHECK_DIR)/bad_view_slow.rpt; echo "view-check-fails: FAIL, the check failed for another reason"; exit 1; }
	@echo "view-check-fails: PASS, $$(grep -o '[0-9]* ports differ' $(VIEW_CHECK_DIR)/bad_view_slow.rpt) in the fast view read at the slow corner"

# HAND-OFF PACKAGE
# One folder with every view a chip team takes, and a manifest. It is built, never committed.
HANDOFF_DIR        = $(BUILD)/handoff
HANDOFF_MODES      = $(basename $(notdir $(VIEW_MODE_SDCS)))

handoff: gds views view-check $(SCAN_PROTOCOL)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DIR)/$(DESIGN_NAME).gds $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v \
	  $(VIEWS_DIR)/$(DESIGN_NAME)_scan.def $(HANDOFF_DIR)/
	for corner in $(VIEW_CORNERS); do \
	  cp $(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.lib $(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.spef $(HANDOFF_DIR)/; done
	for mode in $(HANDOFF_MODES); do cp $(VIEWS_DIR)/$(DESIGN_NAME)_$$mode.sdc $(HANDOFF_DIR)/; done
	cp $(TAP_DIR)/$(DESIGN_NAME).bsdl $(TAP_DIR)/$(DESIGN_NAME).icl $(TAP_DIR)/$(DESIGN_NAME).pdl $(HANDOFF_DIR)/
	cp $(SCAN_PROTOCOL) $(HANDOFF_DIR)/$(DESIGN_NAME)_test_protocol.rst
	@python3 -B scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --run "make handoff$(if $(GRADE), GRADE=$(GRADE))$(if $(REVISION), REVISION=$(REVISION))" \
	  --grade "$(GRADE_NAME) (core $(CORE_PERIOD_PS) ps)" \
	  --item "$(DESIGN_NAME).gds=layout, cells and wiring; the SRAM macros by name only" \
	  --item "$(DESIGN_NAME).lef=abstract: pins, blockages, supply straps on M8 and M9" \
	  --item "$(DESIGN_NAME).v=final netlist" \
	  --item "$(DESIGN_NAME)_scan.def=scan chains (DEF SCANCHAINS), traced from the routed netlist" \
	  --item "$(DESIGN_NAME)_test_protocol.rst=scan test protocol" \
	  $(foreach corner,$(VIEW_CORNERS),--item "$(DESIGN_NAME)_$(corner).lib=timing view at the $(corner) corner" \
	    --item "$(DESIGN_NAME)_$(corner).spef=parasitics for the $(corner) corner (one set of RC rules in the kit)") \
	  $(foreach mode,$(HANDOFF_MODES),--item "$(DESIGN_NAME)_$(mode).sdc=constraints of the $(mode) mode, written flat") \
	  --item "$(DESIGN_NAME).bsdl=TAP: instruction register, opcodes, IDCODE (IEEE 1149.1 terms)" \
	  --item "$(DESIGN_NAME).icl=TAP data registers (IEEE 1687 ICL)" \
	  --item "$(DESIGN_NAME).pdl=macro-BIST procedure (IEEE 1687 PDL)"
	@cat $(HANDOFF_DIR)/MANIFEST.rst
	$(call released_views,--stage handoff)

.PHONY: view-check view-check-fails handoff

# PORT REGISTER SKEW
# Arrival at the port registers against their clock's mean, on the routed and extracted block.
port-skew: $(FINAL_DIR)/$(DESIGN_NAME).odb
	FLOW_SDC=$(FLOW_SDC) FINAL_ODB=$(FINAL_DIR)/$(DESIGN_NAME).odb FINAL_SPEF=$(FINAL_DIR)/$(DESIGN_NAME).spef \
	  REPORTS_DIR=$(FINAL_DIR) $(PNR_RUN) flow/port_skew.tcl > $(FINAL_DIR)/port_skew.log 2>&1 \
	  || { grep -E "^clock:|Error" $(FINAL_DIR)/port_skew.log; exit 1; }
	@grep -E "^clock:" $(FINAL_DIR)/port_skew.log

# SLVT ON PATHS WITH SLACK
# The SLVT cells of the routed and extracted block, by unit, and how many lie on paths with more
# slack than the threshold.
SLVT_REPORT_ODB   ?= $(FINAL_DIR)/$(DESIGN_NAME).odb

slvt-report: $(SLVT_REPORT_ODB)
	FLOW_SDC=$(FLOW_SDC) FINAL_ODB=$(SLVT_REPORT_ODB) FINAL_SPEF=$(basename $(SLVT_REPORT_ODB)).spef \
	  $(PNR_RUN) flow/slvt_report.tcl > $(dir $(SLVT_REPORT_ODB))slvt_report.log 2>&1 \
	  || { tail -5 $(dir $(SLVT_REPORT_ODB))slvt_report.log; exit 1; }
	@sed -n '/^worst slack/p;/^slvt slack:/,$$p' $(dir $(SLVT_REPORT_ODB))slvt_report.log

# POWER ESTIMATE AT A STAGE
# Power at TT by category (clock buffers, clock gates, flops, hold buffers, port buffers, other
# logic) of a stage's database, with the pin activity of a sign-off power run, or with that of the
# workload run on the stage's netlist where POWER_STAGE_ACTIVITY is 1. Cells that the activity
# does not name take the activity that the timer propagates, so with sign-off's activity the
# estimate judges measures against each other, not the figure.
POWER_STAGE_ODB   ?= $(CTS_DIR)/4_cts.odb
POWER_PARASITICS  ?= placement
POWER_ACTIVITY    ?= $(if $(filter 1,$(POWER_STAGE_ACTIVITY)),$(ACTIVITY_DIR)/activity.tcl,build/rev2/signoff/record/activity/activity.tcl)

power-estimate:
	@test -f $(POWER_STAGE_ODB) || { echo "power estimate: no $(POWER_STAGE_ODB)"; exit 1; }
	@test -f $(POWER_ACTIVITY) || { echo "power estimate: no activity $(POWER_ACTIVITY)$(if $(filter 1,$(POWER_STAGE_ACTIVITY)), (make power-activity ACTIVITY_STAGE=$(ACTIVITY_STAGE)))"; exit 1; }
	FLOW_SDC=constraints/func.sdc STAGE_ODB=$(POWER_STAGE_ODB) STAGE_PARASITICS=$(POWER_PARASITICS) \
	  POWER_ACTIVITY=$(POWER_ACTIVITY) $(PNR_RUN) flow/power_estimate.tcl > $(basename $(POWER_STAGE_ODB))_power.log 2>&1 \
	  || { tail -5 $(basename $(POWER_STAGE_ODB))_power.log; exit 1; }
	@grep "^power estimate:" $(basename $(POWER_STAGE_ODB))_power.log

.PHONY: power-estimate

# POWER BREAKDOWN
# Sign-off's power by instance, sorted into categories and units, with the flops' clock-pin share
# timed again with every other flop pin held still. POWER_BEFORE names an earlier breakdown to
# compare with.
POWER_RUN         ?= $(BUILD)/signoff/record
POWER_NETLIST     ?= $(FINAL_DIR)/$(DESIGN_NAME).v
POWER_DIR         ?= $(BUILD)/power
POWER_BEFORE      ?=

power-breakdown: scripts/power_breakdown.py flow/power_split.tcl
	@test -f $(POWER_RUN)/report.json || { echo "power breakdown: no $(POWER_RUN)/report.json"; exit 1; }
	@mkdir -p $(POWER_DIR)
	SIGNOFF_RECORD=$(POWER_RUN) POWER_DEF=$(basename $(POWER_NETLIST)).def SPLIT_TSV=$(POWER_DIR)/flop_split.tsv \
	  $(PNR_RUN) flow/power_split.tcl \
	  > $(POWER_DIR)/power_split.log 2>&1 || { tail -5 $(POWER_DIR)/power_split.log; exit 1; }
	python3 -B scripts/power_breakdown.py --run $(POWER_RUN) --netlist $(POWER_NETLIST) \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) --flop-split $(POWER_DIR)/flop_split.tsv \
	  --out $(POWER_DIR)/breakdown.rst --json $(POWER_DIR)/breakdown.json $(if $(POWER_BEFORE),--before $(POWER_BEFORE)) \
	  $(if $(filter 1,$(SPARE_CELLS)),--spares $(SPARE_PREFIX))

# The same netlist and wires with the flops, the clock buffers and then every cell in RVT.
power-vt-swap:
	@test -f $(POWER_RUN)/report.json || { echo "power vt swap: no $(POWER_RUN)/report.json"; exit 1; }
	@mkdir -p $(POWER_DIR)
	SIGNOFF_RECORD=$(POWER_RUN) POWER_DEF=$(basename $(POWER_NETLIST)).def \
	  $(PNR_RUN) flow/power_vt_swap.tcl > $(POWER_DIR)/vt_swap.log 2>&1 || { tail -5 $(POWER_DIR)/vt_swap.log; exit 1; }
	@grep "^vt swap:" $(POWER_DIR)/vt_swap.log

.PHONY: power-breakdown power-vt-swap

# PATHS OF THE PLAN
# The paths that the fast grade was planned from, at the slow corner on the routed block.
named-paths: $(FINAL_DIR)/$(DESIGN_NAME).odb
	FLOW_SDC=$(FLOW_SDC) FINAL_ODB=$(FINAL_DIR)/$(DESIGN_NAME).odb FINAL_SPEF=$(FINAL_DIR)/$(DESIGN_NAME).spef \
	  $(PNR_RUN) flow/named_paths.tcl > $(FINAL_DIR)/named_paths.log 2>&1 || { tail -5 $(FINAL_DIR)/named_paths.log; exit 1; }
	@grep "^named path:" $(FINAL_DIR)/named_paths.log

# WORST PATHS BY MODE
# Each mode in a session of its own, at the slow corner for setup and the fast one for hold, on
# the routed block with the flow's extraction: the worst path, the worst that neither starts nor
# ends at a scan port, and in shift the hold at every lockup boundary.
MODE_PATHS_RPT     = $(FINAL_DIR)/mode_paths.rpt

mode-paths: $(FINAL_DIR)/$(DESIGN_NAME).odb
	@rm -f $(MODE_PATHS_RPT)
	@for sdc in $(MODE_SDCS); do for corner in slow fast; do \
	  log=$(FINAL_DIR)/mode_paths_$$(basename $$sdc .sdc)_$$corner.log; \
	  FINAL_ODB=$(FINAL_DIR)/$(DESIGN_NAME).odb FINAL_SPEF=$(FINAL_DIR)/$(DESIGN_NAME).spef MODE_SDC=$$sdc \
	    CORNERS=$$corner $(PNR_RUN) flow/mode_paths.tcl > $$log 2>&1 || { grep -E "Error" $$log; exit 1; }; \
	  grep "^mode paths:" $$log >> $(MODE_PATHS_RPT) || { echo "mode-paths: no report in $$log"; exit 1; }; \
	done; done
	@cat $(MODE_PATHS_RPT)

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# SLVT share and hold-buffer area of the final layout; utilization, pin sides and chain
# balance are in check-floorplan, port skew in port-skew.
check-targets: $(FINAL_DIR)/$(DESIGN_NAME).odb
	python3 -B scripts/check_targets.py --def $(FINAL_DIR)/$(DESIGN_NAME).def --lef $(CELL_LEFS)

check-targets-fails:
	@mkdir -p $(BUILD)
	@! python3 -B scripts/check_targets.py --def tests/cases/bad_targets/place.def --lef $(CELL_LEFS) \
	    > $(BUILD)/check_targets_bad.log 2>&1 \
	  || { cat $(BUILD)/check_targets_bad.log; echo "check-targets-fails: the bad case passed"; exit 1; }
	@grep -q "^FAIL SLVT" $(BUILD)/check_targets_bad.log && grep -q "^FAIL hold" $(BUILD)/check_targets_bad.log \
	  || { cat $(BUILD)/check_targets_bad.log; echo "check-targets-fails: missed a broken target"; exit 1; }
	@echo "check-targets-fails: the bad case failed on both targets"

# SCAN PORT CLOCKS
# Every path from or to a scan port keeps one clock in each mode, on the placed database.
MODE_SDCS          = constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/mbist.sdc
SCAN_CLOCKS_DIR    = $(BUILD)/scan_clocks
SCAN_CLOCKS_ODB   ?= $(CHECK_LAYOUT).odb
SCAN_CLOCKS_SDCS  ?= $(MODE_SDCS)

check-scan-clocks: $(SCAN_CLOCKS_ODB)
	@mkdir -p $(SCAN_CLOCKS_DIR)
	@failed=0; for sdc in $(SCAN_CLOCKS_SDCS); do \
	  log=$(SCAN_CLOCKS_DIR)/$$(basename $$sdc .sdc).log; \
	  FLOW_SDC=$(FLOW_SDC) CHECK_ODB=$(SCAN_CLOCKS_ODB) MODE_SDC=$$sdc $(PNR_RUN) flow/scan_port_clocks.tcl > $$log 2>&1 \
	    || failed=1; \
	  grep -E "^scan clocks:|Error" $$log || { echo "scan clocks: FAIL, no verdict in $$log"; failed=1; }; \
	done; exit $$failed

# The check must fail on a func-mode SDC that also times chain 0's scan input from the core
# clock, on that port alone.
check-scan-clocks-fails: $(SCAN_CLOCKS_ODB)
	@! $(MAKE) --no-print-directory check-scan-clocks SCAN_CLOCKS_SDCS=tests/cases/bad_scan_clocks/func.sdc \
	    SCAN_CLOCKS_DIR=$(BUILD)/scan_clocks_bad > $(BUILD)/scan_clocks_bad.log 2>&1 \
	  || { cat $(BUILD)/scan_clocks_bad.log; echo "check-scan-clocks-fails: FAIL, the bad constraints passed"; exit 1; }
	@grep -q "^scan clocks: FAIL func scan_in\[0\]: scan_in\[0\] on core_clk" $(BUILD)/scan_clocks_bad.log \
	  && grep -q "^scan clocks: func: .* 1 on two clocks or none" $(BUILD)/scan_clocks_bad.log \
	  || { cat $(BUILD)/scan_clocks_bad.log; echo "check-scan-clocks-fails: FAIL, the bad case failed for another reason"; exit 1; }
	@echo "check-scan-clocks-fails: PASS, the check failed on scan_in[0] alone"

# CHECKS AND PICTURES
# A revision keeps the release's floorplan, and its routed layout and chain table are checked.

# The die of each outline in the specification's table (sections Area and outline, and Six-engine
# derivative), width and height in um.
SPEC_DIE           = $(if $(filter e6,$(REVISION)),292.032 59.4,312.498 63.18)

check-floorplan: $(CHECK_LAYOUT).odb $(CHAIN_TABLE)
	python3 scripts/check_floorplan.py --plan $(CHECK_PLAN_DIR)/plan.json --floorplan-def $(CHECK_PLAN_DIR)/2_floorplan.def \
	  --def $(CHECK_LAYOUT).def --chains $(CHAIN_TABLE) --config flow/settings.mk --die $(SPEC_DIE) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --start-tolerance $(START_UTILIZATION_TOLERANCE) \
	  $(if $(filter 1,$(SPARE_CELLS)),--spares $(SPARE_PREFIX) --spare-reach $(SPARE_REACH) --spare-table $(SPARE_TABLE) \
	    --version-ties '$(VERSION_TIES)' --version-count $(VERSION_COUNT)) \
	  $(if $(filter 1,$(MACRO_CLOCK_GATES)),--macro-gates)

# The check must catch a floorplan that breaks the plan: this case has to fail on each target
# that it breaks, and not on a crash.
BAD_FLOORPLAN      = tests/cases/bad_floorplan
BAD_FLOORPLAN_HITS = "starting utilization" "as specified" "R0 or MY" "flush with north" "each prefix on its edge" \
                     "none shorter than" "signal routing within" "longest within" "lockup latch"

# The spares case lacks cluster spare_c01, one cell of another, a fixed status, keeps a spare flop on
# a chain and one VERSION tie short.
BAD_SPARES         = tests/cases/bad_spares
BAD_SPARES_HITS    = "cluster spare_c01 missing" "used by the ECO, each a spare of the table" "every site within 25 um of a cluster" "every spare_ cell in the table" \
                     "spares: fixed" "no spare flop on a scan chain" "8 VERSION ties by name"

# The macro gate case clocks tile 0's macro through its own gate, tile 1's straight from a trunk
# buffer, tile 2's through a gate that also clocks a register, and tile 3's through the gate of
# another wrapper.
BAD_MACRO_GATES    = tests/cases/bad_macro_gates
BAD_MACRO_GATES_HITS = "g_tile\[1\].* not a clock gate" "g_tile\[2\].* also drives" "g_tile\[3\].* outside"

check-floorplan-fails:
	@mkdir -p $(BUILD)
	@! python3 scripts/check_floorplan.py --plan $(BAD_FLOORPLAN)/plan.json \
	    --floorplan-def $(BAD_FLOORPLAN)/floorplan.def --def $(BAD_FLOORPLAN)/place.def \
	    --chains $(BAD_FLOORPLAN)/scan_chains.json --config $(BAD_FLOORPLAN)/config.mk --die 100.54 64.0 \
	    --lef $(BAD_FLOORPLAN)/cells.lef > $(BUILD)/check_floorplan_bad.log 2>&1 \
	  || { cat $(BUILD)/check_floorplan_bad.log; echo "check-floorplan-fails: the bad case passed"; exit 1; }
	@for hit in $(BAD_FLOORPLAN_HITS); do \
	  grep -q "^FAIL.*$$hit" $(BUILD)/check_floorplan_bad.log \
	    || { cat $(BUILD)/check_floorplan_bad.log; echo "check-floorplan-fails: missed $$hit"; exit 1; }; \
	done
	@echo "check-floorplan-fails: the bad case failed on each broken target"
	@! python3 scripts/check_floorplan.py --plan $(BAD_SPARES)/plan.json \
	    --floorplan-def $(BAD_SPARES)/floorplan.def --def $(BAD_SPARES)/place.def \
	    --chains $(BAD_SPARES)/scan_chains.json --config $(BAD_SPARES)/config.mk --lef $(BAD_SPARES)/cells.lef \
	    --spares spare_ --spare-table $(BAD_SPARES)/spare_clusters.json --spare-reach 25 \
	    --spares-used $(BAD_SPARES)/spares_used.txt \
	    --version-ties '*u_version.u_*' --version-count 8 > $(BUILD)/check_spares_bad.log 2>&1 \
	  || { cat $(BUILD)/check_spares_bad.log; echo "check-floorplan-fails: the bad spares case passed"; exit 1; }
	@for hit in $(BAD_SPARES_HITS); do \
	  grep -q "^FAIL.*$$hit" $(BUILD)/check_spares_bad.log \
	    || { cat $(BUILD)/check_spares_bad.log; echo "check-floorplan-fails: missed $$hit"; exit 1; }; \
	done
	@echo "check-floorplan-fails: the spares case, with cluster spare_c01 removed, failed on each broken target"
	@! python3 scripts/check_floorplan.py --plan $(BAD_MACRO_GATES)/plan.json \
	    --floorplan-def $(BAD_MACRO_GATES)/floorplan.def --def $(BAD_MACRO_GATES)/place.def \
	    --chains $(BAD_MACRO_GATES)/scan_chains.json --config $(BAD_MACRO_GATES)/config.mk \
	    --lef $(BAD_MACRO_GATES)/cells.lef --macro-gates > $(BUILD)/check_macro_gates_bad.log 2>&1 \
	  || { cat $(BUILD)/check_macro_gates_bad.log; echo "check-floorplan-fails: the bad macro gate case passed"; exit 1; }
	@for hit in $(BAD_MACRO_GATES_HITS); do \
	  grep -q "^FAIL.*$$hit" $(BUILD)/check_macro_gates_bad.log \
	    || { cat $(BUILD)/check_macro_gates_bad.log; echo "check-floorplan-fails: missed $$hit"; exit 1; }; \
	done
	@grep -q "^PASS macro g_tile\[0\].*clock from its own gate" $(BUILD)/check_macro_gates_bad.log \
	  || { cat $(BUILD)/check_macro_gates_bad.log; echo "check-floorplan-fails: the gated macro of tile 0 failed"; exit 1; }
	@grep "clock from its own gate" $(BUILD)/check_macro_gates_bad.log
	@echo "check-floorplan-fails: the macro gate case failed on tiles 1 to 3 alone"

# The spare cells by region, for the integration notes, from the cluster table of placement.
spare-table: $(PLACE_DIR)/3_place.odb scripts/spare_table.py
	@test -n "$(SPARE_TABLE)" || { echo "spare-table: this level places no spare cells"; exit 1; }
	python3 -B scripts/spare_table.py --table $(SPARE_TABLE) --out $(BUILD)/spare_table.rst
	@cat $(BUILD)/spare_table.rst

.PHONY: spare-table

image: $(PLACE_DIR)/3_place.odb
	DEF=$(PLACE_DIR)/3_place.def IMAGE=$(PLACE_DIR)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/layout_image.tcl > $(PLACE_DIR)/image.log 2>&1

# NETLIST SIMULATION
# The checks take the placed netlist unless NETSIM_NETLIST and NETSIM_CHAINS name another,
# such as the routed one. Each prints its verdict last and exits non-zero on a failure.
NETSIM_DIR         = $(BUILD)/netsim
NETSIM_NETLIST    ?= $(PLACE_DIR)/3_place.v
NETSIM_CHAINS     ?= $(PLACE_DIR)/scan_chains.json
NETSIM_TIMEOUT     = 1800
CELL_MODELS        = $(NETSIM_DIR)/cells/asap7_cells.v
MACRO_MODELS       = sim/macros/gb_macro_fault_pkg.sv $(foreach macro,$(MACRO_NAMES),sim/macros/$(macro).sv)

# Inputs in the placement folder are made by placement, and any others must exist.
NETSIM_MADE        = $(filter $(PLACE_DIR)/%,$(NETSIM_NETLIST) $(NETSIM_CHAINS))

$(PLACE_DIR)/3_place.v $(PLACE_DIR)/scan_chains.json: $(PLACE_DIR)/3_place.odb
	@test -f $@ || { echo "placement wrote no $@"; exit 1; }

$(CELL_MODELS): scripts/cell_models.py $(SLOW_LIBS) $(CELL_LEFS)
	@mkdir -p $(@D)
	python3 -B scripts/cell_models.py --lib $(SLOW_LIBS) --lef $(CELL_LEFS) --out $@ \
	  || { rm -f $@; echo "netlist simulation: FAIL, no cell models"; exit 1; }

# Arguments: check name, files that must exist.
define netsim_need
	@for file in $(2); do test -s $$file || { echo "$(1): FAIL, no $$file"; exit 1; }; done
endef

# Arguments: check name, testbench top, files and plusargs, log. A run that ends without
# the testbench's verdict, by a compile error, a crash or the time limit, is a failure.
define netsim_run
	@mkdir -p $(dir $(4))
	@status=0; timeout $(NETSIM_TIMEOUT) $(call sim_run,$(2),$(3)) > $(4) 2>&1 || status=$$?; \
	  grep -v "$(1): \(PASS\|FAIL\)" $(4) | head -150; \
	  if [ $$status -eq 0 ] && grep -q "^$(1): PASS" $(4); then grep "^$(1): PASS" $(4); \
	  elif [ $$status -eq 124 ]; then echo "$(1): FAIL, no verdict within $(NETSIM_TIMEOUT) s"; exit 1; \
	  elif grep -q "$(1): FAIL" $(4); then grep -o "$(1): FAIL.*" $(4) | head -1; exit 1; \
	  else echo "$(1): FAIL, the simulation ended without a verdict (exit $$status)"; exit 1; fi
endef

# A revision's test protocol states its own chain lengths and shift counts. Both grades take the
# note's own counts. The derivative's section of the note goes into no package.
PROTOCOL_DROP      = Six-engine derivative

$(BUILD)/test_protocol.rst: doc/test_protocol.rst $(if $(REVISION),$(CHAIN_TABLE)) scripts/protocol_counts.py
	@mkdir -p $(@D)
	python3 -B scripts/protocol_counts.py --protocol doc/test_protocol.rst $(if $(REVISION),--chains $(CHAIN_TABLE)) \
	  --drop-from "$(PROTOCOL_DROP)" --out $@

# Scan shift
# The chains and their shift counts come from the scan DEF of the netlist's own layout (the placed
# or the hand-off one), and the shift levels, waveform, inversion and counts from the test protocol.
SCAN_SIM_DIR       = $(NETSIM_DIR)/scan
SCAN_BAD_DIR       = $(NETSIM_DIR)/scan_bad
NETSIM_SCAN_DEF   ?= $(if $(filter $(PLACE_DIR)/%,$(NETSIM_NETLIST)),$(PLACE_SCAN_DEF),$(SCAN_DEF))
NETSIM_SCAN_MADE   = $(filter $(PLACE_DIR)/%,$(NETSIM_NETLIST)) $(filter $(PLACE_SCAN_DEF) $(SCAN_DEF),$(NETSIM_SCAN_DEF))

scan-sim: $(NETSIM_SCAN_MADE) $(CELL_MODELS) $(filter $(BUILD)/%,$(SCAN_PROTOCOL))
	$(call netsim_need,scan-sim,$(NETSIM_NETLIST) $(NETSIM_SCAN_DEF) $(SCAN_PROTOCOL))
	@mkdir -p $(SCAN_SIM_DIR)
	@python3 -B scripts/scan_bench.py --netlist $(NETSIM_NETLIST) --scan-def $(NETSIM_SCAN_DEF) \
	  --protocol $(SCAN_PROTOCOL) --out $(SCAN_SIM_DIR)/scan_shift_tb.sv || { echo "scan-sim: FAIL, no testbench"; exit 1; }
	$(call netsim_run,scan-sim,scan_shift_tb,$(CELL_MODELS) $(MACRO_MODELS) $(NETSIM_NETLIST) \
	  $(SCAN_SIM_DIR)/scan_shift_tb.sv,$(SCAN_SIM_DIR)/scan_sim.log)

# The check must fail, each time on that chain alone, on a scan DEF that lists chain_7 one flop
# too long, on one that states chain_0 one shift cycle too many, on a protocol that states chain_0
# one shift cycle too many, on a protocol whose scan inputs change after the falling edge (where
# chain_0's falling-edge head flop adds a cycle), and on a netlist in which chain_12 is cut.
scan-sim-fails: $(NETSIM_SCAN_MADE) $(filter $(BUILD)/%,$(SCAN_PROTOCOL))
	$(call netsim_need,scan-sim-fails,$(NETSIM_NETLIST) $(NETSIM_SCAN_DEF) $(SCAN_PROTOCOL))
	@mkdir -p $(SCAN_BAD_DIR)
	@python3 -B scripts/netsim_faults.py lengthen --scan-def $(NETSIM_SCAN_DEF) --chain chain_7 \
	  --out $(SCAN_BAD_DIR)/long_chains.def
	@python3 -B scripts/netsim_faults.py recount --scan-def $(NETSIM_SCAN_DEF) --chain chain_0 --by 1 \
	  --out $(SCAN_BAD_DIR)/miscounted_chains.def
	@python3 -B scripts/netsim_faults.py restate --protocol $(SCAN_PROTOCOL) --chain chain_0 --by 1 \
	  --out $(SCAN_BAD_DIR)/miscounted_protocol.rst
	@python3 -B scripts/netsim_faults.py retime --protocol $(SCAN_PROTOCOL) --event "scan inputs change" \
	  --time "2.5 to 3" --out $(SCAN_BAD_DIR)/late_protocol.rst
	@python3 -B scripts/netsim_faults.py cut --netlist $(NETSIM_NETLIST) --scan-def $(NETSIM_SCAN_DEF) --chain chain_12 \
	  --out $(SCAN_BAD_DIR)/cut.v
	@! $(MAKE) --no-print-directory scan-sim NETSIM_SCAN_DEF=$(SCAN_BAD_DIR)/long_chains.def \
	    SCAN_SIM_DIR=$(SCAN_BAD_DIR)/long > $(SCAN_BAD_DIR)/long.log 2>&1 \
	  || { cat $(SCAN_BAD_DIR)/long.log; echo "scan-sim-fails: FAIL, a chain listed too long passed"; exit 1; }
	@grep -q "^chain_7 .*FAIL length" $(SCAN_BAD_DIR)/long.log && grep -q "^scan-sim: FAIL, 1 of" $(SCAN_BAD_DIR)/long.log \
	  || { cat $(SCAN_BAD_DIR)/long.log; echo "scan-sim-fails: FAIL, the long chain failed for another reason"; exit 1; }
	@! $(MAKE) --no-print-directory scan-sim NETSIM_SCAN_DEF=$(SCAN_BAD_DIR)/miscounted_chains.def \
	    SCAN_SIM_DIR=$(SCAN_BAD_DIR)/miscounted > $(SCAN_BAD_DIR)/miscounted.log 2>&1 \
	  || { cat $(SCAN_BAD_DIR)/miscounted.log; echo "scan-sim-fails: FAIL, a shift count off by one in the DEF passed"; exit 1; }
	@grep -q "^chain_0 .*FAIL length" $(SCAN_BAD_DIR)/miscounted.log && grep -q "^scan-sim: FAIL, 1 of" $(SCAN_BAD_DIR)/miscounted.log \
	  || { cat $(SCAN_BAD_DIR)/miscounted.log; echo "scan-sim-fails: FAIL, the miscounted DEF failed for another reason"; exit 1; }
	@! $(MAKE) --no-print-directory scan-sim SCAN_PROTOCOL=$(SCAN_BAD_DIR)/miscounted_protocol.rst \
	    SCAN_SIM_DIR=$(SCAN_BAD_DIR)/miscounted_protocol > $(SCAN_BAD_DIR)/miscounted_protocol.log 2>&1 \
	  || { cat $(SCAN_BAD_DIR)/miscounted_protocol.log; echo "scan-sim-fails: FAIL, a shift count off by one in the protocol passed"; exit 1; }
	@grep -q "^chain_0 .*FAIL the protocol states" $(SCAN_BAD_DIR)/miscounted_protocol.log \
	  && grep -q "^scan-sim: FAIL, 1 of" $(SCAN_BAD_DIR)/miscounted_protocol.log \
	  || { cat $(SCAN_BAD_DIR)/miscounted_protocol.log; echo "scan-sim-fails: FAIL, the miscounted protocol failed for another reason"; exit 1; }
	@! $(MAKE) --no-print-directory scan-sim SCAN_PROTOCOL=$(SCAN_BAD_DIR)/late_protocol.rst \
	    SCAN_SIM_DIR=$(SCAN_BAD_DIR)/late > $(SCAN_BAD_DIR)/late.log 2>&1 \
	  || { cat $(SCAN_BAD_DIR)/late.log; echo "scan-sim-fails: FAIL, scan inputs after the falling edge passed"; exit 1; }
	@grep -q "^chain_0 .*FAIL length" $(SCAN_BAD_DIR)/late.log && grep -q "^scan-sim: FAIL, 1 of" $(SCAN_BAD_DIR)/late.log \
	  || { cat $(SCAN_BAD_DIR)/late.log; echo "scan-sim-fails: FAIL, the late scan inputs failed for another reason"; exit 1; }
	@! $(MAKE) --no-print-directory scan-sim NETSIM_NETLIST=$(SCAN_BAD_DIR)/cut.v NETSIM_SCAN_DEF=$(NETSIM_SCAN_DEF) \
	    SCAN_SIM_DIR=$(SCAN_BAD_DIR)/cut > $(SCAN_BAD_DIR)/cut.log 2>&1 \
	  || { cat $(SCAN_BAD_DIR)/cut.log; echo "scan-sim-fails: FAIL, a cut chain passed"; exit 1; }
	@grep -q "^chain_12 .*FAIL does not shift" $(SCAN_BAD_DIR)/cut.log && grep -q "^scan-sim: FAIL, 1 of" $(SCAN_BAD_DIR)/cut.log \
	  || { cat $(SCAN_BAD_DIR)/cut.log; echo "scan-sim-fails: FAIL, the cut chain failed for another reason"; exit 1; }
	@echo "scan-sim-fails: PASS, the check failed on chain_7 listed too long, on chain_0 miscounted in the DEF" \
	  "and in the protocol and under late scan inputs, and on the cut chain_12, each alone"

# Reset to known outputs
RESET_SIM_DIR      = $(NETSIM_DIR)/reset
RESET_BAD_DIR      = $(NETSIM_DIR)/reset_bad

reset-sim: $(CELL_MODELS)
	$(call netsim_run,reset-sim,gb_reset_x_tb,$(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(TB_DIR)/gb_reset_x_tb.sv, \
	  $(RESET_SIM_DIR)/reset_sim_rtl.log)

reset-sim-netlist: $(NETSIM_MADE) $(CELL_MODELS)
	$(call netsim_need,reset-sim,$(NETSIM_NETLIST))
	$(call netsim_run,reset-sim,gb_reset_x_tb,$(CELL_MODELS) $(MACRO_MODELS) $(NETSIM_NETLIST) $(TB_DIR)/gb_reset_x_tb.sv, \
	  $(RESET_SIM_DIR)/reset_sim_netlist.log)

# The check must fail on a copy of the RTL that leaves sys_busy undriven, on that output alone.
reset-sim-fails: $(CELL_MODELS)
	@mkdir -p $(RESET_BAD_DIR)
	@sed 's/\.sys_busy\( *\)(sys_busy)/.sys_busy\1()/' rtl/grackle_bist.sv > $(RESET_BAD_DIR)/grackle_bist.sv
	@! cmp -s rtl/grackle_bist.sv $(RESET_BAD_DIR)/grackle_bist.sv \
	  || { echo "reset-sim-fails: FAIL, sys_busy could not be disconnected"; exit 1; }
	@! $(MAKE) --no-print-directory reset-sim RESET_SIM_DIR=$(RESET_BAD_DIR) \
	    RTL_FILES="$(filter-out rtl/grackle_bist.sv,$(RTL_FILES)) $(RESET_BAD_DIR)/grackle_bist.sv" \
	    > $(RESET_BAD_DIR)/undriven.log 2>&1 \
	  || { cat $(RESET_BAD_DIR)/undriven.log; echo "reset-sim-fails: FAIL, an undriven sys_busy passed"; exit 1; }
	@grep -q "^sys_busy .*FAIL" $(RESET_BAD_DIR)/undriven.log && grep -q "^reset-sim: FAIL, 1 of" $(RESET_BAD_DIR)/undriven.log \
	  || { cat $(RESET_BAD_DIR)/undriven.log; echo "reset-sim-fails: FAIL, the check failed for another reason"; exit 1; }
	@echo "reset-sim-fails: PASS, the check failed on the undriven sys_busy alone"

# Macro BIST through the TAP
MBIST_SIM_DIR      = $(NETSIM_DIR)/mbist
MBIST_BAD_DIR      = $(NETSIM_DIR)/mbist_bad
MBIST_SIM_ARGS     =
MBIST_TAP_DIR      = $(TAP_DIR)
MBIST_IDCODE_rev2  = 2047b001
MBIST_IDCODE_rev3  = 3047b001
MBIST_IDCODE_rev4  = 4047b001
MBIST_IDCODE_e6    = 1047c001
MBIST_IDCODE       = $(if $(REVISION),$(MBIST_IDCODE_$(REVISION)),1047b001)
TAP_DESCRIPTION    = $(foreach kind,bsdl icl pdl,$(MBIST_TAP_DIR)/$(DESIGN_NAME).$(kind))

# The testbench plays TCK vectors that are expanded from the TAP description's PDL procedures.
mbist-sim: $(NETSIM_MADE) $(CELL_MODELS)
	$(call netsim_need,mbist-sim,$(NETSIM_NETLIST) $(TAP_DESCRIPTION))
	@mkdir -p $(MBIST_SIM_DIR)
	@python3 -B scripts/tap_vectors.py --bsdl $(MBIST_TAP_DIR)/$(DESIGN_NAME).bsdl \
	  --icl $(MBIST_TAP_DIR)/$(DESIGN_NAME).icl --pdl $(MBIST_TAP_DIR)/$(DESIGN_NAME).pdl \
	  --block start "iReset; iCall check_idcode" --block run_mbist "iCall run_mbist 0x3FF C_MINUS" \
	  --lengths register_lengths --out $(MBIST_SIM_DIR)/tap_vectors.txt \
	  || { echo "mbist-sim: FAIL, no TAP vectors from the description in $(MBIST_TAP_DIR)"; exit 1; }
	$(call netsim_run,mbist-sim,gb_tap_mbist_tb,$(CELL_MODELS) $(MACRO_MODELS) $(NETSIM_NETLIST) \
	  $(TB_DIR)/gb_tap_mbist_tb.sv +tap_vectors=$(abspath $(MBIST_SIM_DIR)/tap_vectors.txt) $(MBIST_SIM_ARGS), \
	  $(MBIST_SIM_DIR)/mbist_sim.log)

# The check must fail on a wrong expected IDCODE, on fail logs that pass although a stuck bit
# is expected in them, and on a description that gives MBIST_CTRL the opcode 1010, which the
# block decodes as BYPASS.
mbist-sim-fails: $(NETSIM_MADE) $(CELL_MODELS)
	$(call netsim_need,mbist-sim-fails,$(NETSIM_NETLIST))
	@mkdir -p $(MBIST_BAD_DIR)
	@! $(MAKE) --no-print-directory mbist-sim MBIST_SIM_ARGS=+idcode=1047B003 MBIST_SIM_DIR=$(MBIST_BAD_DIR)/idcode \
	    > $(MBIST_BAD_DIR)/idcode.log 2>&1 \
	  || { cat $(MBIST_BAD_DIR)/idcode.log; echo "mbist-sim-fails: FAIL, a wrong IDCODE passed"; exit 1; }
	@grep -q "FAIL IDCODE read $(MBIST_IDCODE), expected 1047b003" $(MBIST_BAD_DIR)/idcode.log \
	  && grep -q "^mbist-sim: FAIL, 1 errors" $(MBIST_BAD_DIR)/idcode.log \
	  || { cat $(MBIST_BAD_DIR)/idcode.log; echo "mbist-sim-fails: FAIL, the IDCODE case failed for another reason"; exit 1; }
	@! $(MAKE) --no-print-directory mbist-sim MBIST_SIM_ARGS=+withhold_fault=2 MBIST_SIM_DIR=$(MBIST_BAD_DIR)/withheld \
	    > $(MBIST_BAD_DIR)/withheld.log 2>&1 \
	  || { cat $(MBIST_BAD_DIR)/withheld.log; echo "mbist-sim-fails: FAIL, fail logs without their stuck bit passed"; exit 1; }
	@for macro in 6 7 8 9; do \
	  grep -q "FAIL .*: macro $$macro fail is 0, expected 1" $(MBIST_BAD_DIR)/withheld.log \
	    || { cat $(MBIST_BAD_DIR)/withheld.log; echo "mbist-sim-fails: FAIL, macro $$macro was not caught"; exit 1; }; \
	done
	@grep -q "^mbist-sim: FAIL, 8 errors" $(MBIST_BAD_DIR)/withheld.log \
	  || { cat $(MBIST_BAD_DIR)/withheld.log; echo "mbist-sim-fails: FAIL, other macros failed too"; exit 1; }
	@mkdir -p $(MBIST_BAD_DIR)/tap
	@for kind in bsdl icl; do \
	  sed -e '/MBIST_CTRL *(\|: *MBIST_CTRL/s/1000/1010/' -e '/BYPASS *(\|: *BYPASS/s/1010/1000/' \
	    $(MBIST_TAP_DIR)/$(DESIGN_NAME).$$kind > $(MBIST_BAD_DIR)/tap/$(DESIGN_NAME).$$kind; \
	  ! cmp -s $(MBIST_TAP_DIR)/$(DESIGN_NAME).$$kind $(MBIST_BAD_DIR)/tap/$(DESIGN_NAME).$$kind \
	    || { echo "mbist-sim-fails: FAIL, the MBIST_CTRL opcode could not be changed in the $$kind file"; exit 1; }; \
	done
	@cp $(MBIST_TAP_DIR)/$(DESIGN_NAME).pdl $(MBIST_BAD_DIR)/tap/
	@! $(MAKE) --no-print-directory mbist-sim MBIST_TAP_DIR=$(MBIST_BAD_DIR)/tap MBIST_SIM_DIR=$(MBIST_BAD_DIR)/opcode \
	    > $(MBIST_BAD_DIR)/opcode.log 2>&1 \
	  || { cat $(MBIST_BAD_DIR)/opcode.log; echo "mbist-sim-fails: FAIL, a wrong MBIST_CTRL opcode passed"; exit 1; }
	@grep -m 1 " FAIL " $(MBIST_BAD_DIR)/opcode.log | grep -q "FAIL MBIST_CTRL register is 1 bits long, expected 12$$" \
	  && grep -q "^mbist-sim: FAIL" $(MBIST_BAD_DIR)/opcode.log \
	  || { cat $(MBIST_BAD_DIR)/opcode.log; echo "mbist-sim-fails: FAIL, the wrong opcode failed for another reason"; exit 1; }
	@echo "mbist-sim-fails: PASS, the check failed on the wrong IDCODE, on the four fail logs alone and on the wrong MBIST_CTRL opcode"

.PHONY: scan-sim scan-sim-fails reset-sim reset-sim-netlist reset-sim-fails mbist-sim mbist-sim-fails

# CORE RESET AROUND A LOCKED WRITE
# Revision 4 and the derivative answer a transfer taken before a core reset is released with
# ERROR, without executing it or raising the configuration fault. The testbench sweeps short core
# resets around the address phase of a locked write at the rated clocks, at the slowest fabric
# clock and at the slowest core clock of the specification's range. The three runs go side by side.
CORE_RESET_DIR       = $(BUILD)/core_reset
CORE_RESET_SEED     ?= 1
CORE_RESET_TIMEOUT   = 600
# name:core period:fabric period, in ps
CORE_RESET_CLOCKS    = rated:$(CORE_PERIOD_PS):2500 slow_fabric:$(CORE_PERIOD_PS):40000 slow_core:10000:2500

# Arguments: folder of the logs, RTL files. Prints one line for each clock configuration and
# exits non-zero if any of them failed or ended without a verdict.
define core_reset_run
mkdir -p $(1); \
for clocks in $(CORE_RESET_CLOCKS); do \
  set -- $$(echo $$clocks | tr : ' '); \
  ( status=0; timeout $(CORE_RESET_TIMEOUT) $(call sim_run,gb_core_reset_tb,$(CELL_MODELS) $(MACRO_MODELS) $(2) \
      $(TB_DIR)/gb_core_reset_tb.sv +core_ps=$$2 +fabric_ps=$$3 +seed=$(CORE_RESET_SEED)) > $(1)/$$1.log 2>&1 \
      || status=$$?; echo $$status > $(1)/$$1.status ) & \
done; \
wait; \
failed=0; \
for clocks in $(CORE_RESET_CLOCKS); do \
  set -- $$(echo $$clocks | tr : ' '); \
  log=$(1)/$$1.log; status=$$(cat $(1)/$$1.status); \
  result=$$(sed -n 's/^core reset: core [0-9]* ps, fabric [0-9]* ps, seed [0-9]*: //p' $$log); \
  if [ "$$status" = 0 ] && tail -5 $$log | grep -q "^BENCH PASS"; then \
    echo "core-reset-sim: $$1 (core $$2 ps, fabric $$3 ps): PASS, $$result"; \
  else \
    failed=$$((failed + 1)); \
    if [ "$$status" = 124 ]; then \
      echo "core-reset-sim: $$1 (core $$2 ps, fabric $$3 ps): FAIL, no verdict within $(CORE_RESET_TIMEOUT) s"; \
    elif tail -5 $$log | grep -q "^BENCH FAIL"; then \
      echo "core-reset-sim: $$1 (core $$2 ps, fabric $$3 ps): FAIL, $$result"; \
      grep "^FAIL " $$log | head -3 | sed 's/^/  /'; \
      sed -n 's/^core reset: failed checks: /  failed checks: /p' $$log; \
    else \
      tail -20 $$log; \
      echo "core-reset-sim: $$1 (core $$2 ps, fabric $$3 ps): FAIL, the simulation ended without a verdict (exit $$status)"; \
    fi; \
  fi; \
done; \
test $$failed -eq 0
endef

# The check must fail on a copy of the revision whose bank and bridge have no link, in every
# failing case on the configuration fault alone.
CORE_RESET_UNMENDED_PATCH = tests/cases/core_reset_unmended/rtl.patch
CORE_RESET_BAD_DIR        = $(BUILD)/core_reset_unmended
CORE_RESET_BAD_RTL        = $(patsubst $(REV_SRC)/%,$(CORE_RESET_BAD_DIR)/src/%,$(RTL_FILES))
CORE_RESET_FAULT_ONLY     = : sys_fault\[2\] high, STATUS.CFG_FAULT set$$

ifneq ($(filter rev4 e6,$(REVISION)),)
core-reset-sim: $(CELL_MODELS)
	$(call netsim_need,core-reset-sim,$(RTL_FILES) $(TB_DIR)/gb_core_reset_tb.sv)
	@rm -rf $(CORE_RESET_DIR)
	@$(call core_reset_run,$(CORE_RESET_DIR),$(RTL_FILES)) \
	  && echo "core-reset-sim: PASS, $(REVISION) at $(words $(CORE_RESET_CLOCKS)) clock configurations" \
	  || { echo "core-reset-sim: FAIL, $(REVISION), logs in $(CORE_RESET_DIR)"; exit 1; }

core-reset-sim-fails: $(CELL_MODELS)
	$(call netsim_need,core-reset-sim-fails,$(CORE_RESET_UNMENDED_PATCH) $(TB_DIR)/gb_core_reset_tb.sv)
	@rm -rf $(CORE_RESET_BAD_DIR)
	@mkdir -p $(CORE_RESET_BAD_DIR)/src
	@cp -r $(REV_SRC)/rtl $(CORE_RESET_BAD_DIR)/src/
	@patch -s --no-backup-if-mismatch -p1 -d $(CORE_RESET_BAD_DIR)/src -i $(abspath $(CORE_RESET_UNMENDED_PATCH)) \
	  || { echo "core-reset-sim-fails: FAIL, $(CORE_RESET_UNMENDED_PATCH) does not apply to $(REVISION)"; exit 1; }
	@! diff -rq $(REV_SRC)/rtl $(CORE_RESET_BAD_DIR)/src/rtl > /dev/null \
	  || { echo "core-reset-sim-fails: FAIL, $(CORE_RESET_UNMENDED_PATCH) changed nothing"; exit 1; }
	@log=$(CORE_RESET_BAD_DIR)/run.log; \
	  ! ( $(call core_reset_run,$(CORE_RESET_BAD_DIR)/run,$(CORE_RESET_BAD_RTL)) ) > $$log 2>&1 \
	  || { cat $$log; echo "core-reset-sim-fails: FAIL, the unmended copy passed"; exit 1; }; \
	  if grep -q "no verdict\|without a verdict" $$log; then \
	    cat $$log; echo "core-reset-sim-fails: FAIL, a run of the unmended copy ended without a verdict"; exit 1; fi; \
	  other=$$(cat $(CORE_RESET_BAD_DIR)/run/*.log | grep "^FAIL " | grep -cv "$(CORE_RESET_FAULT_ONLY)"); \
	  if [ $$other -ne 0 ]; then \
	    cat $(CORE_RESET_BAD_DIR)/run/*.log | grep "^FAIL " | grep -v "$(CORE_RESET_FAULT_ONLY)" | head -5; \
	    echo "core-reset-sim-fails: FAIL, $$other cases of the unmended copy failed for another reason"; exit 1; fi; \
	  cat $$log; \
	  echo "core-reset-sim-fails: PASS, the unmended copy of $(REVISION) failed on sys_fault[2] and STATUS.CFG_FAULT alone"
else
core-reset-sim core-reset-sim-fails:
	@echo "$@: FAIL, needs REVISION=rev4 or REVISION=e6"; exit 1
endif

.PHONY: core-reset-sim core-reset-sim-fails

# WORKLOAD ACTIVITY OF A STAGE
# Pin activity of a stage's netlist (ACTIVITY_STAGE is synth, place, cts or final) on the
# testbench's workload run, in the form of sign-off's activity file, so that the power estimate
# sees the clock gates of that netlist. The first run gives the verdict and the workload's
# window, which the testbench prints, and the second counts toggles over that window alone.
ACTIVITY_STAGE    ?= cts
ACTIVITY_NETLIST_synth = $(SYNTH_NETLIST)
ACTIVITY_NETLIST_place = $(PLACE_DIR)/3_place.v
ACTIVITY_NETLIST_cts   = $(CTS_DIR)/4_cts.v
ACTIVITY_NETLIST_final = $(FINAL_DIR)/$(DESIGN_NAME).v
ACTIVITY_NETLIST  ?= $(ACTIVITY_NETLIST_$(ACTIVITY_STAGE))
ACTIVITY_DIR      ?= $(BUILD)/activity/$(ACTIVITY_STAGE)
ACTIVITY_SCOPE     = grackle_bist_tb.dut
ACTIVITY_BENCH     = $(CELL_MODELS) $(MACRO_MODELS) $(ACTIVITY_NETLIST) $(BENCH_FILES) \
                     +test=workload +period_ns=$(BENCH_PERIOD_NS)

power-activity: $(CELL_MODELS) scripts/saif_activity.py
	@test -n "$(ACTIVITY_NETLIST)" || { echo "power-activity: FAIL, no netlist for stage $(ACTIVITY_STAGE)"; exit 1; }
	$(call netsim_need,power-activity,$(ACTIVITY_NETLIST) $(BENCH_FILES))
	@mkdir -p $(ACTIVITY_DIR)
	@rm -f $(ACTIVITY_DIR)/workload.saif $(ACTIVITY_DIR)/activity.tcl
	@status=0; timeout $(NETSIM_TIMEOUT) $(call sim_random_run,grackle_bist_tb,$(DESIGN_NAME),$(ACTIVITY_BENCH)) \
	    > $(ACTIVITY_DIR)/workload.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || ! tail -5 $(ACTIVITY_DIR)/workload.log | grep -q "^BENCH PASS"; then \
	    tail -20 $(ACTIVITY_DIR)/workload.log; echo "power-activity: FAIL, the workload run did not pass (exit $$status)"; exit 1; fi
	@start=$$(sed -n 's/^FIGURE workload_start_ns \([0-9]*\)$$/\1/p' $(ACTIVITY_DIR)/workload.log); \
	  end=$$(sed -n 's/^FIGURE workload_end_ns \([0-9]*\)$$/\1/p' $(ACTIVITY_DIR)/workload.log); \
	  test -n "$$start" && test -n "$$end" || { echo "power-activity: FAIL, the workload run printed no window"; exit 1; }; \
	  status=0; timeout $(NETSIM_TIMEOUT) $(call sim_activity_run,grackle_bist_tb,$(DESIGN_NAME),$(ACTIVITY_BENCH), \
	    $(ACTIVITY_SCOPE),$(ACTIVITY_DIR)/workload.saif,$$start,$$end) > $(ACTIVITY_DIR)/window.log 2>&1 || status=$$?; \
	  if [ $$status -gt 1 ]; then tail -20 $(ACTIVITY_DIR)/window.log; echo "power-activity: FAIL, the window run ended with exit $$status"; exit 1; fi; \
	  python3 -B scripts/saif_activity.py --saif $(ACTIVITY_DIR)/workload.saif --netlist $(ACTIVITY_NETLIST) \
	    --scope $(ACTIVITY_SCOPE) --from-ns $$start --to-ns $$end --out $(ACTIVITY_DIR)/activity.tcl \
	    || { echo "power-activity: FAIL, no activity file"; exit 1; }
	@echo "power-activity: $(ACTIVITY_DIR)/activity.tcl from $(ACTIVITY_NETLIST)"

.PHONY: power-activity

# BOUND ASSERTIONS
# Assertions bound inside the RTL (tb/gb_bound_checks.sv) hold the invariants on which the
# arguments for sign-off's surviving mutants rest. Sign-off's bench may not reach inside the
# design, so they run here, in every run of the bench.
MUTANT_ASSERTS_DIR = $(BUILD)/mutant_asserts
BENCH_FILES        = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
BENCH_RUNS         = $(shell python3 -c 'import json; print(" ".join(",".join(arg.lstrip("+") for arg in run.split()) for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' 2>/dev/null)
BENCH_PERIOD_NS    = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])' 2>/dev/null)
BOUND_BENCH        = $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) $(TB_DIR)/gb_bound_checks.sv

mutant-asserts: $(CELL_MODELS)
	@test -n "$(BENCH_RUNS)" || { echo "mutant-asserts: FAIL, no bench runs in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(MUTANT_ASSERTS_DIR)
	@failed=0; for run in $(BENCH_RUNS); do \
	  log=$(MUTANT_ASSERTS_DIR)/$$run.log; status=0; args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  timeout 600 $(call sim_run,grackle_bist_tb,$(BOUND_BENCH) $$args +period_ns=$(BENCH_PERIOD_NS)) \
	    > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && tail -5 $$log | grep -q "^BENCH PASS"; then echo "mutant-asserts: $$run PASS"; \
	  else echo "mutant-asserts: $$run FAIL (exit $$status, $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "mutant-asserts: $$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; test $$failed -eq 0

# Each assertion must fire on a copy of one RTL file that breaks its argument, in the run
# named, and fail that run, while the bench's own checks give the count of failures named.
# The seed-window and TAP copies are the mutants themselves. The March engine copy reports
# done one cycle early, in the cycle in which its last record leaves the FIFO.
SEED_WINDOW_FILE    = gb_reg_bank
SEED_WINDOW_SED     = s/word  <= {1'b0, request_addr\[9:3\]};/word  <= {1'b1, request_addr[9:3]};/
SEED_WINDOW_RUN     = regs
SEED_WINDOW_MESSAGE = seed store 3: access to word 255, past its 128 words
SEED_WINDOW_PORTS   = 0 failure(s) in test regs

TAP_SET_FILE        = gb_tap
TAP_SET_SED         = /^      mbist_select <= dr_shift\[9:0\];/{n;s/^      mbist_set    <= dr_shift\[10\];/    end\n    if (!test_logic_reset) begin\n      mbist_set    <= dr_shift[10];/}
TAP_SET_RUN         = mbist
TAP_SET_MESSAGE     = TAP request: set and select changed from 004 to 404 while the request was high
TAP_SET_PORTS       = 1 failure(s) in test mbist

LOG_DRAIN_FILE      = gb_march_engine
LOG_DRAIN_SED       = s/^  assign finish = busy && pipeline_empty && fifo_empty;/  assign finish = busy \&\& pipeline_empty \&\& (fifo_empty || (record_pop \&\& write_pointer == read_pointer + 3'd1));/
LOG_DRAIN_RUN       = fail_logs
# The check names the done event of the last engine of a log: engine 7 at ten engines, engine 5 at six.
LOG_DRAIN_ENGINE    = $(if $(filter e6,$(REVISION)),0000100000,0010000000)
LOG_DRAIN_MESSAGE   = fail log busy when the done event of its last engine ($(LOG_DRAIN_ENGINE)) reaches the sequencer
LOG_DRAIN_PORTS     = 0 failure(s) in test fail_logs

# Arguments: the prefix of the variables above, and the folder of the copy.
define mutant_assert_fails
	@mkdir -p $(MUTANT_ASSERTS_DIR)/$(2)
	@sed "$($(1)_SED)" $(filter %/$($(1)_FILE).sv,$(RTL_FILES)) > $(MUTANT_ASSERTS_DIR)/$(2)/$($(1)_FILE).sv
	@! cmp -s $(filter %/$($(1)_FILE).sv,$(RTL_FILES)) $(MUTANT_ASSERTS_DIR)/$(2)/$($(1)_FILE).sv \
	  || { echo "mutant-asserts-fails: FAIL, $($(1)_FILE).sv could not be broken for $(2)"; exit 1; }
	@log=$(MUTANT_ASSERTS_DIR)/$(2)/run.log; status=0; \
	  timeout 600 $(call sim_run,grackle_bist_tb,$(subst $(filter %/$($(1)_FILE).sv,$(RTL_FILES)),$(MUTANT_ASSERTS_DIR)/$(2)/$($(1)_FILE).sv,$(BOUND_BENCH)) \
	    +test=$($(1)_RUN) +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then echo "mutant-asserts-fails: FAIL, $(2): the run on the broken copy passed"; exit 1; fi; \
	  if [ $$status -eq 124 ]; then echo "mutant-asserts-fails: FAIL, $(2): no verdict within 600 s"; exit 1; fi; \
	  grep -qF "$($(1)_MESSAGE)" $$log && grep -qxF "$($(1)_PORTS)" $$log \
	    || { tail -30 $$log; echo "mutant-asserts-fails: FAIL, $(2): the run failed for another reason"; exit 1; }; \
	  echo "mutant-asserts-fails: $(2): the assertion fired, $($(1)_PORTS) (exit $$status)"
endef

mutant-asserts-fails: $(CELL_MODELS)
	$(call mutant_assert_fails,SEED_WINDOW,seed_window)
	$(call mutant_assert_fails,TAP_SET,tap_set)
	$(call mutant_assert_fails,LOG_DRAIN,log_drain)
	@echo "mutant-asserts-fails: PASS, each assertion fired on its broken copy and failed the run"

.PHONY: mutant-asserts mutant-asserts-fails

# EQUIVALENCE
# The placed netlist is proved against the RTL. A later netlist named by NETLIST, such as the
# routed one, is then proved against the placed netlist, scan chains included.
# Each proof runs in its own folder under build/equiv, named after the netlist that it proves.
# An ECO has no placed netlist: its synthesis is proved against its RTL, and its routed netlist
# against that synthesis (equiv-eco).
EQUIV_BASE         ?= $(if $(ECO_REVISION),$(SYNTH_NETLIST),$(PLACE_DIR)/3_place.v)
NETLIST            ?= $(EQUIV_BASE)
EQUIV_DIR           = $(BUILD)/equiv
EQUIV_REFERENCE_DIR = $(EQUIV_DIR)/rtl
EQUIV_RTL_DIR       = $(EQUIV_DIR)/$(if $(ECO_REVISION),$(notdir $(patsubst %/,%,$(dir $(EQUIV_BASE))))_)$(basename $(notdir $(EQUIV_BASE)))
EQUIV_LAYOUT_DIR    = $(EQUIV_DIR)/$(basename $(notdir $(NETLIST)))$(if $(filter $(notdir $(EQUIV_BASE)),$(notdir $(NETLIST))),_layout)
EQUIV_MADE          = $(filter $(PLACE_DIR)/%,$(EQUIV_BASE) $(NETLIST))

# The RTL ties the scan outputs low and the netlist drives them from the chains, so they are
# left out of the proof against the RTL.
EQUIV_REMOVED_PORTS = scan_out

$(EQUIV_REFERENCE_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) tools/equiv.mk,$(TOOL_VERSIONS) $(RTL_FILES) $(RTL_INCLUDES) $(RTL_PARAMETERS) \
	  $(EQUIV_LIBERTY) $(EQUIV_REMOVED_PORTS))

$(EQUIV_REFERENCE_DIR)/reference.v: $(EQUIV_REFERENCE_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "equiv: FAIL, no RTL files ($(DESIGN_JSON))"; exit 1; }
	@$(EQUIV_REFERENCE_RUN) > $(EQUIV_REFERENCE_DIR)/reference.log 2>&1 \
	  || { rm -f $@; tail -20 $(EQUIV_REFERENCE_DIR)/reference.log; echo "equiv: FAIL, no reference"; exit 1; }

# Arguments: working folder, job template, what is proved. The checker refuses a working folder
# reached through a symbolic link, as build/ may be, and inputs that lie in the working folder
# itself, so it runs in the physical folder (cd -P) with its inputs one folder below in in/.
define equiv_proof
	@$(call equiv_job,$(2)) > $(1)/job.yaml
	@cd -P $(1) && { status=0; $(EQUIV_RUN) > run.log 2>&1 || status=$$?; echo $$status > exit_code; }
	@verdict=$$($(EQUIV_VERDICT) $(1)/report.json $$(cat $(1)/exit_code)) \
	  && echo "equiv: PASS, $(3), $$verdict" \
	  || { echo "equiv: FAIL, $(3), $$verdict, see $(1)/run.log"; exit 1; }
endef

equiv-rtl: $(EQUIV_REFERENCE_DIR)/reference.v $(SYNTH_NETLIST) $(EQUIV_MADE)
	@test -s "$(EQUIV_BASE)" || { echo "equiv: FAIL, no netlist $(EQUIV_BASE)"; exit 1; }
	@test -d $(EQUIV_HINTS) || { echo "equiv: FAIL, synthesis left no $(EQUIV_HINTS)"; exit 1; }
	@rm -rf $(EQUIV_RTL_DIR)
	@mkdir -p $(EQUIV_RTL_DIR)/in
	@cp $(addprefix $(EQUIV_REFERENCE_DIR)/,$(EQUIV_REFERENCE_FILES)) $(EQUIV_RTL_DIR)/in/
	@cp -r $(EQUIV_HINTS) $(EQUIV_RTL_DIR)/in/stages
	@python3 -B scripts/netlist_edit.py $(EQUIV_BASE) $(EQUIV_RTL_DIR)/in/netlist.v --remove-port $(EQUIV_REMOVED_PORTS) \
	  || { echo "equiv: FAIL, $(EQUIV_BASE) could not be prepared"; exit 1; }
	$(call equiv_proof,$(EQUIV_RTL_DIR),$(EQUIV_RTL_JOB),$(EQUIV_BASE) against the RTL)

equiv-layout: equiv-rtl
	@test -s "$(NETLIST)" || { echo "equiv: FAIL, no netlist $(NETLIST)"; exit 1; }
	@rm -rf $(EQUIV_LAYOUT_DIR)
	@mkdir -p $(EQUIV_LAYOUT_DIR)/in
	@cp $(EQUIV_BASE) $(EQUIV_LAYOUT_DIR)/in/placed.v
	@cp $(NETLIST) $(EQUIV_LAYOUT_DIR)/in/netlist.v
	$(call equiv_proof,$(EQUIV_LAYOUT_DIR),$(EQUIV_LAYOUT_JOB),$(NETLIST) against $(EQUIV_BASE))

# An ECO's routed netlist against the synthesis of its own RTL, with shift held off.
EQUIV_ECO_DIR       = $(EQUIV_DIR)/eco

equiv-eco: $(SYNTH_NETLIST)
	@test -s "$(NETLIST)" || { echo "equiv: FAIL, no netlist $(NETLIST)"; exit 1; }
	@rm -rf $(EQUIV_ECO_DIR)
	@mkdir -p $(EQUIV_ECO_DIR)/in
	@python3 -B scripts/netlist_edit.py $(SYNTH_NETLIST) $(EQUIV_ECO_DIR)/in/synth.v --remove-port $(EQUIV_REMOVED_PORTS) \
	  && python3 -B scripts/netlist_edit.py $(NETLIST) $(EQUIV_ECO_DIR)/in/netlist.v --remove-port $(EQUIV_REMOVED_PORTS) \
	  || { echo "equiv: FAIL, the netlists could not be prepared"; exit 1; }
	$(call equiv_proof,$(EQUIV_ECO_DIR),$(EQUIV_ECO_JOB),$(NETLIST) against $(SYNTH_NETLIST))

# The proof must fail on a copy of the ECO netlist in which the gate before tile 1's new flag is
# replaced by its inverted twin, and fail by finding the difference.
EQUIV_ECO_FAULT_REGISTER = g_tile?1?.u_seed.signature_read_q*
EQUIV_ECO_FAULT_DIR      = $(EQUIV_DIR)/eco_fault

equiv-eco-fails:
	@test -s "$(NETLIST)" || { echo "equiv-eco-fails: FAIL, no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(EQUIV_ECO_FAULT_DIR)
	@python3 -B scripts/netlist_edit.py $(NETLIST) $(EQUIV_ECO_FAULT_DIR)/netlist.v --invert-gate '$(EQUIV_ECO_FAULT_REGISTER)' \
	  || { echo "equiv-eco-fails: FAIL, no fault could be planted"; exit 1; }
	@! $(MAKE) --no-print-directory equiv-eco NETLIST=$(EQUIV_ECO_FAULT_DIR)/netlist.v EQUIV_ECO_DIR=$(EQUIV_ECO_FAULT_DIR)/proof \
	    > $(EQUIV_ECO_FAULT_DIR)/equiv.log 2>&1 \
	  || { cat $(EQUIV_ECO_FAULT_DIR)/equiv.log; echo "equiv-eco-fails: FAIL, the faulty netlist passed"; exit 1; }
	@grep "^equiv: " $(EQUIV_ECO_FAULT_DIR)/equiv.log
	@test "$$(cat $(EQUIV_ECO_FAULT_DIR)/proof/exit_code)" = 1 \
	  || { echo "equiv-eco-fails: FAIL, the proof failed without finding the difference"; exit 1; }
	@echo "equiv-eco-fails: PASS, the proof found the planted fault"

equiv: equiv-rtl $(if $(filter-out $(EQUIV_BASE),$(NETLIST)),equiv-layout)

# The proof must fail on a copy of the netlist in which the gate before the sys_done flop is
# replaced by its inverted twin, and fail by finding the difference. A fault in the placed
# netlist is found by the proof against the RTL, one in a later netlist by the proof against
# the placed netlist.
EQUIV_FAULT_REGISTER = u_boot.sys_done*
EQUIV_FAULT_NETLIST  = $(EQUIV_DIR)/fault/$(basename $(notdir $(NETLIST)))_fault.v
EQUIV_FAULT_BASE     = $(if $(filter $(EQUIV_BASE),$(NETLIST)),$(EQUIV_FAULT_NETLIST),$(EQUIV_BASE))

equiv-fails: $(EQUIV_MADE)
	@test -s "$(NETLIST)" || { echo "equiv-fails: FAIL, no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(dir $(EQUIV_FAULT_NETLIST))
	@python3 -B scripts/netlist_edit.py $(NETLIST) $(EQUIV_FAULT_NETLIST) --invert-gate '$(EQUIV_FAULT_REGISTER)' \
	  || { echo "equiv-fails: FAIL, no fault could be planted"; exit 1; }
	@! $(MAKE) --no-print-directory equiv NETLIST=$(EQUIV_FAULT_NETLIST) EQUIV_BASE=$(EQUIV_FAULT_BASE) \
	    > $(dir $(EQUIV_FAULT_NETLIST))equiv.log 2>&1 \
	  || { cat $(dir $(EQUIV_FAULT_NETLIST))equiv.log; echo "equiv-fails: FAIL, the faulty netlist passed"; exit 1; }
	@grep "^equiv: " $(dir $(EQUIV_FAULT_NETLIST))equiv.log
	@test "$$(cat $(EQUIV_DIR)/$(basename $(notdir $(EQUIV_FAULT_NETLIST)))/exit_code)" = 1 \
	  || { echo "equiv-fails: FAIL, the proof failed without finding the difference"; exit 1; }
	@echo "equiv-fails: PASS, the proof found the planted fault"

.PHONY: equiv equiv-rtl equiv-layout equiv-eco equiv-eco-fails equiv-fails

# UNIT TESTBENCHES
UNIT_BENCHES       = $(basename $(notdir $(wildcard $(TB_DIR)/unit/*_tb.sv)))
UNIT_DIR           = $(BUILD)/unit

unit: $(CELL_MODELS)
	@mkdir -p $(UNIT_DIR)
	@failed=0; for bench in $(UNIT_BENCHES); do \
	  status=0; timeout 600 $(call sim_run,$$bench,$(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(TB_DIR)/unit/$$bench.sv) \
	    > $(UNIT_DIR)/$$bench.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && tail -5 $(UNIT_DIR)/$$bench.log | grep -q "BENCH PASS"; then echo "unit: $$bench PASS"; \
	  else echo "unit: $$bench FAIL (exit $$status, $(UNIT_DIR)/$$bench.log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$(( $(words $(UNIT_BENCHES)) - failed )) passed, $$failed failed"; test $$failed -eq 0

# The response bus bench must fail on two copies of revision 3 whose stores clock the data
# register of their answer through a clock gate, each time by a stale word on the ORed bus.
# With the read flag as enable the word of a fail-log read stays under the next boot-list
# read. With the read or the valid flag as enable a word stays only after a reset in the cycle
# after its read, so that copy must pass the pairs of accesses and fail the reset step.
RESPONSE_BAD_DIR    = $(BUILD)/response_bad
RESPONSE_READ_PATCH = tests/cases/bad_response_gate/rtl.patch
RESPONSE_READ_HITS  = "BENCH FAIL" \
                      "(log then list): stale word of fail log 0 on the bus: valid 1 data 0000000000123556" \
                      "(pairs): stale word"
RESPONSE_FLAG_PATCH = tests/cases/bad_response_gate/flag_enable.patch
RESPONSE_FLAG_HITS  = "BENCH FAIL" "^pairs: [0-9]* pairs, ok" "(reset after a read): stale word"

# Arguments: the prefix of the variables above, and the folder of the copy.
define response_bus_bad
	@rm -rf $(RESPONSE_BAD_DIR)/$(2)
	@mkdir -p $(RESPONSE_BAD_DIR)/$(2)
	@cp -r $(REV_SRC)/rtl $(RESPONSE_BAD_DIR)/$(2)/
	@patch -s -p1 -d $(RESPONSE_BAD_DIR)/$(2) -i $(abspath $($(1)_PATCH)) \
	  || { echo "response-bus-fails: FAIL, $($(1)_PATCH) does not apply to revision 3"; exit 1; }
	@log=$(RESPONSE_BAD_DIR)/$(2)/run.log; status=0; \
	  timeout 600 $(call sim_run,gb_response_bus_tb,$(CELL_MODELS) $(MACRO_MODELS) \
	    $(patsubst $(REV_SRC)/%,$(RESPONSE_BAD_DIR)/$(2)/%,$(RTL_FILES)) $(TB_DIR)/unit/gb_response_bus_tb.sv) \
	    > $$log 2>&1 || status=$$?; \
	  if tail -5 $$log | grep -q "BENCH PASS"; then echo "response-bus-fails: FAIL, $(2): the bench passed"; exit 1; fi; \
	  for hit in $($(1)_HITS); do \
	    grep -q "$$hit" $$log \
	      || { tail -20 $$log; echo "response-bus-fails: FAIL, $(2): no line with '$$hit' (exit $$status)"; exit 1; }; \
	  done; \
	  echo "response-bus-fails: $(2): $$(grep -m 1 'stale word.*valid 1' $$log)"
endef

ifeq ($(REVISION),rev3)
response-bus-fails: $(CELL_MODELS)
	$(call response_bus_bad,RESPONSE_READ,read_enable)
	$(call response_bus_bad,RESPONSE_FLAG,flag_enable)
	@echo "response-bus-fails: PASS, the bench failed on both gated copies by a stale word"
else
response-bus-fails:
	@$(MAKE) --no-print-directory response-bus-fails REVISION=rev3
endif

.PHONY: response-bus-fails


# FLOW AGAINST SIGN-OFF
# The worst setup endpoints of a sign-off run, timed again on the final database with the flow's
# own setup: func with the flow's constraints and both corners, as in the final report, and each
# other mode with its own constraints at the slow corner, as in mode-paths. It reads the database
# and the run and rebuilds neither. SDC_BEFORE_SPEF=1 times them in the order of release 1.1.
CORRELATION_DIR      = $(BUILD)/correlation
CORRELATION_SIGNOFF ?= $(BUILD)/signoff/record
CORRELATION_MODES   ?= func shift
CORRELATION_COUNT   ?= 10
# The parasitics that the flow times with: its own final SPEF, or for a study sign-off's
# parasitics/SS.spef of the same layout (then with CORRELATION_MODES=shift, one corner).
CORRELATION_SPEF    ?= $(FINAL_DIR)/$(DESIGN_NAME).spef
correlation_sdc      = $(if $(filter func,$(1)),$(FLOW_SDC),constraints/$(1).sdc)
correlation_corners  = $(if $(filter func,$(1)),$(CORNERS),slow)

# Arguments: mode.
define correlation_run
	@test -f $(CORRELATION_SIGNOFF)/timing/$(1)/SS/sta.tsv \
	  || { echo "correlation: no sign-off timing of $(1) in $(CORRELATION_SIGNOFF)"; exit 1; }
	FLOW_SDC=$(call correlation_sdc,$(1)) CORNERS="$(call correlation_corners,$(1))" \
	  FINAL_ODB=$(FINAL_DIR)/$(DESIGN_NAME).odb FINAL_SPEF=$(CORRELATION_SPEF) \
	  CORRELATION_MODE=$(1) CORRELATION_SIGNOFF_TSV=$(CORRELATION_SIGNOFF)/timing/$(1)/SS/sta.tsv \
	  CORRELATION_COUNT=$(CORRELATION_COUNT) CORRELATION_OUT=$(CORRELATION_DIR)/$(1) \
	  $(if $(SDC_BEFORE_SPEF),SDC_BEFORE_SPEF=$(SDC_BEFORE_SPEF)) \
	  $(PNR_RUN) flow/correlation.tcl > $(CORRELATION_DIR)/$(1).log 2>&1 || { tail -5 $(CORRELATION_DIR)/$(1).log; exit 1; }
	@grep "^correlation:" $(CORRELATION_DIR)/$(1).log

endef

# The verdict: each port budget's reference register within 1 ps of its clock's mean arrival,
# and no path read more than 2 ps above sign-off.
CORRELATION_REFERENCE_PS = 1
CORRELATION_OPTIMISM_PS  = 2

correlation:
	@test -f $(FINAL_DIR)/$(DESIGN_NAME).odb || { echo "correlation: no $(FINAL_DIR)/$(DESIGN_NAME).odb"; exit 1; }
	@mkdir -p $(CORRELATION_DIR)
	$(foreach mode,$(CORRELATION_MODES),$(call correlation_run,$(mode)))
	@python3 -B scripts/correlation_check.py $(foreach mode,$(CORRELATION_MODES),$(CORRELATION_DIR)/$(mode).log) \
	  --reference-ps $(CORRELATION_REFERENCE_PS) --optimism-ps $(CORRELATION_OPTIMISM_PS)

# The check must fail on the order of release 1.1, constraints before parasitics, by the
# reference register of the core clock's budgets.
correlation-fails:
	@! $(MAKE) --no-print-directory correlation SDC_BEFORE_SPEF=1 CORRELATION_MODES=func \
	    CORRELATION_DIR=$(CORRELATION_DIR)_bad > $(BUILD)/correlation_bad.log 2>&1 \
	  || { cat $(BUILD)/correlation_bad.log; echo "correlation-fails: FAIL, the old order passed"; exit 1; }
	@grep -q "^correlation check: FAIL func core_clk: reference" $(BUILD)/correlation_bad.log \
	  || { cat $(BUILD)/correlation_bad.log; echo "correlation-fails: FAIL, the old order failed for another reason"; exit 1; }
	@echo "correlation-fails: PASS, $$(grep -o 'func core_clk: reference .* from the mean' $(BUILD)/correlation_bad.log)"

# The listed-miss comparison on logs written from the list: revision 3's listed miss alone gives
# the listed status, the same miss one tenth of a picosecond worse fails, and so does a passing
# check while a miss is listed.
LISTED_BAD_DIR = $(BUILD)/listed_misses_bad
LISTED_LEVEL   = grackle_bist_rev3
listed_compare = python3 -B scripts/listed_misses.py $(LISTED_BAD_DIR)/$(1).log --list $(LISTED_MISSES) \
	  --level $(LISTED_LEVEL) --check correlation --status $(2) > $(LISTED_BAD_DIR)/$(1).out 2>&1

listed-misses-fails:
	@rm -rf $(LISTED_BAD_DIR) && mkdir -p $(LISTED_BAD_DIR)
	@awk -F '\t' '$$1 == "$(LISTED_LEVEL)" && $$2 == "correlation" { print "correlation check: FAIL " $$3; n++ } \
	  END { if (n != 1) exit 1; print "correlation check: FAIL, 1 of 6 references and 20 paths" }' \
	  $(LISTED_MISSES) > $(LISTED_BAD_DIR)/listed.log \
	  || { echo "listed-misses-fails: FAIL, $(LISTED_LEVEL) has not one listed correlation miss"; exit 1; }
	@sed 's/reads +3\.3 ps/reads +3.4 ps/' $(LISTED_BAD_DIR)/listed.log > $(LISTED_BAD_DIR)/worse.log
	@! cmp -s $(LISTED_BAD_DIR)/listed.log $(LISTED_BAD_DIR)/worse.log \
	  || { echo "listed-misses-fails: FAIL, the listed figure is not +3.3 ps"; exit 1; }
	@printf 'correlation check: PASS, 6 references within 1.0 ps of the mean, 20 paths at most 2.0 ps above sign-off\n' \
	  > $(LISTED_BAD_DIR)/passed.log
	@status=0; $(call listed_compare,listed,2) || status=$$?; test $$status = $(LISTED_STATUS) \
	  || { cat $(LISTED_BAD_DIR)/listed.out; echo "listed-misses-fails: FAIL, the listed miss gave $$status"; exit 1; }
	@status=0; $(call listed_compare,worse,2) || status=$$?; test $$status = 1 \
	  && grep -q "not listed: .* reads +3.4 ps" $(LISTED_BAD_DIR)/worse.out \
	  && grep -q "listed, but not in this run: .* reads +3.3 ps" $(LISTED_BAD_DIR)/worse.out \
	  || { cat $(LISTED_BAD_DIR)/worse.out; echo "listed-misses-fails: FAIL, a worse figure gave $$status"; exit 1; }
	@status=0; $(call listed_compare,passed,0) || status=$$?; test $$status = 1 \
	  && grep -q "the list is out of date" $(LISTED_BAD_DIR)/passed.out \
	  || { cat $(LISTED_BAD_DIR)/passed.out; echo "listed-misses-fails: FAIL, a passing check gave $$status"; exit 1; }
	@echo "listed-misses-fails: PASS, the listed miss gave the listed status, and the comparison failed on it" \
	  "0.1 ps worse ($$(grep -c FAIL $(LISTED_BAD_DIR)/worse.out) lines) and on a passing check"

.PHONY: correlation correlation-fails listed-misses-fails

# The chain table of an ECO must fail on three flops entering chain_8 (359 flops against 355,
# 1.1%) and on a flop already on a chain, and the protocol's counts on a protocol without its
# table of shift cycles.
ECO_BAD_DIR        = $(BUILD)/eco_bad

eco-scripts-fails: $(PLACE_DIR)/scan_chains.json
	@mkdir -p $(ECO_BAD_DIR)
	@python3 -c 'import json, sys; chain = json.load(open(sys.argv[1]))["chains"][8]["cells"]; \
	  print("\n".join(f"eco_new_{n} {chain[n]['"'"'instance'"'"']}" for n in range(3)))' $(PLACE_DIR)/scan_chains.json \
	  > $(ECO_BAD_DIR)/long.txt
	@python3 -c 'import json, sys; chain = json.load(open(sys.argv[1]))["chains"][3]["cells"]; \
	  print(f"{chain[0]['"'"'instance'"'"']} {chain[1]['"'"'instance'"'"']}")' $(PLACE_DIR)/scan_chains.json > $(ECO_BAD_DIR)/twice.txt
	@! python3 -B scripts/eco_chains.py --chains $(PLACE_DIR)/scan_chains.json --insertions $(ECO_BAD_DIR)/long.txt \
	    --out $(ECO_BAD_DIR)/long.json > $(ECO_BAD_DIR)/long.log 2>&1 \
	  || { cat $(ECO_BAD_DIR)/long.log; echo "eco-scripts-fails: FAIL, a chain 1.1% too long passed"; exit 1; }
	@grep -q "^eco chains: FAIL chain lengths spread by 1.11%" $(ECO_BAD_DIR)/long.log \
	  || { cat $(ECO_BAD_DIR)/long.log; echo "eco-scripts-fails: FAIL, the long chain failed for another reason"; exit 1; }
	@! python3 -B scripts/eco_chains.py --chains $(PLACE_DIR)/scan_chains.json --insertions $(ECO_BAD_DIR)/twice.txt \
	    --out $(ECO_BAD_DIR)/twice.json > $(ECO_BAD_DIR)/twice.log 2>&1 \
	  || { cat $(ECO_BAD_DIR)/twice.log; echo "eco-scripts-fails: FAIL, a flop entered twice passed"; exit 1; }
	@grep -q "^eco chains: FAIL .* is already on chain_3" $(ECO_BAD_DIR)/twice.log \
	  || { cat $(ECO_BAD_DIR)/twice.log; echo "eco-scripts-fails: FAIL, the flop entered twice failed for another reason"; exit 1; }
	@sed '/^chains  *flops shift cycles$$/d' doc/test_protocol.rst > $(ECO_BAD_DIR)/protocol.rst
	@! python3 -B scripts/protocol_counts.py --protocol $(ECO_BAD_DIR)/protocol.rst --chains $(PLACE_DIR)/scan_chains.json \
	    --out $(ECO_BAD_DIR)/protocol_out.rst > $(ECO_BAD_DIR)/protocol.log 2>&1 \
	  || { cat $(ECO_BAD_DIR)/protocol.log; echo "eco-scripts-fails: FAIL, a protocol without its table passed"; exit 1; }
	@grep -q "has 0 tables of shift cycles" $(ECO_BAD_DIR)/protocol.log \
	  || { cat $(ECO_BAD_DIR)/protocol.log; echo "eco-scripts-fails: FAIL, the protocol failed for another reason"; exit 1; }
	@echo "eco-scripts-fails: PASS, the chain table failed on chain_8 1.1% too long and on a flop entered twice," \
	  "the protocol's counts on a protocol without its table"

.PHONY: eco-scripts-fails

# PATCHED COPY OF A REVISION
# The release's RTL, bench, model, cases and TAP description stay as they are. A revision reads
# copies with its patches applied, and a design description that names them.
REV_COPIED         = rtl tb model tap tests

revision-src: FORCE
	@test -n "$(SRC_REVISION)" || { echo "revision-src: name SRC_REVISION"; exit 1; }
	@rm -rf build/$(SRC_REVISION)/src
	@mkdir -p build/$(SRC_REVISION)/src
	@cp -r $(REV_COPIED) build/$(SRC_REVISION)/src/
	@for patch in $(REV_PATCHES_$(SRC_REVISION)); do \
	  patch -s -p1 -d build/$(SRC_REVISION)/src -i $(abspath $$patch) || { echo "revision-src: $$patch does not apply"; exit 1; }; \
	done
	@python3 -B build/$(SRC_REVISION)/src/model/gen_cases.py --out build/$(SRC_REVISION)/src/tests/cases \
	  > build/$(SRC_REVISION)/gen_cases.log \
	  || { cat build/$(SRC_REVISION)/gen_cases.log; echo "revision-src: the patched model wrote no cases"; exit 1; }
	@python3 -B scripts/grade_design.py --design design.json --period-ps $(CORE_PERIOD_PS) --src build/$(SRC_REVISION)/src \
	  $(foreach run,$(REV_RUNS),--add-run "$(run)") $(foreach file,$(REV_FILES_$(SRC_REVISION)),--add-file $(file)) \
	  --out build/$(SRC_REVISION)/design.json.new
	@if cmp -s build/$(SRC_REVISION)/design.json.new build/$(SRC_REVISION)/design.json; \
	  then rm -f build/$(SRC_REVISION)/design.json.new; \
	  else mv -f build/$(SRC_REVISION)/design.json.new build/$(SRC_REVISION)/design.json; fi
	@echo "revision-src: $(words $(REV_PATCHES_$(SRC_REVISION))) patches applied in build/$(SRC_REVISION)/src"

rev2-src:
	@$(MAKE) --no-print-directory revision-src SRC_REVISION=rev2 REVISION=

rev3-src:
	@$(MAKE) --no-print-directory revision-src SRC_REVISION=rev3 REVISION=

rev4-src:
	@$(MAKE) --no-print-directory revision-src SRC_REVISION=rev4 REVISION=

e6-src:
	@$(MAKE) --no-print-directory revision-src SRC_REVISION=e6 REVISION=

.PHONY: revision-src rev2-src rev3-src rev4-src e6-src

# With REVISION set the copy is made first, and make reads the design description it names.
ifneq ($(REVISION),)
$(REV_DIR)/src.mk: $(REV_PATCHES) design.json scripts/grade_design.py $(shell find $(REV_COPIED) -type f)
	@$(MAKE) --no-print-directory revision-src SRC_REVISION=$(REVISION) REVISION=
	@echo "# the patched copy was made from the files that this depends on" > $@

include $(REV_DIR)/src.mk
endif

# RELEASED-VIEW CHECKS
# The whole comparison of a released level, and its failing case: the level's views linked into
# a folder of their own, first with the GDS's time stamps rewritten (must pass), then with one
# DEF coordinate changed (must fail on that view alone).
RELEASED_BAD_DIR   = $(BUILD)/released_bad

released-views:
	@test -n "$(RELEASED_LEVEL)" || { echo "released-views: FAIL, $(LEVEL_NAME) is not a released level"; exit 1; }
	$(call released_views,)

released-views-fails:
	@test -n "$(RELEASED_LEVEL)" || { echo "released-views-fails: FAIL, $(LEVEL_NAME) is not a released level"; exit 1; }
	@rm -rf $(RELEASED_BAD_DIR) && mkdir -p $(RELEASED_BAD_DIR)/final $(RELEASED_BAD_DIR)/handoff
	@for view in $$(awk '$$2 == "$(LEVEL_NAME)" { print $$3 }' $(RELEASED_VIEWS)); do \
	  test -f $(BUILD)/$$view || { echo "released-views-fails: FAIL, $(BUILD)/$$view is missing"; exit 1; }; \
	  ln -s $(abspath $(BUILD))/$$view $(RELEASED_BAD_DIR)/$$view; done
	@rm $(RELEASED_BAD_DIR)/final/$(DESIGN_NAME).gds
	@python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); \
	  assert data[2] == 0 and data[data[0] * 256 + data[1] + 2] == 1, "no BGNLIB after HEADER"; \
	  start = data[0] * 256 + data[1] + 4; data[start:start + 24] = bytes(range(1, 25)); \
	  open(sys.argv[2], "wb").write(data)' $(FINAL_DIR)/$(DESIGN_NAME).gds $(RELEASED_BAD_DIR)/final/$(DESIGN_NAME).gds
	@cmp -s $(FINAL_DIR)/$(DESIGN_NAME).gds $(RELEASED_BAD_DIR)/final/$(DESIGN_NAME).gds \
	  && { echo "released-views-fails: FAIL, the time stamps were not rewritten"; exit 1; } || true
	@python3 -B scripts/released_views.py check --list $(RELEASED_VIEWS) --level $(LEVEL_NAME) --build $(RELEASED_BAD_DIR) \
	  --view final/$(DESIGN_NAME).gds > $(RELEASED_BAD_DIR)/time.log 2>&1 \
	  || { cat $(RELEASED_BAD_DIR)/time.log; echo "released-views-fails: FAIL, a GDS with new time stamps was refused"; exit 1; }
	@rm $(RELEASED_BAD_DIR)/final/$(DESIGN_NAME).def
	@awk '!done && /^ *- .* PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( [0-9]+/, "&0"); done = 1 } { print }' \
	  $(FINAL_DIR)/$(DESIGN_NAME).def > $(RELEASED_BAD_DIR)/final/$(DESIGN_NAME).def
	@status=0; python3 -B scripts/released_views.py check --list $(RELEASED_VIEWS) --level $(LEVEL_NAME) \
	  --build $(RELEASED_BAD_DIR) > $(RELEASED_BAD_DIR)/def.log 2>&1 || status=$$?; \
	  test $$status -eq 1 && grep -q "^released views: FAIL, 1 of " $(RELEASED_BAD_DIR)/def.log \
	    && grep -q "final/$(DESIGN_NAME).def differs from the released view" $(RELEASED_BAD_DIR)/def.log \
	    || { cat $(RELEASED_BAD_DIR)/def.log; echo "released-views-fails: FAIL, a changed DEF was not found alone (exit $$status)"; exit 1; }
	@echo "released-views-fails: PASS, new GDS time stamps passed and one moved cell in the DEF failed:" \
	  "$$(grep '^released views: FAIL' $(RELEASED_BAD_DIR)/def.log | sed 's/^released views: //')"

.PHONY: released-views released-views-fails

# PORT TABLE
# The ports of the six-engine derivative against those of the ten-engine block, read from their
# hand-off LEFs (make REVISION=rev4 handoff and make REVISION=e6 handoff build them).
PORT_TABLE_TEN    ?= build/rev4/handoff/$(DESIGN_NAME).lef
PORT_TABLE_SIX    ?= build/e6/handoff/$(DESIGN_NAME).lef
PORT_TABLE_OUT    ?= doc/ports_e6.rst
PORT_TABLE_BAD_DIR = build/port_table_bad
PORT_TABLE_MOVED   = tdo

port-table:
	@for lef in $(PORT_TABLE_TEN) $(PORT_TABLE_SIX); do \
	  test -f $$lef || { echo "port-table: FAIL, no $$lef"; exit 1; }; done
	@python3 -B scripts/lef_ports.py --ten $(PORT_TABLE_TEN) --six $(PORT_TABLE_SIX) --out $(PORT_TABLE_OUT)

# The committed table must be the one that this build's LEFs give.
port-table-check:
	@$(MAKE) --no-print-directory port-table PORT_TABLE_OUT=$(BUILD)/port_table.rst
	@cmp -s $(BUILD)/port_table.rst doc/ports_e6.rst \
	  || { diff doc/ports_e6.rst $(BUILD)/port_table.rst | head -20; \
	       echo "port-table-check: FAIL, doc/ports_e6.rst differs from the table of this build's LEFs"; exit 1; }
	@echo "port-table-check: PASS, doc/ports_e6.rst is the table of this build's LEFs"

# The bad LEF mirrors the pin's shapes in x, which takes it from the west edge to the east edge.
port-table-fails:
	@for lef in $(PORT_TABLE_TEN) $(PORT_TABLE_SIX); do \
	  test -f $$lef || { echo "port-table-fails: FAIL, no $$lef"; exit 1; }; done
	@mkdir -p $(PORT_TABLE_BAD_DIR)
	@awk '$$1 == "SIZE" { width = $$2 } \
	  $$1 == "PIN" { moving = ($$2 == "$(PORT_TABLE_MOVED)") } \
	  $$1 == "END" && $$2 == "$(PORT_TABLE_MOVED)" { moving = 0 } \
	  moving && $$1 == "RECT" { left = $$2; $$2 = sprintf("%.3f", width - $$4); $$4 = sprintf("%.3f", width - left) } \
	  { print }' $(PORT_TABLE_SIX) > $(PORT_TABLE_BAD_DIR)/$(DESIGN_NAME).lef
	@! cmp -s $(PORT_TABLE_SIX) $(PORT_TABLE_BAD_DIR)/$(DESIGN_NAME).lef \
	  || { echo "port-table-fails: FAIL, $(PORT_TABLE_MOVED) was not moved"; exit 1; }
	@python3 -B scripts/lef_ports.py --ten $(PORT_TABLE_TEN) --six $(PORT_TABLE_BAD_DIR)/$(DESIGN_NAME).lef \
	    --out $(PORT_TABLE_BAD_DIR)/ports.rst > $(PORT_TABLE_BAD_DIR)/ports.log 2>&1; status=$$?; \
	  test $$status = 1 \
	  || { cat $(PORT_TABLE_BAD_DIR)/ports.log; echo "port-table-fails: FAIL, the table exited with $$status"; exit 1; }
	@grep -qx "port table: FAIL, ports that differ (1): $(PORT_TABLE_MOVED) (edge west against east)" \
	    $(PORT_TABLE_BAD_DIR)/ports.log \
	  || { cat $(PORT_TABLE_BAD_DIR)/ports.log; echo "port-table-fails: FAIL, the table failed for another reason"; exit 1; }
	@echo "port-table-fails: PASS, the table failed on $(PORT_TABLE_MOVED) moved to the east edge alone"

.PHONY: port-table port-table-check port-table-fails

# SIGN-OFF STEPS OF CI
# A grade other than 1.06 GHz has a design description of its own, made from design.json with
# its core period.
SIGNOFF_CONFIG     = signoff/$(DESIGN_NAME)$(if $(GRADE),_$(GRADE))$(if $(REVISION),_$(REVISION)).toml
SIGNOFF_DESIGN     = $(if $(GRADE)$(REVISION),$(BUILD)/design.json)
SIGNOFF_JOBS      ?= 10
# --release applies the release bars in make signoff.
SIGNOFF_ARGS      ?=

ifeq ($(REVISION),)
$(BUILD)/design.json: $(DESIGN_JSON) scripts/grade_design.py FORCE
	@mkdir -p $(@D)
	@python3 -B scripts/grade_design.py --design $(DESIGN_JSON) --period-ps $(CORE_PERIOD_PS) --out $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endif

model-test:
	python3 -m pytest -q -p no:cacheprovider $(if $(REVISION),$(REV_SRC)/)tests/test_model.py

bench: $(SIGNOFF_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench

early: $(PLACE_DIR)/3_place.odb $(SIGNOFF_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/3_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early

# FULL SIGN-OFF
# Rebuilds the layout from the RTL, runs the sign-off command and then the project's own
# checks on the routed netlist. Every step runs even if an earlier one failed, and the
# target fails if any did.
ROUTED_CHECKS      = scan-sim mbist-sim reset-sim-netlist
ROUTED_ARGS        = NETSIM_NETLIST=$(FINAL_DIR)/$(DESIGN_NAME).v NETSIM_CHAINS=$(VIEWS_DIR)/$(DESIGN_NAME)_scan_chains.json
OWN_CHECKS         = reset-sim check-floorplan check-scan-clocks check-targets port-skew mode-paths \
                     $(if $(filter rev4 e6,$(REVISION)),core-reset-sim core-reset-sim-fails)

# A revision's sign-off reads the synthesis of its patched RTL as the reference (files.synth).
# Revisions 3 and 4 and the six-engine derivative also time the ten worst setup paths of each
# mode again in the flow, and each released level compares its views with the list of its release.
# The correlation check runs and fails as it is. Its failures count as listed misses, and not as a
# failed check, only where they are exactly the misses that LISTED_MISSES gives for the level,
# each at its figure (scripts/listed_misses.py). The last line names the checks with listed misses.
LISTED_MISSES      = signoff/listed_misses.tsv
LISTED_STATUS      = 3
CORRELATION_LOG    = $(BUILD)/correlation_check.log
signoff-grade: handoff $(SIGNOFF_DESIGN) $(if $(REVISION),$(SYNTH_NETLIST))
	@failed=""; listed=""; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(DESIGN_NAME) || failed="$$failed sign-off"; \
	for check in $(ROUTED_CHECKS); do $(MAKE) --no-print-directory $$check $(ROUTED_ARGS) || failed="$$failed $$check"; done; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	$(if $(filter rev3 rev4 e6,$(REVISION)),mkdir -p $(BUILD); status=0; $(MAKE) --no-print-directory correlation \
	  CORRELATION_SIGNOFF=$(BUILD)/signoff/$(DESIGN_NAME) > $(CORRELATION_LOG) 2>&1 || status=$$?; \
	  cat $(CORRELATION_LOG); python3 -B scripts/listed_misses.py $(CORRELATION_LOG) --list $(LISTED_MISSES) \
	    --level $(LEVEL_NAME) --check correlation --status $$status && status=0 || status=$$?; \
	  case $$status in (0) ;; ($(LISTED_STATUS)) listed="$$listed correlation";; (*) failed="$$failed correlation";; esac;) \
	$(if $(filter e6,$(REVISION)),for check in port-table-check port-table-fails; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done;) \
	$(if $(RELEASED_LEVEL),for check in released-views released-views-fails; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done;) \
	$(if $(ECO_REVISION),$(MAKE) --no-print-directory equiv-rtl || failed="$$failed equiv-rtl"; \
	  $(MAKE) --no-print-directory equiv-eco NETLIST=$(FINAL_DIR)/$(DESIGN_NAME).v || failed="$$failed equiv-eco"; \
	  $(MAKE) --no-print-directory equiv-eco-fails NETLIST=$(FINAL_DIR)/$(DESIGN_NAME).v || failed="$$failed equiv-eco-fails";, \
	  $(MAKE) --no-print-directory equiv NETLIST=$(FINAL_DIR)/$(DESIGN_NAME).v || failed="$$failed equiv";) \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	if [ -n "$$listed" ]; then echo "signoff: the sign-off command passed, and every own check but the listed misses of:$$listed"; \
	  exit 0; fi; \
	echo "signoff: the sign-off command and every own check passed"

# EVERY LEVEL
# The six levels' layouts are built first, two at a time with the layout's own thread count, since
# revision 2 is an ECO of the 1.06 GHz grade, and the sign-off of the grade and the revisions
# compares with those layouts. Then each level's sign-off and own checks
# run, SIGNOFF_SLOTS levels side by side with -j SIGNOFF_LEVEL_JOBS each, in build folders of their
# own. A level's result is written to build/levels/NAME, and every level runs even if another failed.
# Each list starts with the longest work, so that the slots end together.
SIGNOFF_LEVELS     = base 1g3 rev3 rev2 rev4 e6
LAYOUT_ORDER       = rev3 base rev4 rev2 1g3 e6
LAYOUT_SLOTS       = 2
SIGNOFF_SLOTS      = 3
SIGNOFF_LEVEL_JOBS = 5
LEVELS_DIR         = build/levels
level_args         = $(if $(filter 1g3,$(1)),GRADE=$(1),$(if $(filter base,$(1)),GRADE= REVISION=,REVISION=$(1)))

layout-%:
	@mkdir -p $(LEVELS_DIR)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory handoff $(call level_args,$*) > $(LEVELS_DIR)/$*_layout.log 2>&1; \
	then echo "layout $*: built in $$(( $$(date +%s) - start )) s"; \
	else tail -20 $(LEVELS_DIR)/$*_layout.log; echo "layout $*: FAIL after $$(( $$(date +%s) - start )) s"; exit 1; fi

layout-rev2: layout-base

level-%:
	@mkdir -p $(LEVELS_DIR)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory signoff-grade $(call level_args,$*) SIGNOFF_JOBS=$(SIGNOFF_LEVEL_JOBS) \
	  > $(LEVELS_DIR)/$*.log 2>&1; then result=pass; else result=fail; fi; \
	echo "$$result $$(( $$(date +%s) - start ))" > $(LEVELS_DIR)/$*.result; \
	grep -E "^SIGNOFF |^signoff: |^correlation check: FAIL|^listed misses: |^released views: " $(LEVELS_DIR)/$*.log; \
	echo "level $*: $$result in $$(( $$(date +%s) - start )) s"; test $$result = pass

signoff:
	@rm -rf $(LEVELS_DIR) && mkdir -p $(LEVELS_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(LAYOUT_SLOTS) --output-sync=target $(addprefix layout-,$(LAYOUT_ORDER)); \
	layouts=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_SLOTS) --output-sync=target $(addprefix level-,$(SIGNOFF_LEVELS)); \
	end=$$(date +%s); failed=""; listed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  grep -qs "^pass " $(LEVELS_DIR)/$$level.result || failed="$$failed $$level"; \
	  grep -qs "^signoff: .* but the listed misses of:" $(LEVELS_DIR)/$$level.log && listed="$$listed $$level"; done; \
	echo "signoff: $$(( end - start )) s on $$(nproc) cores, layouts $$(( layouts - start )) s ($(LAYOUT_SLOTS) at a time," \
	  "$(THREADS) threads), sign-off $$(( end - layouts )) s ($(SIGNOFF_SLOTS) levels at a time, -j $(SIGNOFF_LEVEL_JOBS)," \
	  "simulator $(SIM_THREADS) threads)"; \
	if [ -n "$$failed" ]; then echo "signoff: failed in:$$failed"; exit 1; fi; \
	if [ -n "$$listed" ]; then grep -h "^listed misses: .*: listed miss, " $(LEVELS_DIR)/*.log; \
	  echo "signoff: every level passed the sign-off command and every own check, but for listed misses in:$$listed"; \
	  exit 0; fi; \
	echo "signoff: every level passed the sign-off command and every own check"

.PHONY: signoff

# Python writes no byte code into the source tree, because the revision copies depend on every
# file under rtl, tb, model, tap and tests, and a lane copying them while another writes there
# could copy a file half written.
export PYTHONDONTWRITEBYTECODE = 1

# The checks that CI runs on every landing, in four lanes side by side. Each lane keeps to its own
# build folders and runs its steps in order: the 1.06 GHz grade; the 1.3 GHz grade and then
# revision 4; revision 3; the six-engine derivative's bench, placement and early sign-off. Revision 3 holds revision 2's
# function and bench but for the IDCODE, so its checks on the patched copy stand for both.
# Sign-off's jobs are capped so that four lanes fit the machine's cores. The layout keeps its
# thread count, with which placement repeats exactly.
CI_LANES           = ci-release ci-grade ci-revision ci-derivative
CI_ARGS            = SIGNOFF_JOBS=5

ci: tools-versions
	@$(MAKE) --no-print-directory -j 4 --output-sync=recurse $(CI_LANES) $(CI_ARGS)
	@echo "ci: every check passed"

ci-release:
	@$(MAKE) --no-print-directory -j 1 model-test unit bench mutant-asserts mutant-asserts-fails place check-floorplan \
	  check-floorplan-fails check-scan-clocks check-scan-clocks-fails equiv equiv-fails scan-sim scan-sim-fails \
	  mbist-sim mbist-sim-fails reset-sim reset-sim-fails early
	@$(MAKE) --no-print-directory -j 1 scan-def-fails SCAN_DEF_ODB=$(PLACE_DIR)/3_place.odb
	@$(MAKE) --no-print-directory -j 1 eco-scripts-fails
	@$(MAKE) --no-print-directory -j 1 listed-misses-fails

ci-grade:
	@$(MAKE) --no-print-directory -j 1 place check-floorplan early GRADE=1g3
	@$(MAKE) --no-print-directory -j 1 model-test unit bench mutant-asserts core-reset-sim core-reset-sim-fails REVISION=rev4

ci-revision:
	@$(MAKE) --no-print-directory -j 1 model-test unit bench mutant-asserts response-bus-fails place check-floorplan \
	  early REVISION=rev3

ci-derivative:
	@$(MAKE) --no-print-directory -j 1 model-test unit bench mutant-asserts mutant-asserts-fails core-reset-sim place \
	  check-floorplan early REVISION=e6

.PHONY: ci-release ci-grade ci-revision ci-derivative

FORCE:

.PHONY: unit model-test bench early ci signoff signoff-grade slvt-report named-paths check-targets check-targets-fails check-scan-clocks check-scan-clocks-fails mode-paths
.PHONY: all synth floorplan place cts grt route final gds views port-skew eco check-floorplan check-floorplan-fails image FORCE
