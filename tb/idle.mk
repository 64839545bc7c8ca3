# ----------------------------------------------------------------------------
# idle.mk   Idle gate testbench on RTL, netlists and release 2.1
# ----------------------------------------------------------------------------

ifndef BENCH_FILES
include tb/bench.mk
endif

# ==========================================================================
# Sources
# ==========================================================================

IDLE_RUNS      := latency back_to_back close_sweep reopen_sweep fills apb resets
IDLE_SOURCES   := model/lic_model_pkg.sv tb/lic_tb_pkg.sv tb/lic_idle_tb.sv
IDLE_DIR       := build/idle/$(DESIGN)
IDLE_JOBS      ?= 2
IDLE_SEED      ?= 1
IDLE_TIMEOUT   ?= 7200
IDLE_RELEASE21 := 755cde3

# Gate probe: rtl, netlist or none (release 2.1 has no idle gate)
IDLE_PROBE         ?= rtl
IDLE_NETLIST_PROBE ?= netlist
IDLE_PROBE_rtl     := +define+IDLE_GATE_RTL
IDLE_PROBE_netlist := +define+IDLE_GATE_NETLIST
IDLE_PROBE_none    :=

VERILATOR_IDLE := verilator --binary --timing --assert -j $(IDLE_JOBS) -Wno-fatal --top-module lic_idle_tb
# The latency after idle is held to release 2.1's RTL figure, or to
# IDLE_LATENCY_BASE where that is given (a release 2.1 netlist's figure)
IDLE_LATENCY21    := $(IDLE_DIR)/latency_21.txt
IDLE_LATENCY_BASE ?=
IDLE_RUN_ARGS      = +seed=$(IDLE_SEED) +period_ns=$(BENCH_PERIOD_NS) \
                     $(if $(IDLE_LATENCY_BASE),+latency_base=$(IDLE_LATENCY_BASE), \
                     $$(test -f $(IDLE_LATENCY21) && echo +latency_base=$$(cat $(IDLE_LATENCY21))))

# A run passes on exit status 0 with one verdict line, IDLE PASS
define idle_run
timeout $(IDLE_TIMEOUT) $(1) +test=$(2) $(IDLE_RUN_ARGS) > $(3) 2>&1; status=$$?; \
    if [ $$status -eq 0 ] && [ $$(grep -c '^IDLE \(PASS\|FAIL\)' $(3)) -eq 1 ] && grep -q '^IDLE PASS' $(3); \
    then echo "idle $(2): pass, $$(grep '^IDLE PASS' $(3))"; \
    else grep -m 8 '^ERROR\|^IDLE FAIL\|%Error' $(3); echo "idle $(2): FAIL (status $$status, $(3))"; exit 1; fi
endef

.PHONY: idle-bench idle-latency-21 idle-bench-netlist idle-bench-bad

# ==========================================================================
# RTL
# ==========================================================================

$(IDLE_DIR)/rtl/lic_idle_tb: $(RTL_FILES) $(IDLE_SOURCES) $(BENCH_CELLS)
	mkdir -p $(@D)
	$(VERILATOR_IDLE) $(BENCH_DEFINES) $(IDLE_PROBE_$(IDLE_PROBE)) -Mdir $(@D) -o lic_idle_tb \
	    $(RTL_FILES) $(BENCH_CELLS) $(IDLE_SOURCES) > $(@D).build.log 2>&1 \
	    || (tail -30 $(@D).build.log; exit 1)

idle-bench: $(addprefix idle-rtl-,$(IDLE_RUNS))
	@echo "idle-bench $(DESIGN): $(words $(IDLE_RUNS)) runs passed"

idle-rtl-%: $(IDLE_DIR)/rtl/lic_idle_tb $(IDLE_LATENCY21)
	@$(call idle_run,$<,$*,$(IDLE_DIR)/rtl/$*.log)

# ==========================================================================
# Release 2.1
# ==========================================================================

# The release's RTL is taken from its commit, and its latency after idle
# becomes the figure that the other runs are held to.
$(IDLE_DIR)/release21/lic_idle_tb: $(IDLE_SOURCES) $(BENCH_CELLS)
	rm -rf $(IDLE_DIR)/release21
	mkdir -p $(IDLE_DIR)/release21/tree
	git archive $(IDLE_RELEASE21) rtl | tar -x -C $(IDLE_DIR)/release21/tree
	tree=$(IDLE_DIR)/release21/tree/rtl; \
	files="$$tree/lic_pkg.sv $$(ls $$tree/*.sv | grep -v -e '/lic_pkg.sv$$' $(if $(BENCH_MACROS),,-e '/lic_sram_128x128.sv$$'))"; \
	$(VERILATOR_IDLE) $(BENCH_DEFINES) -Mdir $(@D) -o lic_idle_tb $$files $(BENCH_CELLS) $(IDLE_SOURCES) \
	    > $(IDLE_DIR)/release21.build.log 2>&1 || (tail -30 $(IDLE_DIR)/release21.build.log; exit 1)

