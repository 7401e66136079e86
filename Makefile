# ----------------------------------------------------------------------------
# Makefile : block build from RTL to GDS and views
# ----------------------------------------------------------------------------

DESIGN  := cluster_timer
BUILD   := build/flow
THREADS ?= 8

include tools/tools.mk

# The layout tools and the sign-off command's extraction need a writable
# HOME. Where it is unset or not writable, the run takes a temporary one.
ifneq ($(shell [ -n "$$HOME" ] && [ -w "$$HOME" ] && echo writable),writable)
export HOME := $(shell mktemp -d)
endif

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
ROUTE_DIR     := $(BUILD)/route
ECO_DIR       := $(BUILD)/eco
FINAL_DIR     := $(BUILD)/final
VIEWS_DIR     := $(BUILD)/views

NETLIST         := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_DB    := $(FLOORPLAN_DIR)/$(DESIGN).odb
PLACE_DB        := $(PLACE_DIR)/$(DESIGN).odb
CLOCK_DB        := $(CLOCK_DIR)/$(DESIGN).odb
ROUTE_DB        := $(ROUTE_DIR)/$(DESIGN).odb
ECO_DB          := $(ECO_DIR)/$(DESIGN).odb
FINAL_DB        := $(FINAL_DIR)/$(DESIGN).odb
FINAL_GDS       := $(FINAL_DIR)/$(DESIGN).gds
VIEW_MODELS     := func_slow func_typical func_fast shift_slow shift_fast mbist_slow mbist_fast
VIEWS           := $(VIEWS_DIR)/$(DESIGN)_$(lastword $(VIEW_MODELS)).lib

PLATFORM_DIR    := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS          := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
PYTHON_EXE      ?= python3

.PHONY: synth floorplan place clock route eco final gds views check-floorplan versions clean FORCE
.DELETE_ON_ERROR:

synth:     $(NETLIST)
floorplan: $(FLOORPLAN_DB)
place:     $(PLACE_DB)
clock:     $(CLOCK_DB)
route:     $(ROUTE_DB)
eco:       $(ECO_DB)
final:     $(FINAL_DB)
gds:       $(FINAL_GDS)
views:     $(VIEWS)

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
	$(call stamp,$(FLOORPLAN_DB) $(SDC_FILES) $(SETTINGS) flow/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl scripts/spare_sites.py tools/tools.mk)

$(CLOCK_DIR)/inputs.sha256: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(SDC_FILES) $(SETTINGS) flow/clock.tcl scripts/macro_clock_lib.py tools/tools.mk)

$(ROUTE_DIR)/inputs.sha256: $(CLOCK_DB) FORCE
	$(call stamp,$(CLOCK_DB) $(SDC_FILES) $(SETTINGS) flow/route.tcl tools/tools.mk)

$(ECO_DIR)/inputs.sha256: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(SDC_FILES) $(SETTINGS) flow/eco.tcl tools/tools.mk)

$(FINAL_DIR)/inputs.sha256: $(ECO_DB) FORCE
	$(call stamp,$(ECO_DB) $(PLACE_DIR)/spares.csv $(SDC_FILES) $(SETTINGS) flow/finish.tcl tools/tools.mk)

$(FINAL_DIR)/gds.sha256: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DIR)/$(DESIGN).def scripts/merge_gds.py)

$(VIEWS_DIR)/inputs.sha256: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) $(SDC_FILES) $(SETTINGS) flow/views.tcl tools/tools.mk)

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
	STAGE_DIR=$(CLOCK_DIR) INPUT_DB=$(PLACE_DB) \
		$(ROUTER) flow/clock.tcl > $(CLOCK_DIR)/clock.log 2>&1 \
		|| { tail -40 $(CLOCK_DIR)/clock.log; exit 1; }
	cat $(CLOCK_DIR)/timing.rpt

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha256
	STAGE_DIR=$(ROUTE_DIR) INPUT_DB=$(CLOCK_DB) $(ROUTER) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 \
		|| { tail -40 $(ROUTE_DIR)/route.log; exit 1; }
	cat $(ROUTE_DIR)/timing.rpt

# The shift pass comes first, and the functional pass has the last word.
$(ECO_DB): $(ECO_DIR)/inputs.sha256
	STAGE_DIR=$(ECO_DIR) INPUT_DB=$(ROUTE_DB) ECO_PASS=shift $(ROUTER) flow/eco.tcl > $(ECO_DIR)/eco_shift.log 2>&1 \
		|| { tail -40 $(ECO_DIR)/eco_shift.log; exit 1; }
	STAGE_DIR=$(ECO_DIR) INPUT_DB=$(ECO_DIR)/$(DESIGN)_shift.odb ECO_PASS=func $(ROUTER) flow/eco.tcl > $(ECO_DIR)/eco_func.log 2>&1 \
		|| { tail -40 $(ECO_DIR)/eco_func.log; exit 1; }
	cat $(ECO_DIR)/timing_shift.rpt $(ECO_DIR)/timing_func.rpt

