BUILD             ?= build
FLOW_HOME         ?= /opt/orfs/flow
THREADS           ?= 8
NUM_ENGINES       ?=
FLOW_SDC          ?= constraints/grackle_bist.sdc
SIGNOFF_SDC_DIR   ?= /opt/signoff

all: place check-floorplan

include tools/tools.mk
include flow/settings.mk

export FLOW_HOME THREADS
export FLOW_DIR    = flow

# RTL
DESIGN_JSON       ?= design.json
RTL_FILES         ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
RTL_INCLUDES      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))' 2>/dev/null)
RTL_PARAMETERS     = $(if $(NUM_ENGINES),NUM_ENGINES=$(NUM_ENGINES))

SYNTH_DIR          = $(BUILD)/synth
FLOORPLAN_DIR      = $(BUILD)/floorplan
PLACE_DIR          = $(BUILD)/place
NETLIST            = $(SYNTH_DIR)/$(DESIGN_NAME).v

# CONTENT STAMPS
# A stage runs again when the hash of its inputs' content changes, whatever their dates.
# The stamp is rewritten only when the hash differs, so make sees a new date only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) || echo missing; echo '$(strip $(2))'; } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

FLOW_SCRIPTS       = flow/settings.mk flow/load.tcl flow/timing_setup.tcl flow/read_constraints.tcl

# SYNTHESIS
SYNTH_INPUTS       = $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk
SYNTH_SETTINGS     = $(TOOL_VERSIONS) $(RTL_FILES) $(RTL_INCLUDES) $(RTL_PARAMETERS) $(SLOW_LIBS) \
                     $(MACRO_LIBS) $(DONT_USE_CELLS) $(RESET_PORTS)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files ($(DESIGN_JSON))"; exit 1; }
	@test -f $(FLOW_SDC) || { echo "synth: no constraints $(FLOW_SDC)"; exit 1; }
	DESIGN_TOP=$(DESIGN_NAME) SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	  RTL_PARAMETERS="$(RTL_PARAMETERS)" SYNTH_SDC=$(FLOW_SDC) SYNTH_LIBS="$(SLOW_LIBS)" \
	  SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 -B flow/unit_counts.py --netlist $@ --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --out $(SYNTH_DIR)/units.rst
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

synth: $(NETLIST)

# FLOORPLAN
FLOORPLAN_INPUTS   = $(NETLIST) $(FLOW_SDC) $(FLOW_SCRIPTS) flow/floorplan.py flow/floorplan.tcl \
                     flow/scan_swap.tcl flow/pdn.tcl tools/tools.mk
FLOORPLAN_SETTINGS = $(TOOL_VERSIONS) $(NUM_ENGINES) $(MACRO_LEFS) $(CELL_LEFS)

$(FLOORPLAN_DIR)/inputs.sha: $(NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DIR)/2_floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha
	python3 flow/floorplan.py --netlist $(NETLIST) $(if $(NUM_ENGINES),--engines $(NUM_ENGINES)) \
	  --tcl $(FLOORPLAN_DIR)/plan.tcl --json $(FLOORPLAN_DIR)/plan.json --regions $(FLOORPLAN_DIR)/unit_regions.tcl
	NETLIST=$(NETLIST) FLOW_SDC=$(FLOW_SDC) PLAN_TCL=$(FLOORPLAN_DIR)/plan.tcl RESULTS_DIR=$(FLOORPLAN_DIR) \
	  $(PNR_RUN) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep -E "^scan:|utilization" $(FLOORPLAN_DIR)/floorplan.log || true

floorplan: $(FLOORPLAN_DIR)/2_floorplan.odb

# PLACEMENT
PLACE_INPUTS       = $(FLOORPLAN_DIR)/2_floorplan.def $(FLOORPLAN_DIR)/unit_regions.tcl $(FLOW_SDC) \
                     $(FLOW_SCRIPTS) flow/place.tcl flow/seed_units.tcl \
                     flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/write_scan_chains.tcl \
                     flow/checks.tcl tools/tools.mk
PLACE_SETTINGS     = $(TOOL_VERSIONS)

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(PLACE_DIR)/3_place.odb: $(PLACE_DIR)/inputs.sha
	@mkdir -p $(PLACE_DIR)
	FLOW_SDC=$(FLOW_SDC) FLOORPLAN_ODB=$(FLOORPLAN_DIR)/2_floorplan.odb PLAN_TCL_REGIONS=$(FLOORPLAN_DIR)/unit_regions.tcl \
	  RESULTS_DIR=$(PLACE_DIR) REPORTS_DIR=$(PLACE_DIR) \
	  $(PNR_RUN) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || { rm -f $@; tail -30 $(PLACE_DIR)/place.log; exit 1; }
	@grep -E "^scan:|^worst slack|^tns|^Design area|gates passed" $(PLACE_DIR)/place.log || true

place: $(PLACE_DIR)/3_place.odb

# CHECKS AND PICTURES
check-floorplan: $(PLACE_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --plan $(FLOORPLAN_DIR)/plan.json --floorplan-def $(FLOORPLAN_DIR)/2_floorplan.def \
	  --def $(PLACE_DIR)/3_place.def --chains $(PLACE_DIR)/scan_chains.json --config flow/settings.mk \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# The check must catch a floorplan that breaks the plan: this case has to fail on each target
# that it breaks, and not on a crash.
BAD_FLOORPLAN      = tests/cases/bad_floorplan
BAD_FLOORPLAN_HITS = "starting utilization" "R0 or MY" "flush with north" "each prefix on its edge" \
                     "none shorter than" "signal routing within" "longest within" "lockup latch"

check-floorplan-fails:
	@mkdir -p $(BUILD)
	@! python3 scripts/check_floorplan.py --plan $(BAD_FLOORPLAN)/plan.json \
	    --floorplan-def $(BAD_FLOORPLAN)/floorplan.def --def $(BAD_FLOORPLAN)/place.def \
	    --chains $(BAD_FLOORPLAN)/scan_chains.json --config $(BAD_FLOORPLAN)/config.mk \
	    --lef $(BAD_FLOORPLAN)/cells.lef > $(BUILD)/check_floorplan_bad.log 2>&1 \
	  || { cat $(BUILD)/check_floorplan_bad.log; echo "check-floorplan-fails: the bad case passed"; exit 1; }
	@for hit in $(BAD_FLOORPLAN_HITS); do \
	  grep -q "^FAIL.*$$hit" $(BUILD)/check_floorplan_bad.log \
	    || { cat $(BUILD)/check_floorplan_bad.log; echo "check-floorplan-fails: missed $$hit"; exit 1; }; \
	done
	@echo "check-floorplan-fails: the bad case failed on each broken target"

image: $(PLACE_DIR)/3_place.odb
	DEF=$(PLACE_DIR)/3_place.def IMAGE=$(PLACE_DIR)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/layout_image.tcl > $(PLACE_DIR)/image.log 2>&1

FORCE:

.PHONY: all synth floorplan place check-floorplan check-floorplan-fails image FORCE
