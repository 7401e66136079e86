# ----------------------------------------------------------------------------
# Makefile : block build from RTL through placement
# ----------------------------------------------------------------------------

DESIGN  := cluster_timer
BUILD   := build/flow
THREADS ?= 8

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
export THREADS

RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES   := $(wildcard constraints/*.sdc)
SETTINGS    := flow/cluster_timer.tcl flow/setup.tcl

SYNTH_DIR     := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR     := $(BUILD)/place
CLOCK_DIR     := $(BUILD)/clock

NETLIST         := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_DB    := $(FLOORPLAN_DIR)/$(DESIGN).odb
PLACE_DB        := $(PLACE_DIR)/$(DESIGN).odb
CLOCK_DB        := $(CLOCK_DIR)/$(DESIGN).odb

.PHONY: synth floorplan place clock check_floorplan versions clean FORCE
.DELETE_ON_ERROR:

synth:     $(NETLIST)
floorplan: $(FLOORPLAN_DB)
place:     $(PLACE_DB)
clock:     $(CLOCK_DB)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates. Each
# stamp holds the hashes of its inputs and is rewritten only when they differ,
# so its own date moves only with the content.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,design.json $(RTL_FILES) $(SDC_FILES) $(SETTINGS) tools/synth.tcl tools/tools.mk)

$(FLOORPLAN_DIR)/inputs.sha256: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SDC_FILES) $(SETTINGS) flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl tools/tools.mk)

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(SDC_FILES) $(SETTINGS) flow/place.tcl flow/scan_stitch.tcl tools/tools.mk)

$(CLOCK_DIR)/inputs.sha256: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(SDC_FILES) $(SETTINGS) flow/clock.tcl tools/tools.mk)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	STAGE_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" $(SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256
	STAGE_DIR=$(FLOORPLAN_DIR) NETLIST=$(NETLIST) $(ROUTER) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
		|| { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }

$(PLACE_DB): $(PLACE_DIR)/inputs.sha256
	STAGE_DIR=$(PLACE_DIR) INPUT_DB=$(FLOORPLAN_DB) $(ROUTER) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
		|| { tail -40 $(PLACE_DIR)/place.log; exit 1; }
	cat $(PLACE_DIR)/timing.rpt

$(CLOCK_DB): $(CLOCK_DIR)/inputs.sha256
	STAGE_DIR=$(CLOCK_DIR) INPUT_DB=$(PLACE_DB) $(ROUTER) flow/clock.tcl > $(CLOCK_DIR)/clock.log 2>&1 \
		|| { tail -40 $(CLOCK_DIR)/clock.log; exit 1; }
	cat $(CLOCK_DIR)/timing.rpt

# ----------------------------------------------------------------------------
# Checks and housekeeping
# ----------------------------------------------------------------------------

check_floorplan: $(PLACE_DB)
	python3 scripts/check_floorplan.py --settings flow/cluster_timer.tcl \
		--floorplan $(FLOORPLAN_DIR)/$(DESIGN).def --placed $(PLACE_DIR)/$(DESIGN).def

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