$(FINAL_DB): $(FINAL_DIR)/inputs.sha256
	STAGE_DIR=$(FINAL_DIR) INPUT_DB=$(ECO_DB) SPARE_LIST=$(PLACE_DIR)/spares.csv $(ROUTER) flow/finish.tcl > $(FINAL_DIR)/finish.log 2>&1 \
		|| { tail -40 $(FINAL_DIR)/finish.log; exit 1; }
	cat $(FINAL_DIR)/final.rpt

# The kit's cell and SRAM layouts are read in place and never copied.
$(FINAL_GDS): $(FINAL_DIR)/gds.sha256
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL_DIR)/$(DESIGN).def --top $(DESIGN) --out $@ \
		--map $(PLATFORM_DIR)/sg13g2.map \
		--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(foreach macro,$(MACROS),--lef $(SRAM_DIR)/lef/$(macro).lef) \
		--gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
		$(foreach macro,$(MACROS),--gds $(SRAM_DIR)/gds/$(macro).gds) \
		--picture runs/layout.png --layer-properties $(PLATFORM_DIR)/sg13g2.lyp

# The abstract and the constraints of each mode come first, then one session
# for the timing model of each mode and corner. The models and logs of an
# earlier run are removed first, so that no model of an older name is left.
$(VIEWS): $(VIEWS_DIR)/inputs.sha256 $(FINAL_GDS)
	rm -f $(VIEWS_DIR)/$(DESIGN)_*.lib $(VIEWS_DIR)/views_*.log
	cp $(FINAL_DIR)/$(DESIGN)_spares.csv $(VIEWS_DIR)/$(DESIGN)_spares.csv
	for view in abstract func shift mbist $(VIEW_MODELS); do \
		STAGE_DIR=$(VIEWS_DIR) FINAL_DIR=$(FINAL_DIR) VIEW=$$view $(ROUTER) flow/views.tcl \
			> $(VIEWS_DIR)/views_$$view.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$$view.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Checks and housekeeping
# ----------------------------------------------------------------------------

check-floorplan: $(PLACE_DB)
	python3 scripts/check_floorplan.py --settings flow/cluster_timer.tcl \
		--floorplan $(FLOORPLAN_DIR)/$(DESIGN).def --placed $(PLACE_DIR)/$(DESIGN).def

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Own checks on the netlist and the clock tree
# ----------------------------------------------------------------------------

include tools/checks.mk

# The checks judge the signed-off layout, the full flow from this tree's RTL.
LAYOUT_FINAL   ?= $(FINAL_DIR)
LAYOUT_VIEWS   ?= $(VIEWS_DIR)
CHECK_DIR      := build/checks
CHECK_DB       ?= $(LAYOUT_FINAL)/$(DESIGN).odb
CLOCK_CHECK_DB ?= $(LAYOUT_FINAL)/$(DESIGN).odb
CHECK_NETLIST  := $(CHECK_DIR)/$(DESIGN).v
CHECK_SIM       = --simulator "$(SIMULATOR)"

.PHONY: checks check-scan check-xprop check-mbist check-clocks
.PHONY: check-scan-bad check-xprop-bad check-mbist-bad check-clocks-bad

checks: check-floorplan check-scan check-xprop check-mbist check-clocks check-em check-idle-power check-views \
	check-spares check-revision check-counter-top

$(CHECK_NETLIST): $(CHECK_DB)
	@mkdir -p $(@D)
	INPUT_DB=$(CHECK_DB) OUTPUT_NETLIST=$@ $(ROUTER) scripts/write_netlist.tcl > $(CHECK_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(CHECK_DIR)/netlist.log; exit 1; }

check-scan: $(CHECK_NETLIST)
	python3 scripts/check_scan.py --netlist $< --bench tests/scan_shift_tb.sv $(CHECK_SIM) --work $(CHECK_DIR)/scan

check-xprop: $(CHECK_NETLIST)
	python3 scripts/check_xprop.py --netlist $< --bench tests/xprop_tb.sv $(CHECK_SIM) --work $(CHECK_DIR)/xprop

check-mbist: $(CHECK_NETLIST)
	python3 scripts/check_mbist.py --netlist $< --bench tests/mbist_tb.sv $(CHECK_SIM) --work $(CHECK_DIR)/mbist

