# ----------------------------------------------------------------------------
# Makefile   lic_refine from RTL to GDS and hand-off views
# ----------------------------------------------------------------------------

DESIGN       := lic_refine
THREADS      ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3
BUILD        := build/$(DESIGN)
STAMPS       := $(BUILD)/stamps
LOGS         := $(BUILD)/logs

include tools/tools.mk
include tools/equivalence.mk
include tools/sim.mk
include tools/simulation.mk

# ---- Inputs -----------------------------------------------------------------
RTL        := rtl/lic_pkg.sv $(filter-out rtl/lic_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC   := constraints/lic_refine_func.sdc
SDC_SHIFT  := constraints/lic_refine_shift.sdc
NETLIST    := $(BUILD)/synth/$(DESIGN).v
FLOW_SETUP := flow/settings.tcl flow/setup.tcl tools/tools.mk

export DESIGN THREADS PLATFORM_DIR SDC_FUNC SDC_SHIFT NETLIST
export BUILD_DIR := $(BUILD)

.PHONY: all synth floorplan place cts route finish gds views picture \
        ci-flow floorplan-check route-check floorplan-check-bad clean FORCE \
        signoff signoff-checks scan-shift clock-tree vt-share \
        signoff-checks-bad scan-shift-bad clock-tree-bad vt-share-bad eco eco-gds eco-views eco-vt-share
all: gds views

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
$(STAMPS)/synth: $(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk FORCE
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

$(STAMPS)/2_3_scan_swap: flow/scan_swap.tcl $(FLOW_SETUP) $(STAMPS)/2_2_power FORCE
	$(stamp)
$(BUILD)/2_3_scan_swap.odb: $(STAMPS)/2_3_scan_swap | $(BUILD)/2_2_power.odb
	$(call stage,flow/scan_swap.tcl,2_3_scan_swap)

floorplan: $(BUILD)/2_3_scan_swap.odb

# ---- Placement and scan stitching -------------------------------------------
$(STAMPS)/3_1_global_place: flow/global_place.tcl $(FLOW_SETUP) $(STAMPS)/2_3_scan_swap FORCE
	$(stamp)
$(BUILD)/3_1_global_place.odb: $(STAMPS)/3_1_global_place | $(BUILD)/2_3_scan_swap.odb
	$(call stage,flow/global_place.tcl,3_1_global_place)

$(STAMPS)/3_2_scan_stitch: flow/scan_stitch.tcl flow/scan_chains.tcl $(FLOW_SETUP) $(STAMPS)/3_1_global_place FORCE
	$(stamp)
$(BUILD)/3_2_scan_stitch.odb: $(STAMPS)/3_2_scan_stitch | $(BUILD)/3_1_global_place.odb
	$(call stage,flow/scan_stitch.tcl,3_2_scan_stitch)

$(STAMPS)/3_3_place: flow/place.tcl $(FLOW_SETUP) $(STAMPS)/3_2_scan_stitch FORCE
	$(stamp)
$(BUILD)/3_3_place.odb: $(STAMPS)/3_3_place | $(BUILD)/3_2_scan_stitch.odb
	$(call stage,flow/place.tcl,3_3_place)

place: $(BUILD)/3_3_place.odb

# ---- Clock tree and timing repair -------------------------------------------
$(STAMPS)/4_cts: flow/cts.tcl $(FLOW_SETUP) $(SDC_FUNC) $(STAMPS)/3_3_place FORCE
	$(stamp)
$(BUILD)/4_cts.odb: $(STAMPS)/4_cts | $(BUILD)/3_3_place.odb
	$(call stage,flow/cts.tcl,4_cts)

# The chains are stitched again by clock leaf once the tree stands.
$(STAMPS)/4_2_scan_restitch: flow/scan_restitch.tcl flow/scan_chains.tcl $(FLOW_SETUP) $(STAMPS)/4_cts FORCE
	$(stamp)
$(BUILD)/4_2_scan_restitch.odb: $(STAMPS)/4_2_scan_restitch | $(BUILD)/4_cts.odb
	$(call stage,flow/scan_restitch.tcl,4_2_scan_restitch)

cts: $(BUILD)/4_2_scan_restitch.odb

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
# Each corner's views come from a session that loads that corner alone.
$(STAMPS)/6_3_views: flow/views.tcl $(FLOW_SETUP) $(SDC_FUNC) $(STAMPS)/6_2_gds FORCE
	$(stamp)
$(BUILD)/views/$(DESIGN).lef: $(STAMPS)/6_3_views | $(BUILD)/final.gds
	@mkdir -p $(BUILD)/views
	CORNERS=ff $(call stage,flow/views.tcl,6_3_views_ff)
	CORNERS=ss $(call stage,flow/views.tcl,6_3_views_ss)

views: $(BUILD)/views/$(DESIGN).lef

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
	@grep -E '^(vt|slack|leakage):' $(ECO_BUILD)/logs/6_1_vt_swap.log

$(ECO_BUILD)/final.def: $(ECO_BUILD)/6_1_fill.odb

$(ECO_STAMP)/6_2_gds: flow/merge_gds.py $(ECO_STAMP)/6_1_fill FORCE
	$(stamp)
$(ECO_BUILD)/final.gds: $(ECO_STAMP)/6_2_gds | $(ECO_BUILD)/6_1_fill.odb
	$(GDS_CMD) flow/merge_gds.py $(ECO_BUILD)/final.def $@ > $(ECO_BUILD)/logs/6_2_gds.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/6_2_gds.log; exit 1; }

# The closed design's view script serves, pointed at the ECO's folder.
$(ECO_STAMP)/6_3_views: flow/views.tcl $(FLOW_SETUP) $(SDC_FUNC) $(ECO_STAMP)/6_2_gds FORCE
	$(stamp)
$(ECO_BUILD)/views/$(DESIGN).lef: $(ECO_STAMP)/6_3_views | $(ECO_BUILD)/final.gds
	@mkdir -p $(ECO_BUILD)/views
	BUILD_DIR=$(ECO_BUILD) CORNERS=ff $(ROUTER_CMD) flow/views.tcl > $(ECO_BUILD)/logs/6_3_views_ff.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/6_3_views_ff.log; exit 1; }
	BUILD_DIR=$(ECO_BUILD) CORNERS=ss $(ROUTER_CMD) flow/views.tcl > $(ECO_BUILD)/logs/6_3_views_ss.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/6_3_views_ss.log; exit 1; }

