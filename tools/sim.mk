# ----------------------------------------------------------------------------
# sim.mk   Four-state testbench run from reset in Poppy
# ----------------------------------------------------------------------------

ifndef BENCH_FILES
include tb/bench.mk
endif

ifeq ($(DESIGN),lic_refine_r128)
FOURSTATE_DIR ?= build/fourstate_r128
endif
FOURSTATE_DIR ?= build/fourstate
FOURSTATE_RTL ?= $(RTL_FILES)
FOURSTATE_BENCH ?= $(BENCH_FILES)

# The bench itself fails the run on an unknown control output after reset
.PHONY: fourstate
fourstate: $(BENCH_DIR)/fakeram_256x128.v
	mkdir -p $(FOURSTATE_DIR)
	printf '%s\n' $(BENCH_DEFINES) $(FOURSTATE_RTL) $(BENCH_CELLS) $(FOURSTATE_BENCH) > $(FOURSTATE_DIR)/files.f
	poppy sim -f $(FOURSTATE_DIR)/files.f --top lic_refine_tb --threads 4 --seed 1 \
	    +test=power_on +period_ns=$(BENCH_PERIOD_NS) > $(FOURSTATE_DIR)/power_on.log 2>&1; true
	@$(call bench_verdict,$(FOURSTATE_DIR)/power_on.log,fourstate power_on)
