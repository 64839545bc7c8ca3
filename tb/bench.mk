# ----------------------------------------------------------------------------
# bench.mk   Testbench builds and runs in Verilator
# ----------------------------------------------------------------------------

# ==========================================================================
# Sources
# ==========================================================================

DESIGN          ?= lic_refine
BENCH_PERIOD_NS ?= 0.800
BENCH_RUNS      := workload sizes backpressure lic_params framing apb \
                   reset_core reset_apb reset_both random random_2 licoff
BENCH_RESETS    := reset_core reset_apb reset_both
BENCH_SEEDS     ?= 11 12 13

RTL_FILES       := rtl/lic_pkg.sv $(filter-out rtl/lic_pkg.sv rtl/lic_sram_128x128.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES     := model/lic_model_pkg.sv tb/lic_tb_pkg.sv tb/lic_tb_runs_pkg.sv tb/lic_refine_tb.sv
KIT_SRAM        := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
BENCH_MACROS    :=
BENCH_DEFINES   :=

# Derivative, each reference bank a pair of 128x64 macros
ifeq ($(DESIGN),lic_refine_r128)
BENCH_DIR       ?= build/bench_r128
RTL_FILES       += rtl/lic_sram_128x128.sv
BENCH_MACROS    := tb/macros/fakeram7_128x64.v
BENCH_DEFINES   := +define+LIC_REF_R128
endif

BENCH_DIR       ?= build/bench
BENCH_CELLS     := tb/models/ICGx1_ASAP7_75t_L.sv $(BENCH_DIR)/fakeram_256x128.v $(BENCH_MACROS)

VERILATOR_BENCH := verilator --binary --timing --assert -j 4 -Wno-fatal --top-module lic_refine_tb

# ==========================================================================
# Kit SRAM model
# ==========================================================================

# The kit model ORs a write into the old word. The copy writes the word.
$(BENCH_DIR)/fakeram_256x128.v: $(KIT_SRAM)
	mkdir -p $(@D)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# ==========================================================================
# Builds
# ==========================================================================

$(BENCH_DIR)/two_state/lic_refine_tb: $(RTL_FILES) $(BENCH_FILES) $(BENCH_CELLS)
	$(VERILATOR_BENCH) $(BENCH_DEFINES) -Mdir $(BENCH_DIR)/two_state -o lic_refine_tb \
	    $(RTL_FILES) $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/two_state.build.log 2>&1 \
	    || (tail -30 $(BENCH_DIR)/two_state.build.log; exit 1)

$(BENCH_DIR)/random_start/lic_refine_tb: $(RTL_FILES) $(BENCH_FILES) $(BENCH_CELLS)
	$(VERILATOR_BENCH) $(BENCH_DEFINES) --x-initial unique --x-assign unique -Mdir $(BENCH_DIR)/random_start -o lic_refine_tb \
	    $(RTL_FILES) $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/random_start.build.log 2>&1 \
	    || (tail -30 $(BENCH_DIR)/random_start.build.log; exit 1)

# ==========================================================================
# Runs
# ==========================================================================

# A run passes on BENCH PASS as its last own line, with no failure printed
define bench_verdict
grep -q '^BENCH PASS$$' $(1) && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $(1) \
    && echo "$(2): pass" || (grep -m 5 'ERROR\|BENCH FAIL\|%Error' $(1); echo "$(2): FAIL"; exit 1)
endef

.PHONY: bench bench-random-start $(addprefix bench-,$(BENCH_RUNS))

bench: $(addprefix bench-,$(BENCH_RUNS))

# Runs as the design description lists them, random_2 being random on seed 2
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_DIR)/two_state/lic_refine_tb
	$< +test=$(subst _2,,$*) +seed=$(if $(findstring _2,$*),2,1) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DIR)/$*.log 2>&1; true
	@$(call bench_verdict,$(BENCH_DIR)/$*.log,$*)

bench-random-start: $(BENCH_DIR)/random_start/lic_refine_tb
	@status=0; \
	for seed in $(BENCH_SEEDS); do \
	    for run in $(BENCH_RESETS); do \
	        log=$(BENCH_DIR)/random_start.$$run.$$seed.log; \
	        $< +test=$$run +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed \
	            +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	        ($(call bench_verdict,$$log,$$run seed $$seed)) || status=1; \
	    done; \
	done; \
	exit $$status
