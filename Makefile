# ----------------------------------------------------------------------------
# Makefile   lic_refine from RTL to GDS and hand-off views
# ----------------------------------------------------------------------------

DESIGN       ?= lic_refine
TOP          := lic_refine
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3
BUILD        := build/$(DESIGN)
STAMPS       := $(BUILD)/stamps
LOGS         := $(BUILD)/logs


# ---- Designs ----------------------------------------------------------------
# Both designs share the top module and the RTL tree. The derivative with
# 128-word reference banks adds its bank wrapper and is built with its define.
ifeq ($(DESIGN),lic_refine_r128)
RTL_EXCLUDE   :=
RTL_DEFINES   := LIC_REF_R128
MACRO_MASTERS := fakeram_256x128 fakeram7_128x64
DESIGN_FILE   := designs/lic_refine_r128.json
POWER_SOURCES := signoff/lic_refine_r128_power_sources.toml
LIMITS        := signoff/lic_refine_r128.limits.toml
PICTURE       := doc/layout_r128.png
LEF_REFERENCE := checks/release21_r128_pins.txt
SLOT_AREA     := 30400
SCAN_MODELS   := --macro-model tb/macros/fakeram7_128x64.v
else ifeq ($(DESIGN),lic_refine)
RTL_EXCLUDE   := rtl/lic_sram_128x128.sv
RTL_DEFINES   :=
MACRO_MASTERS := fakeram_256x128
DESIGN_FILE   := design.json
POWER_SOURCES := signoff/power_sources.toml
LIMITS        := signoff/lic_refine.limits.toml
PICTURE       := doc/layout.png
LEF_REFERENCE := checks/release21_pins.txt
SLOT_AREA     := 35721
SCAN_MODELS   :=
else
$(error DESIGN is lic_refine or lic_refine_r128, not $(DESIGN))
endif

# The router repeats a layout exactly only at the thread count it was built
# with, so each design is pinned to the count its sign-off figures come from.
THREADS_lic_refine      := 4
THREADS_lic_refine_r128 := 8
THREADS                 ?= $(THREADS_$(DESIGN))

include tools/tools.mk
include tools/equivalence.mk
include tools/sim.mk
include tools/simulation.mk
include tb/idle.mk
include tb/bridge_reset.mk
include tb/result_reset.mk
include tb/reset_sweep.mk

