# ----------------------------------------------------------------------------
# idle_power.mk   Idle activity run of a routed netlist
# ----------------------------------------------------------------------------

# ==========================================================================
# Sources
# ==========================================================================

# The platform ships RVT cell models only. The three flavours share their
# function, so the LVT and SLVT models are the RVT text under their suffix.
IDLE_KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
                   $(PLATFORM_DIR)/verilog/stdcell/empty.v
IDLE_FLAVOURS   := L R SL
IDLE_BENCH      := model/lic_model_pkg.sv tb/lic_tb_pkg.sv tb/idle_power_tb.sv
IDLE_HARNESS    := tb/idle_power_main.cpp
IDLE_SEED       ?= 1
IDLE_THREADS    ?= 2

VERILATOR_IDLE  := verilator --cc --exe --build --timing --trace-saif --trace-underscore -j $(IDLE_THREADS) \
                   --output-groups 12 -Wno-fatal -Wno-MODDUP -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
                   --top-module idle_power_tb

# ==========================================================================
# Activity of one netlist
# ==========================================================================

# $(1) folder, $(2) routed netlist, $(3) macro models beside the 256x128's.
# The run ends in two SAIF files, each of one window alone, and passes on its
# own PASS line. Only the cells' pins are traced, because the power tool reads
# pins. Names that start with an underscore, most cells among them, are traced
# only with --trace-underscore. The model is compiled without optimization,
# in twelve groups of files. The default level had built a tenth of a
# 60,000-cell netlist after four minutes on two threads, and a single group
# at -O1 took 7 GB of memory in one compiler.
#
# The netlist has no delays, and the clock reaches the registers through
# different numbers of buffers and gates, so a register on a deeper branch
# would take the value that a register on a shallower one has just stored.
# Register and SRAM outputs are therefore delayed by 10 ps in the copies.
define idle_activity
	@mkdir -p $(1)/models
	@for flavour in $(IDLE_FLAVOURS); do for model in $(IDLE_KIT_MODELS); do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	        -e 's/^\(\s*\)\(reg\|wire\) /\1\/*verilator tracing_off*\/ \2 /' \
	        -e 's/^endmodule/\/*verilator tracing_on*\/ endmodule/' \
	        -e 's/^\(\s*\)\(buf\|not\) (\(QN\|Q\), /\1\2 #0.01 (\3, /' \
	        $$model > $(1)/models/$${flavour}VT_$$(basename $$model); \
	done; done
	@grep -q 'buf #0.01 (QN, ' $(1)/models/LVT_*SEQ*.v
	@for model in $(BENCH_DIR)/fakeram_256x128.v $(3); do \
	    { echo '`timescale 1ns/10ps'; sed 's/rd_out <= mem\[addr_in\];/rd_out <= #0.01 mem[addr_in];/' $$model; } \
	        > $(1)/models/sram_$$(basename $$model); \
	    grep -q 'rd_out <= #0.01 mem' $(1)/models/sram_$$(basename $$model) || exit 1; \
	done
	$(VERILATOR_IDLE) -Mdir $(1)/obj -o idle_power_tb $(1)/models/*.v $(2) $(IDLE_BENCH) \
	    $(abspath $(IDLE_HARNESS)) > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
	/usr/bin/time -v $(1)/obj/idle_power_tb +seed=$(IDLE_SEED) +window1=$(1)/window1.raw.saif \
	    +window2=$(1)/window2.raw.saif > $(1)/run.log 2>&1; true
	@grep '^idle_power:' $(1)/run.log
	@grep -E 'Elapsed|Maximum resident' $(1)/run.log
	@grep -q '^idle_power: PASS$$' $(1)/run.log && ! grep -q '%Error\|%Fatal' $(1)/run.log \
	    || { grep -m 5 '%Error\|%Fatal' $(1)/run.log; echo "idle activity: FAIL"; exit 1; }
	@for window in window1 window2; do \
	    $(PYTHON_EXE) tb/saif_window.py $(1)/$$window.raw.saif $(1)/$$window.raw.saif.start $(1)/$$window.saif \
	    || exit 1; \
	done
endef