eco: $(ECO_BUILD)/6_1_fill.odb
eco-gds: $(ECO_BUILD)/final.gds
eco-views: $(ECO_BUILD)/views/$(DESIGN).lef

eco-vt-share: $(ECO_BUILD)/6_1_fill.odb
	$(PYTHON_EXE) checks/vt_share --def $(ECO_BUILD)/final.def --settings flow/settings.tcl --min-rvt 30

# ---- Picture ----------------------------------------------------------------
LAYOUT_DEF ?= $(BUILD)/final.def
$(STAMPS)/picture: flow/picture.tcl $(LAYOUT_DEF) FORCE
	$(stamp)
doc/layout.png: $(STAMPS)/picture
	LAYOUT_DEF=$(LAYOUT_DEF) PICTURE=$@ $(VIEWER_CMD) flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	    || { tail -20 $(LOGS)/picture.log; exit 1; }

picture: doc/layout.png

# ---- Continuous integration -------------------------------------------------
# Synthesis through placement, then the checks of constraints, macros and
# supplies, and the floorplan and scan targets.
$(STAMPS)/3_4_check: flow/check.tcl $(FLOW_SETUP) $(SDC_FUNC) $(SDC_SHIFT) $(STAMPS)/3_3_place FORCE
	$(stamp)
$(BUILD)/3_4_check.log: $(STAMPS)/3_4_check | $(BUILD)/3_3_place.odb
	CHECK_SDC=$(SDC_SHIFT) $(call stage,flow/check.tcl,3_4_check_shift)
	CHECK_SDC=$(SDC_FUNC) $(call stage,flow/check.tcl,3_4_check_func)
	@grep -h 'check:' $(LOGS)/3_4_check_shift.log $(LOGS)/3_4_check_func.log | tee $@

floorplan-check: $(BUILD)/2_1_floorplan.odb $(BUILD)/3_3_place.odb
	$(PYTHON_EXE) checks/floorplan_check --def $(BUILD)/2_1_floorplan.def --settings flow/settings.tcl --stage floorplan
	$(PYTHON_EXE) checks/floorplan_check --def $(BUILD)/3_3_place.def --settings flow/settings.tcl --stage place

route-check: $(BUILD)/6_1_fill.odb
	$(PYTHON_EXE) checks/floorplan_check --def $(BUILD)/final.def --settings flow/settings.tcl --stage route

ci-flow: $(BUILD)/3_4_check.log floorplan-check