check-clocks: $(CLOCK_CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	STAGE_DIR=$(CHECK_DIR)/clocks INPUT_DB=$(CLOCK_CHECK_DB) $(ROUTER) scripts/check_clocks.tcl > $(CHECK_DIR)/clocks.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|clock |clk_core|hclk|wrck|check_clocks)' $(CHECK_DIR)/clocks.log; \
		if [ $$status -ne 0 ]; then tail -5 $(CHECK_DIR)/clocks.log; fi; exit $$status

# The views as the chip reads them: the abstract in a chip floorplan, the GDS,
# and each timing model against the final netlist in its mode at its corner.
.PHONY: check-views check-views-bad

VIEWS_CHECK = $(PYTHON_EXE) scripts/check_views.py --settings flow/cluster_timer.tcl --router "$(ROUTER)"

check-views:
	$(VIEWS_CHECK) --views $(LAYOUT_VIEWS) --work $(CHECK_DIR)/views

# ----------------------------------------------------------------------------
# Each check seen to fail on a bad input
# ----------------------------------------------------------------------------

# A bad run passes only when the check fails with the expected line.
define expect_failure
	if $(1) > $(2) 2>&1; then cat $(2); echo "the check passed on a bad input"; exit 1; fi
	cat $(2)
	grep -q -- $(3) $(2) && echo "failed as expected"
endef

check-scan-bad: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)/bad
	INPUT_DB=$(CHECK_DB) OUTPUT_NETLIST=$(CHECK_DIR)/bad/scan_break.v $(ROUTER) tests/cases/scan_break.tcl \
		> $(CHECK_DIR)/bad/scan_break.log 2>&1 || { tail -20 $(CHECK_DIR)/bad/scan_break.log; exit 1; }
	$(call expect_failure,python3 scripts/check_scan.py --netlist $(CHECK_DIR)/bad/scan_break.v \
		--bench tests/scan_shift_tb.sv $(CHECK_SIM) --work $(CHECK_DIR)/bad/scan, \
		$(CHECK_DIR)/bad/scan.out,'^FAIL chain count 7 of 8')

check-xprop-bad: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)/bad
	INPUT_DB=$(CHECK_DB) OUTPUT_NETLIST=$(CHECK_DIR)/bad/xprop_no_reset.v $(ROUTER) tests/cases/xprop_no_reset.tcl \
		> $(CHECK_DIR)/bad/xprop_no_reset.log 2>&1 || { tail -20 $(CHECK_DIR)/bad/xprop_no_reset.log; exit 1; }
	$(call expect_failure,python3 scripts/check_xprop.py --netlist $(CHECK_DIR)/bad/xprop_no_reset.v \
		--bench tests/xprop_tb.sv $(CHECK_SIM) --work $(CHECK_DIR)/bad/xprop, \
		$(CHECK_DIR)/bad/xprop.out,'^FAIL clu_valid')

check-mbist-bad: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)/bad
	$(call expect_failure,python3 scripts/check_mbist.py --netlist $(CHECK_NETLIST) --bench tests/mbist_tb.sv \
		$(CHECK_SIM) --work $(CHECK_DIR)/bad/mbist --plusarg +fault_macro=6, \
		$(CHECK_DIR)/bad/mbist.out,'^FAIL first run: no macro failed .*failed: 6 ')

check-clocks-bad: $(CLOCK_CHECK_DB)
	@mkdir -p $(CHECK_DIR)/bad
	INPUT_DB=$(CLOCK_CHECK_DB) OUTPUT_DB=$(CHECK_DIR)/bad/trunk_strip.odb $(ROUTER) tests/cases/trunk_strip.tcl \
		> $(CHECK_DIR)/bad/trunk_strip.log 2>&1 || { tail -20 $(CHECK_DIR)/bad/trunk_strip.log; exit 1; }
	$(call expect_failure,env STAGE_DIR=$(CHECK_DIR)/bad/clocks INPUT_DB=$(CHECK_DIR)/bad/trunk_strip.odb \
		$(ROUTER) scripts/check_clocks.tcl, \
		$(CHECK_DIR)/bad/clocks.out,'^FAIL clk_core trunk: [0-9]* of [0-9]* routed segments outside tapers narrower')