# ---- Inputs -----------------------------------------------------------------
RTL        := rtl/lic_pkg.sv $(filter-out rtl/lic_pkg.sv $(RTL_EXCLUDE),$(sort $(wildcard rtl/*.sv)))
SDC_FUNC   := constraints/lic_refine_func.sdc
SDC_SHIFT  := constraints/lic_refine_shift.sdc
NETLIST    := $(BUILD)/synth/$(DESIGN).v
FLOW_SETUP := flow/settings.tcl flow/setup.tcl tools/tools.mk

export DESIGN TOP THREADS PLATFORM_DIR SDC_FUNC SDC_SHIFT NETLIST RTL_DEFINES MACRO_MASTERS
export BUILD_DIR := $(BUILD)

.PHONY: all synth floorplan power-sources place cts sram-clock route finish gds views picture \
        ci-flow floorplan-check route-check floorplan-check-bad clean FORCE \
        signoff signoff-checks scan-shift clock-tree vt-share \
        signoff-checks-bad scan-shift-bad scan-capture-bad clock-tree-bad vt-share-bad power-breakdown power-breakdown-bad eco-power-breakdown register-keeps-bad eco eco-gds eco-views eco-vt-share \
        eco-checks eco-scan-shift eco-clock-tree eco-route-check \
        views-compare views-compare-bad eco-views-compare
all: power-sources gds views sram-clock

# ---- Stamps -----------------------------------------------------------------
# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on new content and never on a date alone.
# Each stamp also hashes the stamp of the stage before it.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Runs one flow script in the router, with its log under the given name.
define stage
$(ROUTER_CMD) $(1) > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }
endef

# ---- Synthesis --------------------------------------------------------------
$(STAMPS)/synth: $(RTL) $(SDC_FUNC) tools/synth.tcl tools/synth.sh tools/register_keeps.py tools/tools.mk $(DESIGN_FILE) FORCE
	$(stamp)

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(BUILD)/synth
	RTL_FILES="$(RTL)" SYNTH_DIR=$(BUILD)/synth SYNTH_NETLIST=$@ SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTH_CMD) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }

synth: $(NETLIST)

# ---- Floorplan, power grid and scan swap ------------------------------------
$(STAMPS)/2_1_floorplan: flow/floorplan.tcl $(FLOW_SETUP) $(SDC_FUNC) $(STAMPS)/synth FORCE
	$(stamp)
$(BUILD)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan | $(NETLIST)
	$(call stage,flow/floorplan.tcl,2_1_floorplan)

$(STAMPS)/2_2_power: flow/power.tcl $(FLOW_SETUP) $(STAMPS)/2_1_floorplan FORCE
	$(stamp)
$(BUILD)/2_2_power.odb: $(STAMPS)/2_2_power | $(BUILD)/2_1_floorplan.odb
	$(call stage,flow/power.tcl,2_2_power)

# Both sign-off configurations read the bump feed points from the committed
# copy. Where it no longer matches the die, it is rewritten and make stops, so
# that the new copy is committed with the change that moved the die.
power-sources: $(BUILD)/2_2_power.odb
	@cmp -s $(BUILD)/power_sources.toml $(POWER_SOURCES) || { cp $(BUILD)/power_sources.toml $(POWER_SOURCES); \
	    echo "power-sources: $(POWER_SOURCES) did not match the die and was rewritten; commit it"; exit 1; }

$(STAMPS)/2_3_scan_swap: flow/scan_swap.tcl $(FLOW_SETUP) $(STAMPS)/2_2_power FORCE
	$(stamp)
$(BUILD)/2_3_scan_swap.odb: $(STAMPS)/2_3_scan_swap | $(BUILD)/2_2_power.odb
	$(call stage,flow/scan_swap.tcl,2_3_scan_swap)

floorplan: $(BUILD)/2_3_scan_swap.odb power-sources

# ---- Placement and scan stitching -------------------------------------------
$(STAMPS)/3_1_global_place: flow/global_place.tcl $(FLOW_SETUP) $(STAMPS)/2_3_scan_swap FORCE
	$(stamp)
$(BUILD)/3_1_global_place.odb: $(STAMPS)/3_1_global_place | $(BUILD)/2_3_scan_swap.odb
	$(call stage,flow/global_place.tcl,3_1_global_place)

# The spare pool stands on the global placement, as fixed cells that the
# chains take in and legalization works around.
$(STAMPS)/3_2_spares: flow/spares.tcl $(FLOW_SETUP) $(STAMPS)/3_1_global_place FORCE
	$(stamp)
$(BUILD)/3_2_spares.odb: $(STAMPS)/3_2_spares | $(BUILD)/3_1_global_place.odb
	$(call stage,flow/spares.tcl,3_2_spares)

$(STAMPS)/3_3_scan_stitch: flow/scan_stitch.tcl flow/scan_chains.tcl $(FLOW_SETUP) $(STAMPS)/3_2_spares FORCE
	$(stamp)
$(BUILD)/3_3_scan_stitch.odb: $(STAMPS)/3_3_scan_stitch | $(BUILD)/3_2_spares.odb
	$(call stage,flow/scan_stitch.tcl,3_3_scan_stitch)

$(STAMPS)/3_4_place: flow/place.tcl $(FLOW_SETUP) $(STAMPS)/3_3_scan_stitch FORCE
	$(stamp)
$(BUILD)/3_4_place.odb: $(STAMPS)/3_4_place | $(BUILD)/3_3_scan_stitch.odb
	$(call stage,flow/place.tcl,3_4_place)

place: $(BUILD)/3_4_place.odb

# ---- Clock tree and timing repair -------------------------------------------
$(STAMPS)/4_cts: flow/cts.tcl $(FLOW_SETUP) $(SDC_FUNC) $(STAMPS)/3_4_place FORCE
	$(stamp)
$(BUILD)/4_cts.odb: $(STAMPS)/4_cts | $(BUILD)/3_4_place.odb
	$(call stage,flow/cts.tcl,4_cts)

# The SRAM clock arrivals against the flip-flops', one corner a session, after
# the tree and again on the final database.
CLOCK_CORNERS := ss tt ff
define sram_clock
	@for corner in $(CLOCK_CORNERS); do \
	    CORNERS=$$corner CLOCK_STAGE=$(1) CLOCK_REPORT=$(BUILD)/$(1)_sram_clock_$$corner.txt $(2) \
	    $(ROUTER_CMD) flow/sram_clock.tcl > $(LOGS)/$(1)_sram_clock_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/$(1)_sram_clock_$$corner.log; exit 1; }; \
	done
	@cat $(foreach corner,$(CLOCK_CORNERS),$(BUILD)/$(1)_sram_clock_$(corner).txt) | tee $@
endef

$(BUILD)/4_cts_sram_clock.txt: $(BUILD)/4_cts.odb flow/sram_clock.tcl
	$(call sram_clock,4_cts)

$(BUILD)/6_1_fill_sram_clock.txt: $(BUILD)/6_1_fill.odb flow/sram_clock.tcl
	$(call sram_clock,6_1_fill,CLOCK_SPEF=$(BUILD)/6_1_fill.spef)

sram-clock: $(BUILD)/4_cts_sram_clock.txt $(BUILD)/6_1_fill_sram_clock.txt

# The chains are stitched again by clock leaf once the tree stands.
$(STAMPS)/4_2_scan_restitch: flow/scan_restitch.tcl flow/scan_chains.tcl $(FLOW_SETUP) $(STAMPS)/4_cts FORCE
	$(stamp)
$(BUILD)/4_2_scan_restitch.odb: $(STAMPS)/4_2_scan_restitch | $(BUILD)/4_cts.odb
	$(call stage,flow/scan_restitch.tcl,4_2_scan_restitch)

cts: $(BUILD)/4_2_scan_restitch.odb $(BUILD)/4_cts_sram_clock.txt

# ---- Routing ----------------------------------------------------------------
$(STAMPS)/5_1_global_route: flow/global_route.tcl $(FLOW_SETUP) $(STAMPS)/4_2_scan_restitch FORCE
	$(stamp)
$(BUILD)/5_1_global_route.odb: $(STAMPS)/5_1_global_route | $(BUILD)/4_2_scan_restitch.odb
	$(call stage,flow/global_route.tcl,5_1_global_route)

$(STAMPS)/5_2_route: flow/route.tcl $(FLOW_SETUP) $(STAMPS)/5_1_global_route FORCE
	$(stamp)
$(BUILD)/5_2_route.odb: $(STAMPS)/5_2_route | $(BUILD)/5_1_global_route.odb
	$(call stage,flow/route.tcl,5_2_route)

$(STAMPS)/5_3_route_repair: flow/route_repair.tcl $(ROUTE_REPAIR_HOOK) $(FLOW_SETUP) $(STAMPS)/5_2_route FORCE
	$(stamp)
$(BUILD)/5_3_route_repair.odb: $(STAMPS)/5_3_route_repair | $(BUILD)/5_2_route.odb
	$(call stage,flow/route_repair.tcl,5_3_route_repair)

route: $(BUILD)/5_3_route_repair.odb

# ---- Fill and GDS -----------------------------------------------------------
$(STAMPS)/6_1_fill: flow/fill.tcl $(FLOW_SETUP) $(STAMPS)/5_3_route_repair FORCE
	$(stamp)
$(BUILD)/6_1_fill.odb: $(STAMPS)/6_1_fill | $(BUILD)/5_3_route_repair.odb
	$(call stage,flow/fill.tcl,6_1_fill)

$(STAMPS)/6_2_gds: flow/merge_gds.py $(STAMPS)/6_1_fill FORCE
	$(stamp)
$(BUILD)/final.gds: $(STAMPS)/6_2_gds | $(BUILD)/6_1_fill.odb
	$(GDS_CMD) flow/merge_gds.py $(BUILD)/final.def $@ > $(LOGS)/6_2_gds.log 2>&1 \
	    || { tail -20 $(LOGS)/6_2_gds.log; exit 1; }

$(BUILD)/final.def: $(BUILD)/6_1_fill.odb

finish gds: $(BUILD)/final.gds

# ---- Hand-off views ---------------------------------------------------------
# Each corner's views come from a session that loads that corner alone, and
# each mode's constraints from a session of their own. The timing models are
# written from the functional constraints without the input driving cells.
VIEW_CORNERS := ff ss
VIEW_MODES   := func shift
define views
	@rm -rf $(1)/views
	@mkdir -p $(1)/views $(1)/logs
	grep -v '^[[:space:]]*set_driving_cell' $(SDC_FUNC) > $(1)/views/$(DESIGN)_view.sdc
	@for corner in $(VIEW_CORNERS); do \
	    BUILD_DIR=$(1) VIEW_SDC=$(1)/views/$(DESIGN)_view.sdc CORNERS=$$corner \
	    $(ROUTER_CMD) flow/views.tcl > $(1)/logs/6_3_views_$$corner.log 2>&1 \
	    || { rm -f $(1)/views/$(DESIGN).lef; tail -20 $(1)/logs/6_3_views_$$corner.log; exit 1; }; \
	done
	@for mode in $(VIEW_MODES); do \
	    BUILD_DIR=$(1) VIEW_MODE=$$mode CORNERS=ss \
	    $(ROUTER_CMD) flow/views.tcl > $(1)/logs/6_3_views_$$mode.log 2>&1 \
	    || { rm -f $(1)/views/$(DESIGN).lef; tail -20 $(1)/logs/6_3_views_$$mode.log; exit 1; }; \
	done
endef

$(STAMPS)/6_3_views: flow/views.tcl $(FLOW_SETUP) $(SDC_FUNC) $(SDC_SHIFT) $(STAMPS)/6_2_gds FORCE
	$(stamp)
$(BUILD)/views/$(DESIGN).lef: $(STAMPS)/6_3_views | $(BUILD)/final.gds
	$(call views,$(BUILD))

views: $(BUILD)/views/$(DESIGN).lef

# Each corner's model is timed as one cell in a top of the same ports, and
# compared port by port with the routed block, one session a side. A figure
# more than COMPARE_LIMIT ps off, or missing from the model, fails. An input
# bounded without clock latency (the resets) fails only where the model is
# that much more lenient than the block.
COMPARE_LIMIT := 5
define views_compare
	@status=0; for corner in $(VIEW_CORNERS); do for side in block model; do \
	    log=$(1)/logs/views_compare_$${side}_$$corner.log; \
	    BUILD_DIR=$(1) CORNERS=$$corner VIEW_SIDE=$$side COMPARE_DIR=$(1)/views_compare COMPARE_LIMIT=$(COMPARE_LIMIT) \
	    VIEW_SDC=$(1)/views/$(DESIGN)_view.sdc VIEW_SPEF=$(1)/views/$(DESIGN)_$$corner.spef \
	    VIEW_LIB=$(1)/views/$(DESIGN)_$$corner.lib $(ROUTER_CMD) checks/views_compare.tcl > $$log 2>&1; result=$$?; \
	    sed -n '/^views_compare:/,$$p' $$log; \
	    if [ $$result -ne 0 ]; then status=1; [ $$side = model ] || tail -5 $$log; break; fi; \
	done; done; exit $$status
endef

views-compare: $(BUILD)/views/$(DESIGN).lef
	$(call views_compare,$(BUILD))

# A model written from the view constraints with a case file added must be
# refused at FF: a late derate of 15% in place of 5% (views-compare-bad), and
# a reset bound that counts the clock latency, which leaves the reset arcs as
# the router writes them (views-compare-reset-bad).
BAD_COMPARE = BUILD_DIR=$(BUILD) CORNERS=ff COMPARE_LIMIT=$(COMPARE_LIMIT) \
    VIEW_SDC=$(BUILD)/views/$(DESIGN)_view.sdc VIEW_SPEF=$(BUILD)/views/$(DESIGN)_ff.spef
define views_compare_bad
	@mkdir -p $(1)
	cat $(BUILD)/views/$(DESIGN)_view.sdc $(2) > $(1)/$(DESIGN)_view.sdc
	BUILD_DIR=$(BUILD) VIEW_DIR=$(1) VIEW_SDC=$(1)/$(DESIGN)_view.sdc CORNERS=ff \
	    $(ROUTER_CMD) flow/views.tcl > $(LOGS)/$(notdir $(1)).log 2>&1 || { tail -20 $(LOGS)/$(notdir $(1)).log; exit 1; }
	$(BAD_COMPARE) COMPARE_DIR=$(1) VIEW_LIB=$(1)/$(DESIGN)_ff.lib VIEW_SIDE=block $(ROUTER_CMD) checks/views_compare.tcl \
	    > $(LOGS)/$(notdir $(1))_block.log 2>&1 || { tail -20 $(LOGS)/$(notdir $(1))_block.log; exit 1; }
	$(call refuse,$(BAD_COMPARE) COMPARE_DIR=$(1) VIEW_LIB=$(1)/$(DESIGN)_ff.lib VIEW_SIDE=model $(ROUTER_CMD) \
	    checks/views_compare.tcl > $(LOGS)/$(notdir $(1))_model.log 2>&1)
	@sed -n '/^views_compare:/,$$p' $(LOGS)/$(notdir $(1))_model.log
endef

views-compare-bad: $(BUILD)/views/$(DESIGN).lef
	$(call views_compare_bad,$(BUILD)/views_bad,tests/cases/views_late_derate.sdc)

.PHONY: views-compare-reset-bad
views-compare-reset-bad: $(BUILD)/views/$(DESIGN).lef
	$(call views_compare_bad,$(BUILD)/views_reset_bad,tests/cases/views_reset_latency.sdc)

# ---- Leakage ECO ------------------------------------------------------------
# The threshold swap works on the closed design's routed database and writes
# into a build folder of its own. TT is loaded for the leakage report only.
ECO_BUILD := build/$(DESIGN)_eco
ECO_STAMP := $(ECO_BUILD)/stamps

$(ECO_STAMP)/6_1_fill: eco/vt_swap.tcl $(FLOW_SETUP) $(STAMPS)/6_1_fill FORCE
	$(stamp)
$(ECO_BUILD)/6_1_fill.odb: $(ECO_STAMP)/6_1_fill | $(BUILD)/6_1_fill.odb
	@mkdir -p $(ECO_BUILD)/logs
	ECO_DIR=$(ECO_BUILD) CORNERS="ss ff tt" $(ROUTER_CMD) eco/vt_swap.tcl > $(ECO_BUILD)/logs/6_1_vt_swap.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/6_1_vt_swap.log; exit 1; }
	@grep -E '^(vt|slack|leakage):|^vt_swap: (to .* kept|put back)' $(ECO_BUILD)/logs/6_1_vt_swap.log

$(ECO_BUILD)/final.def: $(ECO_BUILD)/6_1_fill.odb

$(ECO_STAMP)/6_2_gds: flow/merge_gds.py $(ECO_STAMP)/6_1_fill FORCE
	$(stamp)
$(ECO_BUILD)/final.gds: $(ECO_STAMP)/6_2_gds | $(ECO_BUILD)/6_1_fill.odb
	$(GDS_CMD) flow/merge_gds.py $(ECO_BUILD)/final.def $@ > $(ECO_BUILD)/logs/6_2_gds.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/6_2_gds.log; exit 1; }

# The closed design's view script serves, pointed at the ECO's folder.
$(ECO_STAMP)/6_3_views: flow/views.tcl $(FLOW_SETUP) $(SDC_FUNC) $(SDC_SHIFT) $(ECO_STAMP)/6_2_gds FORCE
	$(stamp)
$(ECO_BUILD)/views/$(DESIGN).lef: $(ECO_STAMP)/6_3_views | $(ECO_BUILD)/final.gds
	$(call views,$(ECO_BUILD))

eco: $(ECO_BUILD)/6_1_fill.odb
eco-gds: $(ECO_BUILD)/final.gds
eco-views: $(ECO_BUILD)/views/$(DESIGN).lef

eco-views-compare: $(ECO_BUILD)/views/$(DESIGN).lef
	$(call views_compare,$(ECO_BUILD))

eco-vt-share: $(ECO_BUILD)/6_1_fill.odb
	$(PYTHON_EXE) checks/vt_share --def $(ECO_BUILD)/final.def --settings flow/settings.tcl --min-rvt 30

# ---- IR trial ---------------------------------------------------------------
# Static drop of the grid at the bump feed points on the legalized global
# placement, at TT with the timer's default activity and 3 mW for each
# macro. It compares grids before the macros are fixed, and is no sign-off
# figure.
.PHONY: ir-trial
ir-trial: $(BUILD)/3_1_global_place.odb
	CORNERS=tt $(call stage,flow/ir_trial.tcl,3_1_ir_trial)
	@grep -E '^(Net|Percentage drop|Total power)' $(LOGS)/3_1_ir_trial.log

# ---- Congestion map ---------------------------------------------------------
# Worst ratio of global-route guide demand to tracks over M2 to M5, drawn at
# 800 pixels, with a summary along the reference macros' pin edges.
.PHONY: congestion-map
$(STAMPS)/congestion_map: flow/congestion_map.tcl flow/congestion_map.py $(FLOW_SETUP) $(STAMPS)/5_1_global_route FORCE
	$(stamp)
$(BUILD)/5_1_congestion.png: $(STAMPS)/congestion_map | $(BUILD)/5_1_global_route.odb
	CORNERS=tt $(call stage,flow/congestion_map.tcl,5_1_congestion_map)
	$(PYTHON_EXE) flow/congestion_map.py $(BUILD)/5_1_guides.txt $(BUILD)/5_1_congestion_grid.txt $@ \
	    > $(LOGS)/5_1_congestion.log 2>&1 || { tail -20 $(LOGS)/5_1_congestion.log; exit 1; }
	@cat $(LOGS)/5_1_congestion.log

congestion-map: $(BUILD)/5_1_congestion.png

# ---- Picture ----------------------------------------------------------------
# Macros, cells, wiring on M4 to M7, the port pins, the spare groups and the
# keep-out of the shipping block (the leakage ECO's routed layout), drawn at
# 800 pixels.
LAYOUT_DEF ?= $(ECO_BUILD)/final.def
$(STAMPS)/picture: flow/picture.py $(LAYOUT_DEF) FORCE
	$(stamp)
$(PICTURE): $(STAMPS)/picture
	$(PYTHON_EXE) flow/picture.py $(LAYOUT_DEF) $@ > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

picture: $(PICTURE)

# ---- Re-timing --------------------------------------------------------------
# A routed database of another build timed at SS under this checkout's
# functional constraints, on that build's own extraction, with no repair. The
# failing endpoints are counted by unit and each unit's worst path reported.
RETIME_DIR ?= $(BUILD)/retime
.PHONY: retime
retime:
	@test -n "$(RETIME_DB)" -a -n "$(RETIME_SPEF)" || { echo "retime: give RETIME_DB and RETIME_SPEF"; exit 1; }
	@mkdir -p $(RETIME_DIR)
	BUILD_DIR=$(RETIME_DIR) CORNERS=ss RETIME_DB=$(RETIME_DB) RETIME_SPEF=$(RETIME_SPEF) RETIME_SDC=$(SDC_FUNC) \
	    RETIME_REPORT=$(RETIME_DIR)/worst_paths.txt $(ROUTER_CMD) flow/retime.tcl > $(RETIME_DIR)/retime.log 2>&1 \
	    || { tail -20 $(RETIME_DIR)/retime.log; exit 1; }
	@grep -E '^(worst slack|tns|retime:)' $(RETIME_DIR)/retime.log

# ---- Continuous integration -------------------------------------------------
# Synthesis through placement, then the checks of constraints, macros and
# supplies, and the floorplan and scan targets.
$(STAMPS)/3_5_check: flow/check.tcl $(FLOW_SETUP) $(SDC_FUNC) $(SDC_SHIFT) $(STAMPS)/3_4_place FORCE
	$(stamp)
$(BUILD)/3_5_check.log: $(STAMPS)/3_5_check | $(BUILD)/3_4_place.odb
	CHECK_SDC=$(SDC_SHIFT) $(call stage,flow/check.tcl,3_5_check_shift)
	CHECK_SDC=$(SDC_FUNC) $(call stage,flow/check.tcl,3_5_check_func)
	@grep -h 'check:' $(LOGS)/3_5_check_shift.log $(LOGS)/3_5_check_func.log | tee $@

floorplan-check: $(BUILD)/2_1_floorplan.odb $(BUILD)/3_4_place.odb
	$(PYTHON_EXE) checks/floorplan_check --def $(BUILD)/2_1_floorplan.def --settings flow/settings.tcl --stage floorplan
	$(PYTHON_EXE) checks/floorplan_check --def $(BUILD)/3_4_place.def --settings flow/settings.tcl --stage place

route-check: $(BUILD)/6_1_fill.odb
	$(PYTHON_EXE) checks/floorplan_check --def $(BUILD)/final.def --settings flow/settings.tcl --stage route

ci-flow: $(BUILD)/3_5_check.log floorplan-check power-sources

# The known-bad placement must be refused with status 1, a failed target.
floorplan-check-bad:
	@$(PYTHON_EXE) checks/floorplan_check --def tests/cases/floorplan_bad.def \
	    --settings flow/settings.tcl --stage place; status=$$?; \
	if [ $$status -eq 1 ]; then echo "floorplan-check-bad: refused, as it must be"; \
	else echo "floorplan-check-bad: status $$status, not 1"; exit 1; fi

# A copy of the floorplan with one north pin moved 10 um into the keep-out's
# range must be refused on that pin.
.PHONY: floorplan-keepout-pin-bad
floorplan-keepout-pin-bad: $(BUILD)/2_1_floorplan.odb
	@mkdir -p $(CHECKS)
	awk '/^DIEAREA/ { side = $$7 } /^ *- job_valid / { moving = 1 } \
	    moving && /(PLACED|FIXED) \(/ { sub(/\( [0-9-]+ /, "( " side - 10000 " "); moving = 0 } { print }' \
	    $(BUILD)/2_1_floorplan.def > $(CHECKS)/floorplan_keepout_pin_bad.def
	$(call refuse,$(PYTHON_EXE) checks/floorplan_check --def $(CHECKS)/floorplan_keepout_pin_bad.def \
	    --settings flow/settings.tcl --stage floorplan > $(LOGS)/floorplan_keepout_pin_bad.log)
	@grep 'FAIL  keepout_pins' $(LOGS)/floorplan_keepout_pin_bad.log

# ---- Own sign-off checks ----------------------------------------------------
# What the sign-off command does not measure, on the final layout.
CHECKS        := $(BUILD)/checks
CHECK_MODES   := func shift
CHECK_CORNERS := ss tt ff

signoff-checks: scan-shift clock-tree vt-share power-breakdown fourstate floorplan-check route-check views-compare sram-clock \
                lef-compare idle-power idle-netlist idle-gate-timing eco-checks
eco-checks: eco-scan-shift eco-clock-tree eco-route-check eco-vt-share eco-views-compare eco-power-breakdown \
            idle-power-check eco-idle-netlist eco-idle-gate-timing

# The idle gate's enable against its clock-gating check, setup at SS and hold
# at FF, on the routed layout's extraction. The ECO keeps its base's wires.
define idle_gate_timing
	@mkdir -p $(1)/checks
	@for corner in ss ff; do \
	    CORNERS=$$corner GATE_DB=$(1)/6_1_fill.odb GATE_SPEF=$(BUILD)/6_1_fill.spef \
	    GATE_REPORT=$(1)/checks/idle_gate_$$corner.txt $(ROUTER_CMD) flow/idle_gate_timing.tcl \
	    > $(1)/checks/idle_gate_$$corner.log 2>&1 || { tail -5 $(1)/checks/idle_gate_$$corner.log; exit 1; }; \
	    grep -h '^idle_gate_timing:' $(1)/checks/idle_gate_$$corner.log; \
	done
endef

.PHONY: idle-gate-timing eco-idle-gate-timing
idle-gate-timing: $(BUILD)/6_1_fill.odb
	$(call idle_gate_timing,$(BUILD))
eco-idle-gate-timing: $(ECO_BUILD)/6_1_fill.odb
	$(call idle_gate_timing,$(ECO_BUILD))

# The idle testbench on the routed netlists of the closed design and its ECO
.PHONY: idle-netlist eco-idle-netlist
idle-netlist: $(BUILD)/6_1_fill.odb
	$(MAKE) --no-print-directory idle-bench-netlist IDLE_NETLIST=$(BUILD)/final.v
eco-idle-netlist: $(ECO_BUILD)/6_1_fill.odb
	$(MAKE) --no-print-directory idle-bench-netlist IDLE_NETLIST=$(ECO_BUILD)/final.v

scan-shift: $(BUILD)/6_1_fill.odb
	$(PYTHON_EXE) checks/scan_shift --netlist $(BUILD)/final.v --stitch-log $(LOGS)/4_2_scan_restitch.log \
	    --work $(CHECKS)/scan_shift --simulator '$(SCAN_SHIFT_SIM)' $(SCAN_MODELS)

# ASAP7 has one set of extraction rules, so the slow corner's SPEF serves
# every corner.
define clock_tree_check
	@mkdir -p $(1)/checks
	@failed=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	    BUILD_DIR=$(1) CORNERS=$$corner CHECK_MODE=$$mode CHECK_SDC=constraints/$(TOP)_$$mode.sdc \
	    CHECK_SPEF=$(1)/views/$(DESIGN)_ss.spef CHECK_REPORT=$(1)/checks/clock_tree_$${mode}_$$corner.txt \
	    $(ROUTER_CMD) checks/clock_tree.tcl > $(1)/logs/clock_tree_$${mode}_$$corner.log 2>&1; status=$$?; \
	    grep -h '^clock_tree:' $(1)/logs/clock_tree_$${mode}_$$corner.log; \
	    if [ $$status -ne 0 ]; then failed=1; tail -3 $(1)/logs/clock_tree_$${mode}_$$corner.log; fi; \
	done; done; \
	awk 'FNR > 1 { \
	        if ($$8 > skew) { skew = $$8; skew_at = $$3 " in " $$1 " at " $$2 } \
	        if ($$9 > slew) { slew = $$9; slew_at = $$13 " (" $$3 ", " $$1 ", " $$2 ")"; limit = $$10; source = $$11 } } \
	    END { printf "clock_tree: worst skew %.1f ps, %s\n", skew, skew_at; \
	        printf "clock_tree: worst clock-pin slew %.1f ps at %s, limit %s ps from the %s\n", slew, slew_at, limit, \
	            source == "sdc" ? "constraints (set_max_transition -clock_path)" : "libraries (max_transition)" }' \
	    $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(1)/checks/clock_tree_$(mode)_$(corner).txt)); \
	exit $$failed
endef

clock-tree: $(BUILD)/views/$(DESIGN).lef
	$(call clock_tree_check,$(BUILD))

vt-share: $(BUILD)/6_1_fill.odb
	$(PYTHON_EXE) checks/vt_share --def $(BUILD)/final.def --settings flow/settings.tcl

# Workload power by group, clock gating, SRAM activity and cells by cause,
# from the sign-off run's power table and activity.
power-breakdown: $(BUILD)/6_1_fill.odb
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) checks/power_breakdown build/signoff/$(DESIGN) $(BUILD)/final.v --out $(CHECKS)/power_breakdown.txt \
	    --limits $(LIMITS)

# The ECO keeps every cell, wire and chain of the closed layout, so its checks
# read the closed design's stitch log.
eco-scan-shift: $(ECO_BUILD)/6_1_fill.odb
	$(PYTHON_EXE) checks/scan_shift --netlist $(ECO_BUILD)/final.v --stitch-log $(LOGS)/4_2_scan_restitch.log \
	    --work $(ECO_BUILD)/checks/scan_shift --simulator '$(SCAN_SHIFT_SIM)' $(SCAN_MODELS)

eco-clock-tree: $(ECO_BUILD)/views/$(DESIGN).lef
	$(call clock_tree_check,$(ECO_BUILD))

eco-route-check: $(ECO_BUILD)/6_1_fill.odb
	$(PYTHON_EXE) checks/floorplan_check --def $(ECO_BUILD)/final.def --settings flow/settings.tcl --stage route

eco-power-breakdown: $(ECO_BUILD)/6_1_fill.odb
	@mkdir -p $(ECO_BUILD)/checks
	$(PYTHON_EXE) checks/power_breakdown build/signoff/$(DESIGN)_eco $(ECO_BUILD)/final.v \
	    --out $(ECO_BUILD)/checks/power_breakdown.txt --limits $(LIMITS)

# The hand-off LEFs of both designs against the product's LEF of release 2.1:
# every pin on the same edge in the same order, and the outline within the
# design's slot, with its change reported.
.PHONY: lef-compare lef-compare-bad
lef-compare: $(BUILD)/views/$(DESIGN).lef $(ECO_BUILD)/views/$(DESIGN).lef
	$(PYTHON_EXE) checks/lef_compare --lef $(BUILD)/views/$(DESIGN).lef --reference $(LEF_REFERENCE) --slot-area $(SLOT_AREA)
	$(PYTHON_EXE) checks/lef_compare --lef $(ECO_BUILD)/views/$(DESIGN).lef --reference $(LEF_REFERENCE) --slot-area $(SLOT_AREA)

# ---- Refusals of the own checks ---------------------------------------------
# Each check must refuse its known-bad input with status 1, a failed target.
define refuse
	@$(1); status=$$?; \
	if [ $$status -eq 1 ]; then echo "$@: refused, as it must be"; \
	else echo "$@: status $$status, not 1"; exit 1; fi
endef

signoff-checks-bad: scan-shift-bad scan-capture-bad clock-tree-bad clock-skew-bad vt-share-bad power-breakdown-bad views-compare-bad views-compare-reset-bad \
                    register-keeps-bad lef-compare-bad route-gate-bad route-repair-bad

scan-shift-bad:
	$(call refuse,$(PYTHON_EXE) checks/scan_shift --netlist tests/cases/scan_shift_bad.v \
	    --stitch-log tests/cases/scan_shift_bad_chains.txt --work $(CHECKS)/scan_shift_bad --simulator '$(SCAN_SHIFT_SIM)' > /dev/null)

# The check must pass the small netlist's idle gate on scan_en or scan_mode,
# and refuse the same netlist with the gate's test enable on scan_en alone.
scan-capture-bad:
	@$(PYTHON_EXE) checks/scan_shift --netlist tests/cases/scan_capture_good.v --stitch-log tests/cases/scan_capture_chains.txt \
	    --work $(CHECKS)/scan_capture_good --simulator '$(SCAN_SHIFT_SIM)' > /dev/null || { echo "$@: the good netlist did not pass"; exit 1; }
	@mkdir -p $(CHECKS)/scan_capture_bad
	sed 's/\.SE(idle_test_enable)/.SE(scan_en)/' tests/cases/scan_capture_good.v > $(CHECKS)/scan_capture_bad/scan_capture_bad.v
	@! cmp -s tests/cases/scan_capture_good.v $(CHECKS)/scan_capture_bad/scan_capture_bad.v || { echo "$@: no test enable changed"; exit 1; }
	$(call refuse,$(PYTHON_EXE) checks/scan_shift --netlist $(CHECKS)/scan_capture_bad/scan_capture_bad.v \
	    --stitch-log tests/cases/scan_capture_chains.txt --work $(CHECKS)/scan_capture_bad --simulator '$(SCAN_SHIFT_SIM)' > /dev/null)

clock-tree-bad: $(BUILD)/views/$(DESIGN).lef
	@mkdir -p $(CHECKS)
	$(call refuse,CORNERS=ss CHECK_MODE=func CHECK_SDC=$(SDC_FUNC) CHECK_EXTRA_SDC=tests/cases/clock_slew_tight.sdc \
	    CHECK_SPEF=$(BUILD)/views/$(DESIGN)_ss.spef CHECK_REPORT=$(CHECKS)/clock_tree_bad.txt \
	    $(ROUTER_CMD) checks/clock_tree.tcl > $(LOGS)/clock_tree_bad.log 2>&1)

# The same tree held to a skew of 10 ps must fail.
.PHONY: clock-skew-bad
clock-skew-bad: $(BUILD)/views/$(DESIGN).lef
	@mkdir -p $(CHECKS)
	$(call refuse,CORNERS=ss CHECK_MODE=func CHECK_SDC=$(SDC_FUNC) CHECK_MAX_SKEW=10 \
	    CHECK_SPEF=$(BUILD)/views/$(DESIGN)_ss.spef CHECK_REPORT=$(CHECKS)/clock_skew_bad.txt \
	    $(ROUTER_CMD) checks/clock_tree.tcl > $(LOGS)/clock_skew_bad.log 2>&1)

vt-share-bad:
	$(call refuse,$(PYTHON_EXE) checks/vt_share --def tests/cases/vt_share_bad.def --settings flow/settings.tcl > /dev/null)

power-breakdown-bad:
	$(call refuse,$(PYTHON_EXE) checks/power_breakdown tests/cases/power_breakdown_bad \
	    tests/cases/power_breakdown_bad.v > /dev/null)

# A reference with two west pins swapped and a result pin on the north edge
lef-compare-bad: $(BUILD)/views/$(DESIGN).lef
	$(call refuse,$(PYTHON_EXE) checks/lef_compare --lef $(BUILD)/views/$(DESIGN).lef \
	    --reference tests/cases/lef_compare_bad.txt > /dev/null)

# Setup 60 ps short at SS must stop the global route stage before it routes.
# It runs in a folder of its own that holds a link to the tree stage's
# database, so that nothing of the build is written over.
.PHONY: route-gate-bad
route-gate-bad: $(BUILD)/4_2_scan_restitch.odb
	@mkdir -p $(BUILD)/route_gate_bad
	@ln -sf ../4_2_scan_restitch.odb $(BUILD)/route_gate_bad/4_2_scan_restitch.odb
	$(call refuse,BUILD_DIR=$(BUILD)/route_gate_bad SDC_FUNC=tests/cases/route_gate_setup.sdc \
	    $(ROUTER_CMD) flow/global_route.tcl > $(LOGS)/route_gate_bad.log 2>&1)
	@grep 'does not start' $(LOGS)/route_gate_bad.log

# The same constraints must leave the routed repair with a setup miss that
# stops its stage and removes its database.
.PHONY: route-repair-bad
route-repair-bad: $(BUILD)/5_2_route.odb
	@mkdir -p $(BUILD)/route_repair_bad
	@ln -sf ../5_2_route.odb $(BUILD)/route_repair_bad/5_2_route.odb
	$(call refuse,BUILD_DIR=$(BUILD)/route_repair_bad SDC_FUNC=tests/cases/route_gate_setup.sdc \
	    $(ROUTER_CMD) flow/route_repair.tcl > $(LOGS)/route_repair_bad.log 2>&1)
	@grep '^Error' $(LOGS)/route_repair_bad.log
	@test ! -e $(BUILD)/route_repair_bad/5_3_route_repair.odb

# A final synthesis pass that lost a register of the keep pass
register-keeps-bad:
	$(call refuse,$(PYTHON_EXE) tools/register_keeps.py check tests/cases/register_keeps_keep.tsv \
	    tests/cases/register_keeps_bad.tsv > /dev/null)

# ---- Sign-off ---------------------------------------------------------------
# The whole run takes over 20 minutes and about 36 GB at this size, so it
# stays out of CI. The own checks run even where the command fails.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: signoff-design
signoff:
	@status=0; \
	$(MAKE) --no-print-directory DESIGN=lic_refine THREADS=$(THREADS_lic_refine) signoff-design || status=1; \
	$(MAKE) --no-print-directory DESIGN=lic_refine_r128 THREADS=$(THREADS_lic_refine_r128) signoff-design || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--release holds every run to the release bars.
SIGNOFF_FLAGS ?=
signoff-design: power-sources gds views eco-gds eco-views
	@status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; exit $$status

# ---- Idle power -------------------------------------------------------------
# The idle stimulus runs on a routed netlist and writes the activity of each
# window alone. The power script reads each window at TT on the layout's own
# extraction. A leakage ECO keeps every wire of its base layout, so it is read
# with its own netlist and DEF and the base's SPEF. Power analysis repeats at
# any thread count, so these runs take IDLE_THREADS and not the design's pin.
include tb/idle_power.mk

IDLE_SCOPE          := idle_power_tb/dut
IDLE_INPUTS         := $(IDLE_BENCH) tb/idle_power.mk tools/simulation.mk checks/idle_power checks/netlist.py \
                       checks/idle_power.tcl $(BENCH_DIR)/fakeram_256x128.v $(IDLE_CELLS)
IDLE_BASELINE       := signoff/idle_baseline.toml
IDLE_BASELINE_BUILD ?=
IDLE_BASELINE_DIR   := build/idle_baseline
IDLE_BASELINE_RELEASE := release 2.1 (commit 755cde3)
IDLE_DESIGNS        := lic_refine lic_refine_eco lic_refine_r128 lic_refine_r128_eco

# The derivative's half-word macros have a model of their own, and the power
# runs read each design's own macro views.
idle_macros = $(if $(findstring r128,$(1)),tb/macros/fakeram7_128x64.v)

# $(1) design, $(2) its layout folder, $(3) SPEF, $(4) output folder
define idle_power
	@rm -rf $(4)
	$(call idle_activity,$(4),$(2)/final.v,$(call idle_macros,$(1)))
	@for window in window1 window2; do \
	    THREADS=$(IDLE_THREADS) CORNERS=tt DESIGN=$(patsubst %_eco,%,$(1)) \
	    IDLE_DEF=$(2)/final.def IDLE_SPEF=$(3) IDLE_SAIF=$(4)/$$window.saif \
	    IDLE_SCOPE=$(IDLE_SCOPE) IDLE_REPORT=$(4)/$$window $(ROUTER_CMD) checks/idle_power.tcl \
	    > $(4)/$${window}_power.log 2>&1 || { tail -20 $(4)/$${window}_power.log; exit 1; }; \
	done
	$(PYTHON_EXE) checks/idle_power report --design $(1) --netlist $(2)/final.v --layout $(2)/final.def \
	    --spef $(3) --power-dir $(4) --activity-dir $(4) --period-ns $(BENCH_PERIOD_NS)
endef

.PHONY: idle-power eco-idle-power idle-baseline idle-power-check idle-power-check-bad

$(BUILD)/idle/idle_power.json: $(BUILD)/6_1_fill.odb $(IDLE_INPUTS)
	$(call idle_power,$(DESIGN),$(BUILD),$(BUILD)/6_1_fill.spef,$(@D))

$(ECO_BUILD)/idle/idle_power.json: $(ECO_BUILD)/6_1_fill.odb $(IDLE_INPUTS)
	$(call idle_power,$(DESIGN)_eco,$(ECO_BUILD),$(BUILD)/6_1_fill.spef,$(@D))

idle-power: $(BUILD)/idle/idle_power.json
eco-idle-power: $(ECO_BUILD)/idle/idle_power.json

# The baseline is measured on release 2.1's four routed layouts, given as
# the build folder of a release 2.1 checkout, and written to a committed file.
$(IDLE_BASELINE_DIR)/%/idle_power.json: $(IDLE_INPUTS)
	@test -d "$(IDLE_BASELINE_BUILD)" || { echo "give IDLE_BASELINE_BUILD, a release 2.1 build folder"; exit 1; }
	$(call idle_power,$*,$(IDLE_BASELINE_BUILD)/$*,$(IDLE_BASELINE_BUILD)/$(patsubst %_eco,%,$*)/6_1_fill.spef,$(@D))

idle-baseline: $(foreach design,$(IDLE_DESIGNS),$(IDLE_BASELINE_DIR)/$(design)/idle_power.json)
	$(PYTHON_EXE) checks/idle_power baseline --out $(IDLE_BASELINE) --source "$(IDLE_BASELINE_RELEASE)" $^

# The shipping design against one fifth (no APB access) and one third
# (STATUS polled) of its baseline
idle-power-check: $(ECO_BUILD)/idle/idle_power.json
	$(PYTHON_EXE) checks/idle_power check --design $(DESIGN)_eco --summary $< --baseline $(IDLE_BASELINE)

# The check must fail on release 2.1's own shipping layout, measured as for
# the baseline.
idle-power-check-bad: $(IDLE_BASELINE_DIR)/$(DESIGN)_eco/idle_power.json
	$(call refuse,$(PYTHON_EXE) checks/idle_power check --design $(DESIGN)_eco --summary $< --baseline $(IDLE_BASELINE))

# ---- Proofs ----------------------------------------------------------------
# The unbounded proofs take hours, so they stay out of CI.
.PHONY: proofs proof-cost-pending
proofs:
	$(MAKE) -f tb/formal/proofs.mk proofs proof-cases

proof-cost-pending:
	$(MAKE) -f tb/formal/cost_pending.mk proof-cost-pending

# The filters' RTL against release 2.1's, fetched from its commit, and the
# wrong package that the proof must refuse
.PHONY: release21
release21:
	$(MAKE) -f tb/formal/release21.mk release21-filters release21-filters-bad

include tb/formal/keeps/keeps.mk
proofs: proofs-keeps

# ---- Tests -----------------------------------------------------------------
# The continuous-integration list: function checks, the flow through
# placement with its checks, equivalence and the early sign-off run.
.PHONY: test
test:
	THREADS=$(THREADS) checks/run_tests

clean:
	rm -rf $(BUILD)