$(IDLE_LATENCY21): $(IDLE_DIR)/release21/lic_idle_tb
	@$(call idle_run,$<,latency,$(IDLE_DIR)/release21/latency.log)
	sed -n 's/^FIGURE idle_latency_cycles \([0-9]*\)$$/\1/p' $(IDLE_DIR)/release21/latency.log > $@.new
	grep -q '^[0-9][0-9]*$$' $@.new && mv $@.new $@
	@echo "idle-latency-21 $(DESIGN): $$(cat $@) cycles from job_valid to res_valid after idle"

idle-latency-21: $(IDLE_LATENCY21)

# ==========================================================================
# Netlists
# ==========================================================================

# The kit ships RVT cell models only. The three flavours share their
# function, so the LVT and SLVT models are the RVT text under their suffix.
# The netlist runs in the simulator of the four-state run, whose event order
# lets every register on a zero-delay clock tree take the value from before
# the edge.
IDLE_CELL_DIR   := build/idle/cells
IDLE_CELL_KIT   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
IDLE_CELL_FILES := asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v
IDLE_CELLS      := $(foreach flavour,R L SL,$(addprefix $(IDLE_CELL_DIR)/$(flavour)VT_,$(IDLE_CELL_FILES)))
IDLE_MEMORIES   := $(BENCH_DIR)/fakeram_256x128.v $(BENCH_MACROS)

$(IDLE_CELL_DIR)/RVT_%: $(IDLE_CELL_KIT)/%
	mkdir -p $(@D)
	cp $< $@
$(IDLE_CELL_DIR)/LVT_%: $(IDLE_CELL_KIT)/%
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@
$(IDLE_CELL_DIR)/SLVT_%: $(IDLE_CELL_KIT)/%
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

IDLE_NETLIST_NAME := $(notdir $(patsubst %/,%,$(dir $(abspath $(IDLE_NETLIST)))))
IDLE_NETLIST_DIR  := $(IDLE_DIR)/netlist_$(IDLE_NETLIST_NAME)

# Netlists start from an unknown state and reset, as in the four-state run.
$(IDLE_NETLIST_DIR)/files.f: $(IDLE_NETLIST) $(IDLE_SOURCES) $(IDLE_CELLS) $(IDLE_MEMORIES)
	@test -f "$(IDLE_NETLIST)" || { echo "idle-bench-netlist: give IDLE_NETLIST=path/final.v"; exit 1; }
	mkdir -p $(@D)
	printf '%s\n' $(IDLE_PROBE_$(IDLE_NETLIST_PROBE)) $(IDLE_CELLS) $(IDLE_MEMORIES) $(IDLE_NETLIST) $(IDLE_SOURCES) > $@

idle-bench-netlist: $(addprefix idle-netlist-,$(IDLE_RUNS))
	@echo "idle-bench-netlist $(IDLE_NETLIST): $(words $(IDLE_RUNS)) runs passed"

idle-netlist-%: $(IDLE_NETLIST_DIR)/files.f $(IDLE_LATENCY21)
	@$(call idle_run,$(call idle_netlist_sim,$(IDLE_NETLIST_DIR)/cache) -f $<,$*,$(IDLE_NETLIST_DIR)/$*.log)

# ==========================================================================
# Wrong versions
# ==========================================================================

# Each must fail: a bench that takes a descriptor as sent without waiting
# for job_ready, and the latency run held to 3 cycles below release 2.1.
$(IDLE_DIR)/bad/lic_idle_tb: $(RTL_FILES) $(IDLE_SOURCES) $(BENCH_CELLS)
	mkdir -p $(@D)
	$(VERILATOR_IDLE) $(BENCH_DEFINES) $(IDLE_PROBE_$(IDLE_PROBE)) +define+IDLE_BENCH_BAD_READY -Mdir $(@D) \
	    -o lic_idle_tb $(RTL_FILES) $(BENCH_CELLS) $(IDLE_SOURCES) > $(@D).build.log 2>&1 \
	    || (tail -30 $(@D).build.log; exit 1)

idle-bench-bad: $(IDLE_DIR)/bad/lic_idle_tb $(IDLE_DIR)/rtl/lic_idle_tb $(IDLE_LATENCY21)
	@if timeout $(IDLE_TIMEOUT) $(IDLE_DIR)/bad/lic_idle_tb +test=back_to_back +seed=$(IDLE_SEED) \
	        +period_ns=$(BENCH_PERIOD_NS) > $(IDLE_DIR)/bad/back_to_back.log 2>&1; then \
	    echo "idle-bench-bad: the bench without the ready wait passed"; exit 1; fi
	@grep '^IDLE FAIL' $(IDLE_DIR)/bad/back_to_back.log
	@if timeout $(IDLE_TIMEOUT) $(IDLE_DIR)/rtl/lic_idle_tb +test=latency +seed=$(IDLE_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	        +latency_base=$$(( $$(cat $(IDLE_LATENCY21)) - 3 )) > $(IDLE_DIR)/bad/latency.log 2>&1; then \
	    echo "idle-bench-bad: the latency run passed 3 cycles below release 2.1"; exit 1; fi
	@grep '^IDLE FAIL' $(IDLE_DIR)/bad/latency.log
	@echo "idle-bench-bad $(DESIGN): both wrong versions failed"