# A missing model must stop the check. Fast models of the functional and
# shift modes whose clu_valid leaves 50 ps early must break the bound, and a
# memory BIST model cut short must fail to read.
check-views-bad:
	@mkdir -p $(CHECK_DIR)/bad
	rm -rf $(CHECK_DIR)/bad/views_missing_model
	cp -rs $(abspath $(LAYOUT_VIEWS)) $(CHECK_DIR)/bad/views_missing_model
	rm $(CHECK_DIR)/bad/views_missing_model/$(DESIGN)_shift_slow.lib
	$(call expect_failure,$(VIEWS_CHECK) --views $(CHECK_DIR)/bad/views_missing_model --work $(CHECK_DIR)/bad/views_missing, \
		$(CHECK_DIR)/bad/views_missing.out,'^FAIL  views present .*missing $(DESIGN)_shift_slow.lib')
	python3 tests/cases/views_early_output.py --views $(LAYOUT_VIEWS) --out $(CHECK_DIR)/bad/views_early_output \
		--model func_fast --model shift_fast --cut mbist_slow
	$(call expect_failure,$(VIEWS_CHECK) --views $(CHECK_DIR)/bad/views_early_output --work $(CHECK_DIR)/bad/views, \
		$(CHECK_DIR)/bad/views.out,'^FAIL  model func fast .*clock to output. late .* at clu_valid[^_a-z0-9]')
	grep -q -- '^FAIL  model shift fast .*clock to output. late .* at clu_valid[^_a-z0-9]' $(CHECK_DIR)/bad/views.out \
		&& echo "shift model failed as expected"
	grep -q -- '^FAIL  model mbist slow .*the router ended' $(CHECK_DIR)/bad/views.out \
		&& echo "cut model failed as expected"

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

include tools/equiv.mk

EQUIV_DIR := $(BUILD)/equiv

.PHONY: equiv

# The placed netlist against the RTL, with the scan chains held off
equiv: $(PLACE_DB)
	RTL_FILES="$(RTL_FILES)" $(EQUIVALENCE) $(PLACE_DIR)/$(DESIGN).v $(SYNTH_DIR)/stages $(EQUIV_DIR)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_RUN   ?= build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=

.PHONY: signoff

# The whole block from RTL to views, the sign-off command on it, and the
# project's own checks. Both parts run, and either failing fails the target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the same run.
signoff: $(NETLIST) gds views
	status=0; \
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks THREADS=$(THREADS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Supply current density
# ----------------------------------------------------------------------------

EM_DIR      := build/checks/em
EM_INPUTS    = --def $(LAYOUT_FINAL)/$(DESIGN).def --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
               --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(foreach macro,$(MACROS),--cell-lef $(SRAM_DIR)/lef/$(macro).lef) \
               --run $(SIGNOFF_RUN) --net VDD --net VSS

.PHONY: check-em check-em-bad

# The grid currents and the per-instance power are those of the sign-off run
# in SIGNOFF_RUN on the final layout, at the workload's power.
check-em:
	python3 scripts/check_em.py $(EM_INPUTS)

# Five times the checked current (6.25 times the workload's) must break the
# bound on the Metal1 rails.
check-em-bad:
	@mkdir -p $(EM_DIR)
	$(call expect_failure,python3 scripts/check_em.py $(EM_INPUTS) --scale 6.25, \
		$(EM_DIR)/bad.out,'^FAIL over the derated limit on Metal1 bound')

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

# Liberty and parasitics of the typical corner, which the sign-off power
# check also takes
IDLE_DIR     := $(CHECK_DIR)/idle_power
IDLE_LIBERTY  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
IDLE_INPUTS   = --netlist $(CHECK_NETLIST) --design design.json --signoff signoff/$(DESIGN).toml \
                --spef $(LAYOUT_FINAL)/typical.spef --sdc constraints/cluster_timer_func.sdc \
                $(foreach liberty,$(IDLE_LIBERTY),--liberty $(liberty)) $(CHECK_SIM)

.PHONY: check-idle-power check-idle-power-bad

check-idle-power: $(CHECK_NETLIST)
	python3 scripts/check_idle_power.py $(IDLE_INPUTS) --work $(IDLE_DIR)

# The workload's interval in place of the idle one must fail at 100%.
check-idle-power-bad: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)/bad
	$(call expect_failure,python3 scripts/check_idle_power.py $(IDLE_INPUTS) --work $(CHECK_DIR)/bad/idle_power \
		--idle-run test=workload --idle-from workload_start_ns --idle-to workload_end_ns, \
		$(CHECK_DIR)/bad/idle_power.out,'^FAIL idle standard-cell power .* is 100.0% of')

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

SPARE_DEF      ?= $(LAYOUT_FINAL)/$(DESIGN).def
SPARE_SETTINGS ?= flow/cluster_timer.tcl
SPARE_USED     ?=
SPARE_CHECK     = python3 scripts/check_spares.py --settings $(SPARE_SETTINGS) $(if $(SPARE_USED),--used $(SPARE_USED))