# The known-bad placement must be refused with status 1, a failed target.
floorplan-check-bad:
	@$(PYTHON_EXE) checks/floorplan_check --def tests/cases/floorplan_bad.def \
	    --settings flow/settings.tcl --stage place; status=$$?; \
	if [ $$status -eq 1 ]; then echo "floorplan-check-bad: refused, as it must be"; \
	else echo "floorplan-check-bad: status $$status, not 1"; exit 1; fi

# ---- Own sign-off checks ----------------------------------------------------
# What the sign-off command does not measure, on the final layout.
CHECKS        := $(BUILD)/checks
CHECK_MODES   := func shift
CHECK_CORNERS := ss tt ff

signoff-checks: scan-shift clock-tree vt-share fourstate

scan-shift: $(BUILD)/6_1_fill.odb
	$(PYTHON_EXE) checks/scan_shift --netlist $(BUILD)/final.v --stitch-log $(LOGS)/4_2_scan_restitch.log \
	    --work $(CHECKS)/scan_shift --simulator '$(SCAN_SHIFT_SIM)'

# ASAP7 has one set of extraction rules, so the slow corner's SPEF serves
# every corner.
clock-tree: $(BUILD)/views/$(DESIGN).lef
	@mkdir -p $(CHECKS)
	@failed=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	    CORNERS=$$corner CHECK_MODE=$$mode CHECK_SDC=constraints/$(DESIGN)_$$mode.sdc \
	    CHECK_SPEF=$(BUILD)/views/$(DESIGN)_ss.spef CHECK_REPORT=$(CHECKS)/clock_tree_$${mode}_$$corner.txt \
	    $(ROUTER_CMD) checks/clock_tree.tcl > $(LOGS)/clock_tree_$${mode}_$$corner.log 2>&1; status=$$?; \
	    grep -h '^clock_tree:' $(LOGS)/clock_tree_$${mode}_$$corner.log; \
	    if [ $$status -ne 0 ]; then failed=1; tail -3 $(LOGS)/clock_tree_$${mode}_$$corner.log; fi; \
	done; done; exit $$failed

vt-share: $(BUILD)/6_1_fill.odb
	$(PYTHON_EXE) checks/vt_share --def $(BUILD)/final.def --settings flow/settings.tcl

# ---- Refusals of the own checks ---------------------------------------------
# Each check must refuse its known-bad input with status 1, a failed target.
define refuse
	@$(1); status=$$?; \
	if [ $$status -eq 1 ]; then echo "$@: refused, as it must be"; \
	else echo "$@: status $$status, not 1"; exit 1; fi
endef

signoff-checks-bad: scan-shift-bad clock-tree-bad vt-share-bad

scan-shift-bad:
	$(call refuse,$(PYTHON_EXE) checks/scan_shift --netlist tests/cases/scan_shift_bad.v \
	    --stitch-log tests/cases/scan_shift_bad_chains.txt --work $(CHECKS)/scan_shift_bad --simulator '$(SCAN_SHIFT_SIM)' > /dev/null)

clock-tree-bad: $(BUILD)/views/$(DESIGN).lef
	@mkdir -p $(CHECKS)
	$(call refuse,CORNERS=ss CHECK_MODE=func CHECK_SDC=$(SDC_FUNC) CHECK_EXTRA_SDC=tests/cases/clock_slew_tight.sdc \
	    CHECK_SPEF=$(BUILD)/views/$(DESIGN)_ss.spef CHECK_REPORT=$(CHECKS)/clock_tree_bad.txt \
	    $(ROUTER_CMD) checks/clock_tree.tcl > $(LOGS)/clock_tree_bad.log 2>&1)

vt-share-bad:
	$(call refuse,$(PYTHON_EXE) checks/vt_share --def tests/cases/vt_share_bad.def --settings flow/settings.tcl > /dev/null)

# ---- Sign-off ---------------------------------------------------------------
# The whole run takes over 20 minutes and about 36 GB at this size, so it
# stays out of CI. The own checks run even where the command fails.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

signoff: gds views eco-gds eco-views
	@status=0; signoff run $(SIGNOFF_CONFIG) || status=1; \
	signoff run signoff/$(DESIGN)_eco.toml || status=1; \
	$(MAKE) --no-print-directory signoff-checks eco-vt-share || status=1; exit $$status

# ---- Tests -----------------------------------------------------------------
# The continuous-integration list: function checks, the flow through
# placement with its checks, equivalence and the early sign-off run.
.PHONY: test
test:
	THREADS=$(THREADS) checks/run_tests

clean:
	rm -rf $(BUILD)