.PHONY: check-spares check-spares-bad check-spares-used-bad

check-spares:
	$(SPARE_CHECK) --def $(SPARE_DEF)

# Without the group nearest the middle of the die, rows there must lie beyond
# the radius of every other group.
check-spares-bad:
	@mkdir -p $(CHECK_DIR)/bad
	python3 tests/cases/spares_missing_group.py --def $(SPARE_DEF) --out $(CHECK_DIR)/bad/spares_missing_group.def
	$(call expect_failure,$(SPARE_CHECK) --def $(CHECK_DIR)/bad/spares_missing_group.def, \
		$(CHECK_DIR)/bad/spares.out,'^FAIL  coverage ')

# Two spares wired to a base net, checked against a list that puts one pin
# on another tie net, must fail on that pin.
check-spares-used-bad: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)/bad
	INPUT_DB=$(CHECK_DB) USED_SPARES=tests/cases/spares_used_example.csv OUTPUT_DEF=$(CHECK_DIR)/bad/spares_used.def \
		$(ROUTER) tests/cases/spares_wire.tcl > $(CHECK_DIR)/bad/spares_wire.log 2>&1 \
		|| { tail -20 $(CHECK_DIR)/bad/spares_wire.log; exit 1; }
	$(call expect_failure,python3 scripts/check_spares.py --settings $(SPARE_SETTINGS) \
		--def $(CHECK_DIR)/bad/spares_used.def --used tests/cases/spares_used_wrong.csv, \
		$(CHECK_DIR)/bad/spares_used.out,'^FAIL  used connections .* spare_36_nand2_1/B on spare_36_low_0. listed on spare_36_low_1')

# ----------------------------------------------------------------------------
# Revision field
# ----------------------------------------------------------------------------

.PHONY: check-revision check-revision-bad


# The ID register read at the AHB port of the netlist
check-revision: $(CHECK_NETLIST)
	python3 scripts/check_revision.py --netlist $< --bench tests/revision_tb.sv $(CHECK_SIM) --work $(CHECK_DIR)/revision

# Revision bit 2, on its high tie at revision 0x04, moved to its low tie
# must read revision 0x00.
check-revision-bad: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)/bad
	INPUT_DB=$(CHECK_DB) OUTPUT_NETLIST=$(CHECK_DIR)/bad/revision_bit2_low.v $(ROUTER) tests/cases/revision_bit2_low.tcl \
		> $(CHECK_DIR)/bad/revision_bit2_low.log 2>&1 || { tail -20 $(CHECK_DIR)/bad/revision_bit2_low.log; exit 1; }
	$(call expect_failure,python3 scripts/check_revision.py --netlist $(CHECK_DIR)/bad/revision_bit2_low.v \
		--bench tests/revision_tb.sv $(CHECK_SIM) --work $(CHECK_DIR)/bad/revision, \
		$(CHECK_DIR)/bad/revision.out,'^FAIL ID read 0x54430001. expected 0x54430401 (revision 0x0. expected 0x4)')

# ----------------------------------------------------------------------------
# Event counters at 0xFFFF
# ----------------------------------------------------------------------------

.PHONY: check-counter-top check-counter-top-bad

# The specification's rule for the 16-bit event counters: they wrap in this
# release. The counters are loaded near 0xFFFF through the scan chains and
# driven past it at the ports.
COUNTER_RULE ?= wrap

check-counter-top: $(CHECK_NETLIST)
	python3 scripts/check_counter_top.py --rule $(COUNTER_RULE) --netlist $< --bench tests/counter_top_tb.sv \
		$(CHECK_SIM) --work $(CHECK_DIR)/counter_top

# The same netlist judged by the saturating rule must fail.
check-counter-top-bad: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)/bad
	$(call expect_failure,python3 scripts/check_counter_top.py --rule saturate --netlist $< \
		--bench tests/counter_top_tb.sv $(CHECK_SIM) --work $(CHECK_DIR)/bad/counter_top, \
		$(CHECK_DIR)/bad/counter_top.out,'^FAIL REPEAT_COUNT steps of one up to and past 0xFFFF: 1 of 3 reads wrong (REPEAT_COUNT 0xFFFF + 1: read 00000000. expected 0000ffff)')

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------

.PHONY: proofs

# Mutants hidden from the ports (a clock gate opened more often, a seed drop
# that the window control never allows), proved equal to the RTL at the
# outputs, each with a copy that must fail
proofs:
	tclsh tests/proofs/prove.tcl build/proofs
